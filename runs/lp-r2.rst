lp-r2: register clock gates
===========================

Run lp-r1 left the top's own cells at 12.27 mW against the goal of 12.0,
with 6.5 mW in flip-flops and 3.5 mW in the clock tree. This run adds clock
gates to registers that hold a value over many cycles (RTL merged in
82d9c99): 20 gates on 1,630 flip-flops in the top and 9 on 242 in each
lane, chosen by the duty table of tests/power (``make power-duties``),
which prices each group at the workload's load duty against the gate's own
cost. Gated registers with a reset take the registered reset into their
gate's enable (design review L1), and no register that loads on a port's
ready or on the walker's grant is gated by that load (L2). The flow is
lp-r1's. Six threads a level on cores 8 to 13.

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
   * - lane, lp-r1
     - +34.9 / +9.4
     - 4,564.6
     - 2,501 (1,105)
     - 34
   * - lane, lp-r2
     - +27.3 / +7.9
     - 4,546.0
     - 2,271 (916)
     - 43
   * - top, lp-r1
     - +21.6 / +6.5
     - 5,410.7
     - 9,299 (3,085)
     - 46
   * - top, lp-r2
     - +34.4 / +11.8
     - 5,709.9
     - 12,638 (6,519)
     - 66

Power
-----

The lane's power run (build/signoff/lp_l1_lane_power) read the lane while
the next run was being built, so its record of inputs no longer named this
layout and the table generator refused it. The same layout, kept aside, was
run again (build/signoff/lp_l1s_lane_power) with the same figure, 21.71 mW.

.. include:: lp-r2-power-lane.rst

.. include:: lp-r2-power-top.rst

* The top's flip-flops fell from 6.51 to 4.70 mW and its clock tree from
  3.54 to 3.01 mW, since the gated groups load in 0.4% to 8% of cycles
  (tests/power/duties.txt). The own cells drew 10.05 mW, under the goal of
  12.0.
* The lane's register gates saved 0.39 mW, in line with the duty table's
  estimate of 0.46 mW.
* Hold repair at global route put 5,563 buffers at the top and the ECO
  stage 946 more, twice lp-r1's. Of the 4,232 flip-flop pins at which
  the chains of these buffers end, 3,402 are scan inputs (SI) against
  1,722 in lp-r1: a scan chain stitched by place runs between registers of
  gated and free branches of the tree, whose skew is larger.
  The repair also pads ends that already meet its margin. The buffers took
  the top's area from 5,411 to 5,710 um2, close to the goal of 5,800.

What it left
------------

The hold buffers were cut in run lp-r3. Sign-off checks other than power
were not run on these databases.
