eco2-bench: ECO 2 credit rule on RTL
====================================

ECO 2 changes one line of the top's credit check, so that the walker starts a
step for a lane only while the lane holds four or more free FIFO credits. The
patches are in ``eco/eco2/``. We ran the simulator on the ECO 2 sources, then
ran the patched bench against the base RTL to see that it tells the two
revisions apart.

Bench against the base RTL
--------------------------

The patched bench was built on the frozen RTL. The credits run and the corner
run fail, as they should. These are the first failure lines of each:

.. code-block:: text

   credits: BENCH FAIL: credits: cycle 1563: lane 0 given a step (1 pairs) with at most 1 free credits (63 pairs in use)
   corner: BENCH FAIL: cycle 5226: 64 pairs requested for lane 0 behind a missing pair, not 62

The simulator stops at the first error. With the error limit lifted, the
credits run on the base RTL gave 81 errors. The credit monitor reported 77 of
them, in every part of the run. The other four come from the exact count at
the end of the all-lanes hold, where each lane stopped at 64 pairs in use
instead of 63.

Bench on the ECO 2 sources
--------------------------

All 13 runs of the patched run list pass, the credits run included. In that
run every lane stops at 63 pairs in use with all returns held, which is 21
steps of three pairs with the last one taken at four free credits. The monitor
checked 385 to 427 steps a lane, and 27 to 35 a lane with fewer than eight
credits free. No request port stalls in that run, so every step was checked.
The four-state simulator passes the credits run as well. Every lane drained
after the hold and the trickle, with every result compared against the model,
so a lane with 61 or more pairs in use does not deadlock.

The design and bench checks of ``signoff/ordesa_tfu_eco2.toml`` pass (14 of
14 design items, 12 of 12 runs, 3.7 s of simulation in all).

Mutants
-------

The mutant check on the ECO 2 sources passes: 28 of 30 caught over all
modules and 20 of 20 in control logic. One survivor is the base's known one,
the FIFO write clock of lane 0 inverted. The other is new:

.. code-block:: text

   survivor 22 (all): tfu_credit_check.sv:13: u_walker.g_lane[0].u_credit_check.free_credits[1]
   stuck at 0 in '(free_credits < 7'(step_pairs)) ? free_credits[2:0] : step_pairs'

Under ECO 2 the trimmed arm of ``pairs`` is chosen only with three or fewer
free credits, when ``issue`` is low and nothing reads ``pairs``. No test can
reach it. We kept the expression so that the change stays on ``issue``.

To check the threshold itself, we also built the credits run on two copies of
the ECO 2 sources with the threshold changed. Both fail:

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

- The design file can name only twelve runs. The credits run takes the place
  of the throughput run at cache latency 10, which the simulator's run list
  still holds. ECO 1's rounding run will need another place.
- The lock check was not run outside the main checkout, since it needs the
  locked limits beside it.
- The netlist runs and coverage of the ECO 2 sources were not run.
