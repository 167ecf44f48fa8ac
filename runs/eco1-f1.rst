eco1-f1: rounding classes of the ECO 1 lane
===========================================

The ECO 1 copy of the sources (``make eco1-source``, patches of ``eco/eco1``)
changes the lane's round-up term to ties to even, the reference model's
rounding to match, and the bench's corner run, which is now followed by the
rounding classes as ``+test=corner_rounding``. We ran the lane's design and
bench checks on that copy with ``signoff run signoff/tfu_lane_eco1.toml
--only design,bench`` on two cores.

.. code-block:: text

   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        15 of 15 items passed, 68 s
           pass run/test=corner_rounding: BENCH PASS
   SIGNOFF PARTIAL tfu_lane_eco1 (not signed off): 2 passed

Stimulus
--------

A polyphase sample of 8 x 1 texels is placed across the start of texture
region 7 at pair 7000_0000. In the two region-6 pairs every channel holds b
and b + 1, so taps of -g and g on such a pair add exactly g / 16384 to every
channel whatever b is. The region-7 texels are 32767, -32768 or 0 by channel
and set the integer part. The taps sum to 1.0, so the reciprocal is exact and
a half is an exact tie. One weight phase a case gives 51 cases, which reach 20
target values, each as a tie and one tap unit (four Q.16 steps) below and
above it:

* ties of both signs with even and odd integer parts (±0.5 to ±3.5),
* ties near 16384 (16382.5, 16383.5, -16383.5, -16384.5),
* ties at and next to the saturation bounds (32765.5 to 32768.5 and
  -32766.5 to -32769.5).

Every case is sent once for each lane, with the lower lanes kept busy by
16 x 16 fillers. A class counts when the model's normalized value of some
channel equals it and the result was checked in the intended lane. The run
fails unless all 240 classes (20 targets, three offsets, four lanes) are
reached. On the patched copy all are, and every other run still passes
(``make eco1-sim``), in the four-state simulator as well.

Base RTL against the ECO 1 bench
--------------------------------

The same bench and model run against the base RTL show what the bench
catches. With the simulator's error limit raised, ``corner_rounding`` ends
with 80 mismatches: 32 in the corner run's own tie cases and 48 in the
rounding classes. Every mismatch is a tie, and the values one step either
side of each tie match in both revisions.

.. code-block:: text

   BENCH FAIL: cycle 1863: result 1: tag 03 data ffffffffc0004000, expected tag 03 data 00000000c0004000 (pairs 2, weight sum 65536, error 0)
   BENCH FAIL: cycle 70326: result 1457: tag b3 data fffefffebfff3fff, expected tag b3 data fffefffebfff3ffe (pairs 4, weight sum 16384, error 0)
   BENCH FAIL: cycle 73179: result 1493: tag d7 data ffffffffbfff3fff, expected tag d7 data ffffffffc0003fff (pairs 4, weight sum 16384, error 0)
   rounding: 51 cases a lane, 52 classes of 240 not reached
   BENCH FAIL: 80 errors, first: result 1: tag 03 data ffffffffc0004000, expected tag 03 data 00000000c0004000 (pairs 2, weight sum 65536, error 0)

.. list-table::
   :header-rows: 1

   * - figure
     - base RTL
     - ECO 1 RTL
   * - mismatching results in ``corner_rounding``
     - 80
     - 0
   * - rounding classes reached
     - 188 of 240
     - 240 of 240
   * - design and bench checks
     - not run
     - pass

A class counts only when the whole result matched, so the 52 classes left
out on the base RTL are those of the 13 targets whose samples all hold, in
some channel, a tie that the two revisions round differently (2.5 and -0.5
among them). The ties of the other seven targets (-3.5, -1.5, -16383.5,
32765.5, 32767.5, -32767.5 and -32769.5) round alike in both revisions and
are still reached in some samples.

Coverage and mutants
--------------------

``signoff run signoff/tfu_lane_eco1.toml --only coverage,mutants`` on the
same copy, with the base lane's exclusions:

.. code-block:: text

   PASS  coverage     24 of 24 items passed, 100 s
           pass lines: 100 % (at least 90), 366 of 366 covered
           pass branches: 100 % (at least 90), 134 of 134 covered
   PASS  mutants      4 of 4 items passed, 533 s
           pass all: 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent, 1 set aside)
           pass control: 95 % (at least 70), 19 of 20 caught (6 others proved equivalent)

Four of the five survivors are those of the base lane (lane-r6). The fifth
is new to this draw and sits in ``tfu_round``: bit 11 of ``rounded`` stuck at
1 in the comparison with ``OUT_MIN``. It cannot change the result. Forcing
the bit raises a value by 2048 only where the bit is clear, and every value
from -34816 to -32769 already has it set, so no value crosses the bound. We
checked this over all 2^21 values of ``rounded``. The sign-off's proof did
not settle it in its time and counts it as a survivor.

Not run here: gate-level runs and every layout check. The ``[files]`` and
``[frozen]`` tables of the sign-off configuration are still to come.
