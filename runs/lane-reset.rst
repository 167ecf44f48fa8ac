lane-reset: the lane alone through its reset
============================================

In release-1.0 the lane's mutant of ``dsc_valid_q`` without its reset
survived. In the top the lane's ``rst_n`` and the top's ``dsc_valid`` register
are reset from the same synchronizer output, so ``dsc_valid`` is low whenever
the lane's registered reset is asserted. The specification's rule that no
port takes or offers a transfer while the logic behind it is in reset holds
at the lane's own ports too, because the lane is handed over as a partition
of its own. We therefore added a lane driven straight from the testbench
(``u_lane_alone``) to the ``reset_core`` run. Its clock runs in that run
only, so no run takes longer, and the lane's sign-off bench, ECO 1's lane
bench and both top benches run it with ``reset_core``.

Stimulus
--------

Every valid and credit input (``dsc_valid``, ``ret_valid`` with
``ret_weight`` alternating between texel pairs and weight words, and
``res_credit``) is held high through the reset. The held descriptors carry
reorder slots 56 to 63 and the held pairs and weight words hold 0x8001 in
every channel, so anything taken shows in the results. The inputs stay high
in the cycle after ``rst_n`` rises, which the lane's reset register still
holds, and the real transfers start in the cycle after that, the lane's
first cycle out of reset. Every lane input changes 50 ps after the rising
edge, as it would from a register (see Netlist runs).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - what follows
   * - power-up, ``rst_n`` low 21 cycles
     - The weight load starts in the first cycle after the reset, 256
       words in 256 cycles. A polyphase and a box sample follow. The last
       pair held in the reset was for FIFO slot 9, and the box sample's own
       pair for that slot comes 40 cycles after its others.
   * - in a sample, ``rst_n`` low 17 cycles
     - A polyphase 8 x 8 sample has 10 of its 32 pairs in when ``rst_n``
       falls, and gets no result. The last word held is the weight word of
       phase 12. A phase-12 descriptor and its first pair come in the first
       cycle after the reset, and two more samples follow. The result
       credits are held until all three are in, so exactly two results may
       leave before they are returned.

The run checks that ``res_valid``, ``dsc_credit`` and ``crd_return`` are low
from the third edge with ``rst_n`` low to the second edge after it rises,
that every result equals the model's in slot, data and error flag, that at
most two results are outstanding, and that after each reset the lane returns
exactly one result and one descriptor credit for each descriptor and one
``crd_return`` for each pair.

The mutant by hand
------------------

We copied the sources to a scratch folder and moved the load of
``dsc_valid_q`` out of the reset branch of ``tfu_lane.sv`` there, which is
the mutant's change. rtl/ was not touched.

.. code-block:: text

   mkdir -p build/scratch/dsc_valid_q
   cp -r rtl macros model tb tools build/scratch/dsc_valid_q/
   # in the copy's rtl/lane/tfu_lane.sv:
   #   -      dsc_valid_q <= 1'b0;
   #   -      dsc_valid_q <= dsc_valid;
   #   +    dsc_valid_q <= dsc_valid;      (after the if/else)
   cd build/scratch/dsc_valid_q
   make -f tools/sim.mk SIM_BUILD=$PWD/sim sim-reset_core

The run fails at its first check after the power-up reset. The lane took
the descriptor held in the cycle after ``rst_n`` rose (reorder slot 59) as
its first sample:

.. code-block:: text

   reset_core: BENCH FAIL: cycle 298: lane alone: result slot 59 data d4cfee32e94aca81 error 0, expected slot 5 data 28800ab6dd50d575 error 0

With the simulator's error limit raised the run goes on and gives seven
errors, in both resets:

.. code-block:: text

   BENCH FAIL: cycle 309: lane alone: result slot 5 data ff710ebff6791238 error 0, expected slot 6 data eb011b12f78325b6 error 0
   BENCH FAIL: cycle 382: lane alone: after power-up: 2 results and 3 descriptor credits for 2 descriptors, 10 FIFO credits for 10 pairs
   BENCH FAIL: cycle 433: lane alone: result slot 63 data 60a22e7a3e955e04 error 0, expected slot 33 data 14f711e90707dec4 error 0
   BENCH FAIL: cycle 639: lane alone: after a reset in a sample: 3 results and 4 descriptor credits for 3 descriptors, 18 FIFO credits for 18 pairs
   BENCH FAIL: 7 errors, first: lane alone: result slot 59 data d4cfee32e94aca81 error 0, expected slot 5 data 28800ab6dd50d575 error 0

The same hand edit on the other two reset input registers also fails the
run. Without its reset, ``ret_valid_q`` lets the held pair and the held weight
word in (three mismatching results), and ``res_credit_q`` gives the lane a
third result credit (``3 results sent against 2 result credits``).

Mutants
-------

``signoff run signoff/tfu_lane.toml --only design,bench,mutants --out
build/signoff_lane_mutants`` on three cores took 226 s for the mutants. The
draw is the same as in release-1.0, and mutant 20 (``reset_n`` stuck at 1 in
the logic of ``dsc_valid_q``) is now caught by ``test=reset_core``. ECO 1's
lane gains the same mutant, from 26 to 27 of 30 and 19 of 20, with its
known survivors left (``signoff run signoff/tfu_lane_eco1.toml --only
mutants``, run before the inputs were moved off the edge).

.. list-table::
   :header-rows: 1

   * - lane mutants
     - release-1.0
     - with the lane-alone case
   * - all modules
     - 27 of 30
     - 28 of 30
   * - control logic
     - 19 of 20
     - 19 of 20

Three survivors remain, each described under the README's known
weaknesses: the reciprocal's exponent on its error path (3), the vertical
weight bank clocked on the falling edge (4) and the record's error flag
inverted when its sum is written (100).

Other checks
------------

* ``make sim`` passes all twelve runs, and the four-state simulator passes
  ``reset_core`` as well.
* The lane's design and bench checks pass (14 of 14 and 15 of 15), and its
  coverage stays at every line and branch (366 and 134). The bench
  check names the lane as tested at ``tfu_tb.u_lane_alone`` and at the four
  lanes of the top.
* ECO 1's lane design and bench checks pass on its patched copy (14 of 14 and
  15 of 15), with the lane-alone case run on ECO 1's lane. The design and
  bench checks of both tops pass as well (14 of 14 and 16 of 16 each).

Netlist runs
------------

We ran the netlist check on ``reset_core`` alone, with a copy of the lane's
configuration whose run list holds only that run (kept in build/), against
the synthesized and routed netlists of release-1.0. In the first version of
the case the inputs changed at the clock edge itself. The synthesized
netlist passed, but the routed one failed from all four starts:

.. code-block:: text

   fail final/test=reset_core: fails from seed1, seed2, seed3, ones: BENCH FAIL: cycle 289: lane alone: result slot 0 data 0000000000000000 error 1, expected slot 5 data 28800ab6dd50d575 error 0

A trace of the lane's registers showed ``dsc_valid_q`` set one edge after
``reset_n`` rose, although ``dsc_valid`` was already low then, so the held
descriptor's valid met the next cycle's data. The routed netlist computes
``dsc_valid_q`` from ``reset_n`` and ``dsc_valid`` as the RTL does. With the
same netlist and every lane input changed 50 ps after the edge, the run
passes, so the fault lay in the order in which the simulator took inputs
that change at the edge, not in the lane. The bench now drives the lane that
way, and the check passes on both netlists from all four starts (346 s).
The other eleven runs were not repeated on the netlists. In them the lane
alone has no clock and nothing reads it.

Not run: the lock check, which needs the locked limits beside the checkout,
and the netlist runs of the top and of the ECO revisions.
