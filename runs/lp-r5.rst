lp-r5: the low-power revision's layout of record
================================================

The revision's layouts of record for both levels, with each reciprocal
record of the lane held in registers of its own generate block (commit
be78ff3), which the lane's RTL check of lp-r4 could not read. Flow of
lp-r4 (flow/lp.mk); six threads a level on cores 8 to 13
(``make lp-lane-eco lp-lane-views lp-lane-gds``, then the same for the
top). The stage DEFs are those of runs/lp-defs.sha256.

.. image:: lp-r5.png
   :width: 420

Sign-off
--------

``signoff run signoff/tfu_lane_lp.toml --record`` ended SIGNOFF PASS with
28 checks (build/signoff/tfu_lane_lp_record). The top's run
(``signoff run signoff/ordesa_tfu_lp.toml --record`` with the lane's report
of that run) passed 25 checks and failed power, IR, levels and goals: it
was started before the lane's report existed, and those checks look the
report up when the run starts. Those four were run again once it existed
(``--only power,ir,levels,goals --record``), and power, IR and levels passed
with the goals on power; the goals on area, latency and interval had
passed on the full run. The release's run repeats both in full.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - lane
     - top
     - goal or limit
   * - setup slack, slow corner
     - +35.2 ps
     - +51.7 ps
     - at least 0
   * - hold slack, fast corner
     - +5.7 ps
     - +4.3 ps
     - at least 0
   * - power_mw (workload, typical)
     - 21.79 mW
     - 105.51 mW
     - 23.0 and 113.0 mW
   * - own cells' clock, sequential and combinational power
     - 4.26 mW
     - 10.12 mW
     - top at most 12.0 mW
   * - cell area
     - 4,520.0 um2
     - 5,373.3 um2
     - 4,600 and 5,800 um2
   * - static IR drop
     - 0.178%
     - 0.654%
     - 0.5% and 1.5%
   * - mutants caught, all and control
     - 29/30, 20/20
     - 29/30, 20/20
     - the limits' bars
   * - synthesis cells
     - 29,199
     - 24,575
     - 56,000 and 34,000

Power
-----

.. include:: lp-r5-power-lane.rst

.. include:: lp-r5-power-top.rst

* Against release 1.1, a lane draws 12.5 mW less (34.29 to 21.79 mW),
  almost all of it in its macros' clock pins (17.18 to 5.01 mW of Liberty
  power), and the top 70.2 mW less (175.68 to 105.51 mW), of which 50.0 mW
  are its four lanes and 16.8 mW its own macros.
* The top's own cells draw 10.12 mW against 13.53: 1.77 mW less in
  flip-flops and 0.65 mW less in the clock tree from the register gates,
  1.15 mW less in buffers, nearly all the repair's buffers at global route.
* The table counts a buffer at the first stage DEF from which it stays to
  the final one, so hold buffers that the ECO stage put on nets already
  buffered at global route may count with global route.

Checks
------

* The project's checks on these layouts (``make lp-flat-timing
  lp-vt-share lp-channels lp-floorplan-final lp-scan-shift-lane
  lp-scan-shift-top lp-reset-xstate``) are those of the release 1.2 run,
  which rebuilds these layouts byte for byte (runs/release-1.2.rst).
* The path classes of review L2 on the final top (slow corner, ``make
  lp-top-path-classes``): cache request outputs +159.5 ps, result outputs
  +111.9 ps, walker step +50.3 ps, with +140.0, +48.8 and +36.8 ps at
  global route.
* Each macro clock gate drives its macro's clock pin through one buffer
  of the tree, at 3.5 to 5.8 um from the pin in the lane and 4.2 to 8.6 um
  at the top, but for the two gates of the descriptor FIFO's high macro,
  which placement left 21 um away (distance from the gate to the pin, along
  x and y, read from the final DEFs). The gated macro clocks arrive within
  the registers' spread at the top: 379.0 to 396.2 ps against 383.7 to
  399.0 ps at the slow corner (reports/6_final_clock.rpt).
* The directed core reset case passed on the netlists of run lp-r2's
  layouts, before the reciprocal change; the release 1.2 run repeats it on
  these.

The stage figures are in build/checks_lp/stage_figures.csv of that run,
and the congestion maps at global route are lp-r5-congestion-lane.png and
lp-r5-congestion-top.png.
