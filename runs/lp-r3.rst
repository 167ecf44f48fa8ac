lp-r3: hold repaired only where it misses
=========================================

Run lp-b1 found that most of the release's hold buffers padded scan paths
that already met the margin, and run lp-r2 doubled them. From this run the
revision's hold repairs, at global route and in the ECO stage, pad only the
ends that miss their margin (``HOLD_ARGS`` from ``LOW_POWER_HOLD_ARGS`` in
tools/tools.mk, flow commit e9a7b9b). The RTL is
lp-r2's. Six threads a level on cores 8 to 13.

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
   * - lane, lp-r2
     - +27.3 / +7.9
     - 4,546.0
     - 2,271 (916)
     - 43
   * - lane, lp-r3
     - +27.2 / +6.1
     - 4,506.6
     - 1,785 (430)
     - 43
   * - top, lp-r2
     - +34.4 / +11.8
     - 5,709.9
     - 12,638 (6,519)
     - 66
   * - top, lp-r3
     - +15.7 / +4.7
     - 5,429.4
     - 8,905 (1,280)
     - 66

Power
-----

.. include:: lp-r3-power-lane.rst

.. include:: lp-r3-power-top.rst

* Hold buffers fell to 430 in a lane and 1,280 at the top, and their
  power from 0.30 to 0.05 mW at the top. The lane drew 21.68 mW and the
  top's own cells 9.90 mW.
* The top's area fell by 280 um2 to 5,429 um2.

What it left
------------

Two checks failed on these databases, and both were mended in run lp-r4:

* A sign-off of the lane (``signoff run signoff/tfu_lane_lp.toml --record``,
  stopped after the electrical check) found 11 pins of the scan enable's
  inverter tree at 0.343 ns against the slew limit of 0.320 ns at the slow
  corner. Function mode holds ``scan_en`` at 0 by case analysis, so the
  flow's repairs never saw that tree's slew.
* Flat timing of the top with its lanes (``make lp-flat-timing``) read
  -0.4 ps of hold at the fast corner, with the lane's own hold at +6.1 ps,
  which flat timing reads 4 to 6 ps worse.
