grade-g2: the 1.2 GHz grade in the released pin plan
====================================================

The grade's layout of record. It differs from grade-g1 only in the pins:
every signal pin of both levels is placed from the released floorplans
(flow/lane/pin_plan.tcl and flow/top/pin_plan.tcl), where grade-g1 let the
pin placer choose. RTL of 73ce3dc (the release's), flow of commit ec7ed6f,
six threads a level (``make grade-lane-eco grade-lane-gds grade-lane-views``
on cores 0 to 5, then the same for the top).

Synthesis
---------

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - level
     - kit cells, release
     - kit cells, grade-g2
     - difference
   * - lane
     - 29,003
     - 30,553 (+5.3%)
     - all in combinational cells, with 3,802 registers in both; SLVT
       12.2% of the cells against 6.6%
   * - top
     - 24,015
     - 24,704 (+2.9%)
     - all in combinational cells, with 7,954 registers in both; SLVT
       7.0% against 5.1%

Synthesis maps for delay against the shorter period, so the extra cells
are faster and wider gates on the paths it reports first. It keeps the
registers by name but flattens the logic, so the growth cannot be assigned
to modules by cell name.

Stage slacks
------------

The layout tool's own figures (setup at the slow corner, hold at the fast
one, in ps) from the stage figures of each saved stage
(build/checks_1200/stage_figures.csv).

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - level
     - placement
     - clock tree
     - global route
     - route
     - ECO stage
   * - lane
     - +13.5/-2.6
     - +26.3/+8.0
     - +11.8/+11.4
     - +18.9/+11.3
     - +18.9/+11.3
   * - top
     - +45.9/-8.2
     - +16.1/+5.0
     - +16.7/+7.1
     - +41.1/+6.2
     - +41.1/+6.2

Global routing left no overflow in the lane and 8 gcells over capacity at
the top (M2 1, M4 5, M6 2), all in the spine, which the detailed router
cleared with no violation. The ECO stage found nothing to repair at either
level.

Worst path of each class
------------------------

Final databases, slow corner, extracted parasitics (path-class reports in
build/tfu_lane_1200/reports and build/ordesa_tfu_1200/reports). The
tightest class at the top's global route was the result outputs, at
+12.6 ps over 238 um from the reorder buffer's tag register at x = 217 um
to the west edge; detailed routing gave it +59.0 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - class
     - slack (ps)
     - path
   * - lane, columns
     - +18.9
     - ``weight[13]`` to ``product[20]`` of column 2, 22 um
   * - lane, normalization and rounding
     - +23.6
     - reciprocal to normalization, 84 um
   * - lane, reciprocal
     - +34.5
     - divisor to remainder, 57 um
   * - lane, accumulate
     - +34.6
     - 31 um
   * - lane, 2D weight
     - +42.7
     - 33 um
   * - lane, sequencer
     - +41.8
     - 30 um
   * - lane, SRAM outputs
     - +360.1
     - to the register next to each macro
   * - top, texel return port 0
     - +54.5
     - ``cret0_data[87]`` at x = 113 um to its queue at x = 264 um, 235 um
   * - top, texel return ports 1 to 3
     - +48.5, +44.9, +58.9
     - 140, 124 and 141 um
   * - top, gated handshake outputs
     - +44.3
     - ``core_gate_open[1]`` at x = 167 um to ``sres_valid``, 197 um
   * - top, cache request outputs
     - +80.7
     - 124 um
   * - top, result outputs
     - +59.0
     - 159 um
   * - top, walker step with its credit check
     - +59.9
     - 105 um
   * - top, crossbar to the lanes
     - +108.1
     - 153 um

Own checks
----------

``make signoff-steps STEPS="grade-flat-timing grade-vt-share grade-channels
grade-floorplan-final grade-scan-shift-lane grade-scan-shift-top
grade-reset-xstate"`` passed all seven:

.. code-block:: text

   func  slow  setup WNS      19.9 ps  TNS         0.0 ps  PASS
   func  fast  hold  WNS       6.2 ps  TNS         0.0 ps  PASS
   tfu_lane        34454    16945     9140     8369   24.3%  53713 fill, decap and tap, 4 macros  PASS
   ordesa_tfu      41815    30140     5425     6250   14.9%  50847 fill, decap and tap, 7 macros  PASS
   PASS  utilization: 49.2% of the core (target 48% within 4 points)
   PASS  released_pins: 288 pins, 0 differ from the released layout
   PASS  released_pins: 1062 pins, 0 differ from the released layout
   SCAN PASS: 4 chains
   SCAN PASS: 22 chains
   XSTATE PASS

The floorplan check first failed on the lane: its chain tracer stopped on
chain 2 after 256 flops, at a clock inverter (``CKINVDCx20``) that repair
had put on the chain's path, and counted 695 flops as off the chains. The
tracer now follows clock inverters as it does other inverters (commit
9ed71b6), and the chain is whole. The comparison with the released layout
was seen to fail once on a copy of the lane's DEF with ``res_valid`` moved
by one site (0.054 um): ``released_pins: 288 pins, 1 differ``.

Sign-off
--------

The lane ended SIGNOFF PASS with 28 checks (grade-g2-lane-signoff.txt):
setup +24.9 ps, hold +10.9 ps, drop 0.369% of its 0.5%, mutants 28 of 30
and 19 of 20, line and branch coverage 100%. A second run with
``--release`` then passed all 29.

The top's first sign-off (``--record``) ended SIGNOFF FAIL with 25 checks
passed, setup +43.0 ps and hold +6.3 ps:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 555 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_rst_n
   ERROR power        0 of 1 items passed, 1099 s
           error run: macro.report: there is no file build/signoff/tfu_lane_1200_release/report.json
   ERROR ir           0 of 1 items passed, 1099 s
   ERROR levels       0 of 1 items passed, 0 s

The power, drop and levels checks read the lane's sign-off report, which
the lane's ``--release`` run had emptied when it started beside the top's
run. Run alone afterwards, power and drop passed (``--only power,ir``,
199.6 mW). The electrical failure is real: the placement stage's timing
repair had taken out the input buffer of ``cfg_rst_n``, which then drove
its synchronizer's first stage directly in the grade's placed top and
every later stage (the release's repair had replaced the same buffer
instead).
The top's ECO stage now buffers every such port again (run grade-g3).
