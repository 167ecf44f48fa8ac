xt-s1: crosstalk screen of the release and revision tops
========================================================

Sign-off reads parasitics with grounded capacitance only, and the
revision's top (lp-r5) leaves out the repair's noise cures on the 792 nets
into or over the lanes that the release buffered (lp-b1). We screened the
final layouts of both tops of release 1.2 for coupling noise: the
release's top database (layout top-r4) from the release build, and the
revision's 6_final.def from a copy of the lp-r5 build folders, whose
checksum is lp-r5's in runs/lp-defs.sha256. Neither was changed. The lanes are abstracts at the top, so
coupling to the lanes' own wires was not seen.

Method
------

``make top-crosstalk`` runs ``flow/common/coupling.tcl`` on the level's
database, then ``scripts/crosstalk_screen.py``:

- Extraction with the kit's rules, couplings searched over 10 tracks, kept
  down to 0.01 fF and summed by pair of nets over every layer. The kit's
  rules hold one RC model, so there is no maximum-RC view. We used it with
  the slow corner (0.63 V, 100 C), where the supply and so every noise
  margin in volts is lowest.
- Static timing on the same SPEF (couplings grounded) at the slow corner,
  with the scan enable's case analysis lifted so that its tree switches
  too. Each aggressor switches with its driver's slew.
- Each net's holding resistance is its driver's delay slope against load
  in Liberty (smallest input slew, two largest loads, largest over the
  arcs), the falling tables for a net held low and the rising ones for a
  net held high. Half the wire resistance from the driver to the farthest
  load is added, which is the far end's figure for coupling spread evenly
  along the route.
- Ports are held by the constraints' driving cell, BUFx4_ASAP7_75t_R
  (1.61 kohm high, 1.21 kohm low). The register files' typical views have
  a delay that does not depend on load, so they and the tie cells take the
  same cell (384 nets at each level). Lane outputs take the lane's timing
  views (2.0 to 3.5 kohm). Tie nets never switch and are no aggressors.

The estimate is the peak of a single-pole victim hit by ramps, with every
aggressor switching the same way at once:

::

    Vp = VDD * sum_i (Cc_i / Ctot) * (tau / t_i) * (1 - exp(-t_i / tau))
    tau = (R_hold + R_wire / 2) * Ctot
    t_i = slew_i / 0.8   (ramp from the library's 10 to 90% slew)

Ctot is the net's ground, coupling and pin capacitance. The larger of the
held-low and held-high bumps is reported with its largest single term.

Threshold
---------

The threshold is 25% of the supply (157.5 mV). ``make crosstalk-margin``
simulates the kit's devices at the slow corner:

.. list-table::
   :header-rows: 1

   * - receiver
     - VIL
     - VDD - VIH
   * - INVx1, RVT
     - 286 mV
     - 275 mV
   * - INVx1, LVT
     - 258 mV
     - 278 mV
   * - INVx1, SLVT
     - 233 mV
     - 275 mV
   * - NOR2, SLVT, one input moving
     - 209 mV (33%)
     - 283 mV
   * - NAND2, SLVT, one input moving
     - 256 mV
     - 250 mV

The smallest unity-gain margin is 33% of the supply. We keep a quarter of
it for what a first-order screen does not see (supply drop, the lanes'
wires, receivers inside flip-flops), which gives 25%. The delay slope
also overstates the holding resistance: INVx1 RVT has 6.39 and 4.83 kohm
in its tables, and holds its output with 4.4 kohm high and 2.9 kohm low
in the same deck. The estimate is therefore on the safe side.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release (top-r4)
     - revision (lp-r5)
   * - nets screened
     - 44,460
     - 34,931
   * - nets over 25%
     - 2,940
     - 2,317
   * - nets over 20% / 30%
     - 5,350 / 1,167
     - 3,492 / 1,462
   * - worst estimate
     - 308.9 mV (cret1_valid)
     - 326.6 mV (_16905_)
   * - nets with a lane pin, over 25%
     - 86 of 1,144
     - 210 of 1,144
   * - nets over a lane without a pin, over 25%
     - 126 of 816
     - 108 of 816
   * - nets of the release's repair, over 25%
     - 279 of 792
     - 210 of 788
   * - of those with a lane pin
     - 180 of 541
     - 151 of 537
   * - of those over a lane
     - 99 of 251
     - 59 of 251

A net of the release's repair is the net that the repair audit traced
(``make top-repair-buffers`` on the release, 792 nets as in lp-b1). At the
release it counts with every segment behind its buffers, at its worst
segment. At the revision it is found by its port, a driver pin that both
layouts share or its lane pins. Four of them find a net that another one
already holds, so 788 remain.

The revision has fewer nets over the threshold in all, and 9,529 fewer
nets, most of them behind the release's repair buffers. Nets into the lanes are worse: 217 nets
with a lane pin are over the threshold against 86. The release's noise
cures did not take its own nets under the threshold, though. Of the 792
nets 279 stay over it at the release, and 210 are over it at the
revision. The cures' buffers are mostly small (BUFx2 to BUFx5) and drive
long segments, and their sharp edges make them aggressors too. Most
flagged nets sum many small couplings (the largest single term is a
median 14% of the estimate), and every flagged net is worst when held
high.

Worst nets of the release:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - coupling (fF)
     - estimate (mV)
     - worst aggressor (fF, mV)
   * - cret1_valid
     - port
     - 12.3
     - 308.9
     - creq1_tag[8] (8.9, 221.9)
   * - _07985_
     - u_request.u_dfifo_low.u_macro/rdata_out[30]
     - 10.2
     - 299.6
     - _07988_ (1.3, 47.1)
   * - _07966_
     - u_request.u_dfifo_low.u_macro/rdata_out[11]
     - 9.8
     - 298.0
     - net5209 (3.0, 80.1)
   * - net13944
     - load_slew14642 (BUFx5_ASAP7_75t_L)
     - 12.1
     - 293.1
     - net13879 (0.6, 18.8)
   * - net13956
     - load_slew14654 (BUFx3_ASAP7_75t_SL)
     - 10.5
     - 292.4
     - net13768 (0.6, 19.1)

Worst nets of the revision:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - coupling (fF)
     - estimate (mV)
     - worst aggressor (fF, mV)
   * - _16905_
     - _33420_ (INVx1_ASAP7_75t_R)
     - 4.2
     - 326.6
     - _08110_ (1.1, 100.0)
   * - _19256_
     - _35771_ (AO21x2_ASAP7_75t_SL)
     - 17.0
     - 319.5
     - net9896 (1.2, 21.8)
   * - net5157
     - rebuffer5179 (BUFx3_ASAP7_75t_SL)
     - 20.1
     - 307.3
     - net9208 (4.5, 66.3)
   * - net5279
     - rebuffer5301 (BUFx3_ASAP7_75t_R)
     - 16.3
     - 307.2
     - _10525_ (1.0, 19.0)
   * - net3738 (lane pin)
     - rebuffer3760 (BUFx2_ASAP7_75t_R)
     - 10.8
     - 292.2
     - net3680 (3.2, 93.9)

Each level's full list is ``over.tsv`` in its folder (build/ordesa_tfu/crosstalk
and build/ordesa_tfu_lp/crosstalk), with the driver, holding resistances,
capacitances, the estimate, the worst aggressor, the lane flags and the
release net that it belongs to. ``nets.tsv`` holds every net.

Cures for the revision
----------------------

For each of the revision's 2,317 flagged nets the screen proposes the
smallest cell of its driver's kind and threshold voltage whose holding
resistance brings the estimate under 25%. Where none does, or the driver is
a port, a macro, a lane, a flip-flop or a cell of sub-unit size, it
proposes a buffer at the driver, and where no buffer does either, wider
spacing to the neighbours:

.. list-table::
   :header-rows: 1

   * - cure
     - all flagged nets
     - into or over a lane
   * - larger driver
     - 1,920
     - 193
   * - buffer at the driver
     - 229
     - 116
   * - wider spacing
     - 168
     - 9
   * - added area
     - 140.0 um2
     -

The list is build/ordesa_tfu_lp/crosstalk/cures.tcl, a Tcl list with one
entry a net (net and driver as the database names them, the cure, the
cell, the estimate before and after, the lane flag and the release's
class). A hook of the revision's global route can read it and apply the
sizes and buffers (``replace_cell``, ``insert_buffer``) and a rule of
double spacing (``create_ndr``, ``assign_ndr``). The added area keeps the
top under its 5,800 um2 with the spare cells (5,373 plus about 49 and 140
um2). Since the release's noise cures left 279 of their own nets over the
threshold, we do not propose turning them back on for the lanes' nets.

Runs and checks
---------------

The screens ran at commit 3925284, three threads on cores 10 to 12, with
the folders of each level given on the command line (the release's repair
audit first, 52 s):

::

    make top-repair-buffers TOP=build/ordesa_tfu TOP_STAGE_DIR=<release>/ordesa_tfu ...
    make top-crosstalk TOP=<release>/ordesa_tfu XT_OUT=build/ordesa_tfu/crosstalk ...
    make top-crosstalk TOP=<lp-r5>/ordesa_tfu_lp XT_LAYOUT=<lp-r5>/ordesa_tfu_lp/6_final.def \
      XT_OUT=build/ordesa_tfu_lp/crosstalk ...

    [INFO RCX-0045] Extract 44460 nets, 607283 pieces of metal, 960281 ccs
    [INFO LPN-0001] extract_parasitics: wall 8.15 s, cpu 23.33 s, peak 863 MB
    [INFO RCX-0045] Extract 34931 nets, 536673 pieces of metal, 807763 ccs
    [INFO LPN-0001] extract_parasitics: wall 7.83 s, cpu 22.68 s, peak 755 MB

Each whole target took 53 s (release) and 50 s (revision). Three runs of
the release gave the same summary, and two runs of the revision's
database the same SPEF. Read from its DEF, the revision's extraction kept
807,763 couplings against 807,767 from the database. ``make
top-crosstalk-bad-inputs`` feeds damaged copies of the revision's inputs
and expects the screen to stop on each:

::

    no_couplings.spef: no coupling capacitance in any net (was it extracted for timing only?)
    short_line.spef:69440: cannot parse '1 2'
    driver _25325_/Y of net _08525_: INVx1_UNKNOWN/Y is in no Liberty file
    aggressor cfg_ack of net _08231_ has no slew in .../no_slew.tsv

Not analysed
------------

- Coupling to the lanes' own wires, and between the top's M7 over a lane
  and the lane's M6, since the lanes are abstracts at the top.
- Timing windows and logical exclusion. Every aggressor switches at once,
  so many-aggressor nets are overstated.
- Delay change from crosstalk, glitch propagation through gates, and the
  fast corner.
- The register files' output drivers and the ports' outside drivers, which
  take BUFx4 by assumption.
- The effect of the cures. A larger driver is also a faster aggressor, and
  wider spacing is not estimated, so the revision must be extracted and
  screened again after any cure.
- The revision's layout with spare cells, which did not exist yet.
