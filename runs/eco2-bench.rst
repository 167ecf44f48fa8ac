eco2-bench: ECO 2 credit rule on RTL
====================================

ECO 2 changes one line of the top's credit check, so that the walker starts a
step for a lane only while the lane holds four or more free FIFO credits. The
patches are in ``eco/eco2/``. We ran the simulator on the ECO 2 sources, then
ran the patched bench against the base RTL to see that it tells the two
revisions apart.

The sign-off bench takes at most twelve runs. The credits case therefore
follows the throughput case in both throughput runs, and the credit monitor
checks every step in every run, so that ECO 2's bench holds every base run
(``corner_rounding`` in place of ``corner``). The case starts from a reset
with the run's first seeds and a cache latency of 25 cycles, as the credits
run had. Folded in at the throughput run's own latency of 10 cycles, it
failed its own bar in the four-state simulator (lane 2 neared its last
credits 8 times, against at least 10).

Bench against the base RTL
--------------------------

The patched bench was built on the ECO 2 copy with the base's credit check
put back, which is the base top with ECO 1's lanes, the revision whose
rounding the patched model follows. Both throughput runs and
``corner_rounding`` fail, as they should, and the other nine runs pass. These
are the first failure lines:

.. code-block:: text

   throughput_10: BENCH FAIL: credits: cycle 4826: lane 0 given a step (1 pairs) with at most 1 free credits (63 pairs in use)
   throughput_40: BENCH FAIL: credits: cycle 4890: lane 0 given a step (1 pairs) with at most 1 free credits (63 pairs in use)
   corner_rounding: BENCH FAIL: cycle 5226: 64 pairs requested for lane 0 behind a missing pair, not 62

Each throughput run prints its figure (15.66 cycles a sample) before the
credits case starts, and every failure in it comes from that case. The
simulator stops at the first error. With the error limit lifted, the
throughput runs gave 159 errors at a cache latency of 10 cycles and 169 at
40, of which the credit monitor reported 155 and 165. The other four in each
come from the exact count at the end of the all-lanes hold, where each lane
stopped at 64 pairs in use instead of 63. The credits run alone had given 81
errors, 77 of them from the monitor. The monitor now also counts the steps of
the throughput case, which come near the last credits only in the credits
case.

Bench on the ECO 2 sources
--------------------------

All 12 runs of the patched run list pass (``make -f tools/sim.mk sim`` in
the ECO 2 copy, whose run list is now the sign-off list). In both throughput
runs every lane stops at 63 pairs in use with all returns held, which is 21
steps of three pairs with the last one taken at four free credits. Over each
run the monitor checked 610 to 666 steps a lane, and 26 to 31 a lane with
fewer than eight credits free. No request port stalls in these runs, so
every step was checked. The four-state simulator passes both throughput
runs as well (25 to 38 steps a lane with fewer than eight credits free).
Every lane drained after the hold and the trickle, with every result
compared against the model, so a lane with 61 or more pairs in use does not
deadlock.

The design and bench checks of ``signoff/ordesa_tfu_eco2.toml`` pass (14 of
14 design items and 16 of 16 bench items, the twelve runs among them).

Mutants
-------

The mutant check on the ECO 2 sources passes: 28 of 30 caught over all
modules and 20 of 20 in control logic, before and after the credits case was
folded into the throughput runs (``signoff run signoff/ordesa_tfu_eco2.toml
--only design,bench,coverage,mutants``, 589 s for the mutants on three
cores). One survivor is the base's known one, the FIFO write clock of lane 0
inverted. The other is new:

.. code-block:: text

   survivor 21 (all): tfu_credit_check.sv:13: u_walker.g_lane[0].u_credit_check.free_credits[1]
   stuck at 0 in '(free_credits < 7'(step_pairs)) ? free_credits[2:0] : step_pairs'

Under ECO 2 the trimmed arm of ``pairs`` is chosen only with three or fewer
free credits, when ``issue`` is low and nothing reads ``pairs``. No test can
reach it. We kept the expression so that the change stays on ``issue``.

To check the threshold itself, we also built the credits run, before it was
folded into the throughput runs, on two copies of the ECO 2 sources with the
threshold changed. Both fail:

.. code-block:: text

   three credits: BENCH FAIL: credits: cycle 5245: lane 2 given a step (3 pairs) with at most 3 free credits (61 pairs in use)
   five credits:  BENCH FAIL: cycle 1985: lane 0 stopped with 60 pairs in use, not 63

Figures
-------

.. list-table::
   :header-rows: 1

   * - run
     - base
     - ECO 2
     - limit
   * - workload, cycles per sample
     - 15.74
     - 15.74
     - 16
   * - throughput at cache latency 10
     - 15.66
     - 15.66
     - 16
   * - throughput at cache latency 40
     - 15.66
     - 15.66
     - 16
   * - unaligned, cycles per sample
     - 30.86
     - 30.86
     - 32
   * - latency, cycles
     - 22
     - 22
     - 26

The figures are the same because no lane in these runs comes near its last
four credits. Counted at the ports (pairs requested minus pairs returned),
the most pairs in use in any lane were 16 in the workload run, 8 and 24 in
the throughput runs at cache latency 10 and 40, and 10 in the unaligned run.
These counts came from a print added to a scratch copy of the bench for this
measurement alone.

Open points
-----------

- The design file can name only twelve runs, so the credits case shares the
  throughput runs. A failure there can come from either case, and the log
  tells which, since the throughput figure is printed first.
- The lock check was not run outside the main checkout, since it needs the
  locked limits beside it.
- Coverage of the ECO 2 sources passes with every line (1018) and 402 of
  424 branches (94.8%). The netlist runs were not run, since this
  workspace holds no ECO 2 netlists.
