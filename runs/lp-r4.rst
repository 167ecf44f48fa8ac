lp-r4: scan enable slew, hold in hand, first sign-off
=====================================================

The two failures of run lp-r3 mended, and the lane's first full sign-off.
RTL of lp-r2 and lp-r3; six threads a level on cores 8 to 13. The changes,
in the order tried (layouts lp-l3 to lp-l5 and lp-t3 to lp-t5 in the logs):

* The lane's ECO stage counts and repairs slew and load with the scan
  enable's case analysis lifted, as the top's does (commit 88faa1b). It
  found the 10 inverters of lp-r3 and repaired them. On the release's and
  the grade's routed lanes it finds nothing, and their final DEFs stay as
  released (checked by running the stage on their routed databases).
* The revision's hold repairs aim 3 ps past their margin at the ends they
  pad (``-hold_beyond 3`` in ``LOW_POWER_HOLD_ARGS``), because the top of
  lp-t3 ended with one path under the ECO stage's 5 ps and +2.9 ps of hold
  in the flow.
* That left the lane at +5.5 ps of hold after extraction, which flat
  timing reads 4 to 6 ps worse. The lane's ECO stage now keeps 8 ps in hand
  for the revision (``LANE_ECO_HOLD_MARGIN``, 0 for the release and the
  grade), which added 19 hold buffers and took it to +8.4 ps.

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - level
     - setup / hold (ps)
     - cell area (um2)
     - buffers (hold)
     - clock gates
   * - lane, lp-r3
     - +27.2 / +6.1
     - 4,506.6
     - 1,785 (430)
     - 43
   * - lane, lp-r4
     - +27.7 / +8.4
     - 4,509.7
     - 1,862 (507)
     - 43
   * - top, lp-r3
     - +15.7 / +4.7
     - 5,429.4
     - 8,905 (1,280)
     - 66
   * - top, lp-r4
     - +19.6 / +5.2
     - 5,371.3
     - 8,694 (2,022)
     - 66

Checks
------

* Flat timing of the top with its lanes passed in both modes at both
  corners: function mode +31.9/+13.2 ps at the slow corner and +220.8/+5.2
  ps at the fast one, shift mode +5,556.7/+30.5 and +5,751.9/+6.0 ps. The
  SLVT share, the channels and the floorplan checks against the released
  layouts passed, and the lane's four chains shifted.
* The lane's sign-off (``signoff run signoff/tfu_lane_lp.toml --record``,
  build/signoff/tfu_lane_lp_record) passed 27 checks, with setup +39 ps
  and hold +5 ps, 21.68 mW, 4,509.7 um2 and 0.178% of IR drop, and failed
  one: its RTL check could not read the revision's RTL. The four reciprocal
  records of one array, each on a gated clock of its own, read as a memory
  with four write clocks (``$mem_v2``), which the check cannot map to
  registers. Each record now sits in registers of its own generate block
  (commit be78ff3), which run lp-r5 takes.

.. include:: lp-r4-power-lane.rst

The top was not signed off, since its lanes changed again in lp-r5.
