set kit $::env(FLOW_HOME)/platforms/asap7

# LEF
set tech_lef $kit/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_names {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}
set macro_lefs {}
foreach macro $macro_names {
  lappend macro_lefs $kit/lef/$macro.lef
}

# LIBERTY BY CORNER
# RVT comes first because the first library sets the time unit (ps). The
# macros have a typical view only and are read last at every corner.
set library_groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach {corner tag} {slow SS typical TT fast FF} {
  set libs($corner) {}
  foreach vt {RVT LVT SLVT} {
    foreach {group date} $library_groups {
      set file $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib
      if {![file exists $file]} {
        set file $file.gz
      }
      lappend libs($corner) $file
    }
  }
  foreach macro $macro_names {
    lappend libs($corner) $kit/lib/NLDM/$macro.lib
  }
}

# CELLS
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN, which the scan
# step swaps to SDFH. Scan flops and clock gates come only from the scan step
# and the RTL's own instances.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set filler_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
set rc_script $kit/setRC.tcl
set tracks_script $kit/openRoad/make_tracks.tcl
set rcx_rules $kit/rcx_patterns.rules
