ties-p1: rounding ties of the normalized value at the result port
=================================================================

The interface specification gave the revisions' difference at ties of the
exact filtered value. The lane rounds its normalized value ``N``, which is
the channel sum times ``R = floor(2^48 / m)``, and ``R`` lies below the
true reciprocal whenever the weight sum ``S`` is not a power of two. An
exact average of k + 0.5 then gives an ``N`` just inside the tie, and the
sticky jam keeps it there. This probe checked that at the result port in
both revisions. The RTL is unchanged; the interface specification now
states the rule for ``N``.

Method
------

A scratch copy of commit 7f36720 and one with ECO 1's three patches each
got an added testbench run that places texel pairs in the upper half of
the weight table's memory, so that each case has exactly the channel
values it needs, and sends one 2 x 1 request at a time. Each result was
compared by the bench with its model, and by a Python script with the
exact average (fractions) and with the specification's bit-level rule,
including ``R``, ``e`` and ``N`` read from lane 0. Both copies ran in the
simulator and in the four-state simulator, with identical results. The
added run and the scripts were scratch files and are not kept in the
repository.

Weight sums that are not powers of two were made with box coverage codes
(255, 255, 200, 200 gives two weights of 9,344, S = 18,688; 6 and 106 in
place of 200 give 768 and 13,568) and with a one-row polyphase kernel
(taps 7 and -1, S = 6). Powers of two came from a full-coverage box
(S = 32,768) and taps 5 and 3 (S = 8), and exact ties of ``N`` without a
tie of the average from taps 157 and 158 (S = 315), 227 and 228 (455) and
a kernel of weight sum 630.

Results
-------

68 channel cases a revision, with 68 passed and 0 failed on each
comparison. A selection (``N`` in Q.16, 1+0x7fff is one step below 1.5):

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 20 15 15

   * - S
     - texels
     - exact average
     - ``N``
     - base
     - ECO 1
   * - 18,688
     - 1, 2
     - 1.5
     - 1+0x7fff
     - 1
     - 1
   * - 18,688
     - -1, -2
     - -1.5
     - -2+0x8001
     - -1
     - -1
   * - 18,688
     - -32768, -32767
     - -32767.5
     - -32768+0x800f
     - -32767
     - -32767
   * - 18,688
     - 100, 103
     - 101.5
     - 101+0x7fff
     - 101
     - 101
   * - 768
     - 32766, 32767
     - 32766.5
     - 32766+0x7f81
     - 32766
     - 32766
   * - 13,568
     - -2, -3
     - -2.5
     - -3+0x8001
     - -2
     - -2
   * - 6
     - 1, 4 (taps 7, -1)
     - 0.5
     - 0+0x7fff
     - 0
     - 0
   * - 32,768
     - 2, 3
     - 2.5
     - 2+0x8000
     - 3
     - 2
   * - 32,768
     - -2, -3
     - -2.5
     - -3+0x8000
     - -3
     - -2
   * - 8
     - 1, -3 (taps 5, 3)
     - -0.5
     - -1+0x8000
     - -1
     - 0
   * - 315
     - 26630, 26631
     - 26630.5016
     - 26630+0x8000
     - 26631
     - 26630

Every halfway average with a weight sum that is not a power of two rounded
toward zero in both revisions, and every case where the revisions differed
had an exact tie of ``N``. With an odd weight sum no average can be a tie.
The argument for every other sum: ``R`` is strictly below 2^(24+e) / S, so
a positive product falls below the tie, and a negative one lies above it,
where the sticky jam moves an exact floor off the tie. The same rule,
computed in Python for every even weight sum from 6 to 2^24 that is not a
power of two with averages of k + 0.5 for several k up to the range's ends,
plus a million random pairs (84.9 million cases), gave no exception.

Two controls failed as they should: the ECO 1 results checked against the
base's expectations (16 of 52 failed), and the base RTL against the ECO 1
model (the bench failed on exactly the 7 requests with an exact tie of
``N``).

Not checked: netlists, the ECO 2 top, lanes 1 to 3 (lane 0 took every
case) and a formal proof. The sweep is a computation of the specification's
rule, not of the RTL.
