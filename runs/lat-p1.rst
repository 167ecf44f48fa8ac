lat-p1: latency at every cache latency from 0 to 40
===================================================

The testbench's latency run measures single samples at a cache latency of
25 cycles. Below a cache latency of 4 the returns come so soon after their
requests that the lane's weight side is no longer ahead of its texel side,
and the specification's table of latency stages, which gives the reciprocal
no cycle, no longer holds. The latency run cannot show this. Its lane 3
case holds the returns of one-pair filler samples in lanes 0 to 2 and
releases them once the measured sample is in lane 3, and it needs the
fillers to have left the block before that sample's last pair returns.
Run in a scratch copy of 7f36720 with ``+latency`` from 0 to 15, 20, 30
and 40, the latency run stops on that case from 0 to 13 (at 7, a 6 x 6
footprint with x0 = 13 took 29 cycles in lane 3 and 22 alone) and passes
from 14 on with 22.

This run measures every footprint from 1 x 1 to 16 x 16, with x0 even and
odd, as a single sample in an idle block, at each cache latency from 0 to
40, in all four revisions' RTL and at eight columns. The RTL and the
layouts are unchanged; the run settles the documents' latency figures.

Method
------

scripts/latency_probe.py copies commit e4c9a93 into a scratch folder,
applies a revision's patches, adds the run ``latency_probe``
(scripts/latency_probe.patch) to the testbench there and runs it once for
each cache latency. The run uses the bench's own sample task, so the
latency is measured as the specification defines it, and a sample over 26
cycles fails the run. Commands, from the repository::

   O=build/latency_probe
   E1="eco/eco1/1-rtl.patch eco/eco1/2-model.patch eco/eco1/3-bench.patch"
   E2="eco/eco2/01-credit-check.patch eco/eco2/02-credit-bench.patch"
   scripts/latency_probe.py --commit e4c9a93 --latencies 0-40 --out $O/base
   scripts/latency_probe.py --commit e4c9a93 --columns 8 --latencies 0-40 --out $O/base8
   scripts/latency_probe.py --commit e4c9a93 --latencies 0-40 --patches $E1 --out $O/eco1
   scripts/latency_probe.py --commit e4c9a93 --latencies 0-40 --patches $E1 $E2 --out $O/eco2
   scripts/latency_probe.py --commit e4c9a93 --latencies 0-40 --defines TFU_LOW_POWER --out $O/lp
   scripts/latency_probe.py --commit e4c9a93 --latencies 0-40 --defines TFU_LOW_POWER \
     --patches $E1 $E2 --out $O/lp_eco2

Each configuration ran 41 cache latencies of 512 samples, and every run
passed. The 1.2 GHz grade builds the base RTL and was not run apart.

Results
-------

From ``summary.txt``, worst cycles from the last pair's transfer to the first
edge with ``sres_valid`` high:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 24

   * - configuration
     - latency 0
     - 1
     - 2
     - 3
     - 4 to 40
   * - base, 4 columns
     - 26
     - 25
     - 24
     - 23
     - 22
   * - base, 8 columns (not built)
     - 22
     - 21
     - 20
     - 19
     - 18

The ECO 1, ECO 2, low-power and low-power ECO 2 configurations gave the
base's cycles for every one of the 20,992 samples (``latency.tsv`` equal
in every row). The shortest sample takes 16 cycles at four columns and 15
at eight, at every cache latency.

At cache latency 0 the worst case, 26 cycles, is every footprint whose
last step holds four pairs, at any height (128 of the 512). In a footprint
of one row the last step decides the latency:

.. list-table:: One-row footprints, 4 columns
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - pairs in the last step
     - 1
     - 2
     - 3
     - 4
   * - cache latency 0
     - 20
     - 22
     - 24
     - 26
   * - cache latency 4 to 40
     - 16
     - 18
     - 20
     - 22

Each cycle of cache latency below 4 adds one cycle, so the latency limit of
26 cycles is met with no margin at cache latency 0. The specification
(Throughput and latency), the 1.2 GHz grade's section, the design review
(R5, R13) and the README's target tables now give 26 as the worst latency.
The testbench is a locked file, so its latency run, whose figure sign-off
reads, still measures at cache latency 25 alone (22 cycles), and the probe
is kept as a script beside it.

The lane 3 case
---------------

The latency run's lane 3 case was traced cycle by cycle in a scratch copy
of 7f36720 (a copy of the bench with a monitor of the return queues, the
crossbar, lane 3's FIFO reads, the lanes' result outputs and the reorder
buffer; not kept). The case holds 24 one-pair fillers in lanes 0 to 2 and
sends a 25th to lane 3, and it releases their returns four cycles after the
measured sample is sent, before its first cache request. Lanes 0 to 2 then
each work through eight samples, and 25 results retire ahead of the
sample's.

* Eight columns, cache latency 25, 6 x 6 at x0 = 12: the last pair returns
  50 cycles after the release and the last filler result leaves 69 cycles
  after it. The sample's path through the return queues, the crossbar and
  the lane takes the idle run's cycles (15 to the lane's result), and the
  three extra cycles are in the reorder buffer: two for the fillers' results
  still ahead of it and one for the macro write and read in place of the
  bypass.
* Four columns, cache latency 0, the same footprint (27 against 20): three
  cycles in the lane FIFO, whose first pairs waited behind the 24 released
  filler pairs in the return queues, and four in the reorder buffer.
* Four columns, cache latency 0, 14 x 14 at x0 = 29 (36 against 26): the
  last earlier result left 150 cycles before the last pair, but the first
  step's pairs had queued behind the filler pairs, and with rows of whole
  four-pair steps the lane reads exactly as fast as the walker issues, so
  the ten cycles of lag stay to the end.

In no case was lane 3 slower than an idle block while nothing else was in
the block, and the four lanes are identical instances. The specification's
condition for the idle-block figure now asks for the block to be free from
the sample's first return, not only at its last. The lane 3 case itself is
unchanged: it passes at four columns from cache latency 14 and fails at
eight columns up to 27, which the README lists.

Not checked
-----------

* Returns out of order, or at different latencies within a sample: the
  lane reads its pairs in slot order, so the latency from the last pair to
  arrive has no bound then, and the specification's definition now asks
  for one fixed cache latency.
* Netlists: the probe ran on RTL. The netlists are proved equivalent to it,
  and the sign-off bench's latency run at cache latency 25 gives 22 on them.
* The trace ran in one simulator only, from printed monitors without a
  waveform, and lane 0's FIFO reads were not probed in the idle runs.
