lp-r1: macro clock gates, no noise cures, hold on the routed stages
===================================================================

The low-power revision's first layout of both levels. Three changes against
the release, each read from release 1.1's power report or from run lp-b1:

* every macro clock, and each port clock of a one-read one-write macro,
  goes through a clock gate enabled by the macro's own enable (RTL commit
  99631a1, ``LOW_POWER``), since the 19 macros' clock pins drew 88 mW of the
  120 mW that the block's cells drew by Liberty;
* the repair at global route buffers no net for crosstalk alone
  (tools/hooks/quiet_repair.tcl), since none of the release top's 7,512
  such buffers sat on a net over a limit (run lp-b1);
* the clock tree stage repairs no hold (``CTS_HOLD_REPAIR=0``), and hold is
  repaired at global route and in the ECO stage only.

Flow of commit fad0a7a, six threads a level on cores 8 to 13
(``make lp-lane-eco``, ``make lp-top-eco``). Power is the sign-off
command's (``signoff run ... --only power``, folders
build/signoff/lp_l0_lane_power and lp_t0_top_power) on the workload run at
the typical corner; the tables are scripts/power_table.py's by class, put
side by side by scripts/power_compare.py. A top run with ``--only power``
counts the lanes with their Liberty view, which has no power, so its
power_mw holds the top's own cells and macros only. The revision's lanes
add about 4 x 22.1 mW to it.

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
   * - lane, release
     - +25.3 / +10.2
     - 4,541.5
     - 2,584 (1,233)
     - 28
   * - lane, lp-r1
     - +34.9 / +9.4
     - 4,564.6
     - 2,501 (1,105)
     - 34
   * - top, release
     - +29.1 / +10.0
     - 6,178.4
     - 18,572 (3,350)
     - 40
   * - top, lp-r1
     - +21.6 / +6.5
     - 5,410.7
     - 9,299 (3,085)
     - 46

Slacks are the flow's own after the ECO stage (setup at the slow corner,
hold at the fast one). Areas and counts are read from the final DEF, fill,
decap and tap cells left out, which gives sign-off's cell_area_um2 for the
release.

Power
-----

.. include:: lp-r1-power-lane.rst

.. include:: lp-r1-power-top.rst

* The lane's macros fell from 17.2 to 5.0 mW of Liberty power. Their
  clock pins now switch only in the cycles that read or write: 22.7% to
  43.6% of the workload's clock edges at the FIFO ports and 29.0% at the
  weight banks (the tables' clock pin rows), and the rest of each macro's
  power was already tied to its enables. The lane drew 22.1 mW against the goal of 23.0.
* The top's three macros fell from 17.1 to 0.35 mW, since the descriptor
  FIFOs are read and written in 3% of cycles and the reorder buffer's
  macro never in this workload.
* Without the noise cures the repair at global route put 146 buffers
  instead of 7,531 at the top, which took 1.2 mW and about 620 um2 (run
  lp-b1) out of the top's own cells. Its own cells drew 12.27 mW against 13.53, still over
  the goal of 12.0, because the macro gates do not touch the top's
  flip-flops (6.5 mW) and clock tree (3.5 mW).
* Hold repair at global route alone added 3,075 buffers at the top, nearly
  as many as the three stages of the release, most of them at scan flops'
  SI pins. Their power is small (0.14 mW), but their area is not.

What it left
------------

The top's own cells missed their goal, so the register gating of run
lp-r2 followed. Sign-off checks other than power were not run on these
databases.
