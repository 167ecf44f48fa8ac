=========================
ORDESA-TFU specification
=========================

ORDESA-TFU is the weighted convolution and box-filter sampler of one shader
core's texture unit. It takes 128-bit sample requests from the shader core,
walks each request's footprint of up to 16 x 16 texels, fetches texel pairs
from the texture cache over four request ports, filters the returned pairs in
four identical lanes and returns one 64-bit RGBA16 result per request, in
request order. The GPU has eight shader cores, each with one sampler.

We build it in ASAP7 at 1.06 GHz (a 0.943 ns clock) as a top level,
``ordesa_tfu``, with four hardened copies of one partition, ``tfu_lane``
(instances ``u_lane0`` to ``u_lane3``). The plan gave the top about 17,000
cells of its own logic and three SRAM macros, and each lane about 28,000
cells and four macros, so the block has about 129,000 cells and 19 macros.
The lane is built with four multiplier columns, the count that comes nearest
the planned lane size. The synthesized sizes are given under Floorplan.

The ports, formats, registers and behaviour seen at the ports are given in
the interface specification. Sizes marked as planned are estimates that the
flow recomputes, and measured figures are kept in the run records.


Data flow
=========

A request passes through the block as follows.

.. code-block:: text

   sreq --> tfu_request --> descriptor FIFO --> tfu_dispatch --+--> tfu_walker --> creq0..3 --> cache
                                                               |
                                                               +--> lane descriptor queues

   cache --> cret0..3 --> tfu_return_crossbar --> lanes 0..3 --> result queues --> tfu_reorder --> sres

* The request is registered at the port and written into the descriptor FIFO.
* The dispatcher takes the oldest descriptor, allocates a reorder slot,
  chooses a lane and sends the descriptor to the lane and to the walker's
  context for that lane.
* The walker turns the footprint into texel-pair fetches on the four cache
  request ports.
* Cache returns are queued per port and steered to the lane named in their
  tag. The lane filters the sample and sends one result.
* The reorder buffer puts results back into request order.

Weight-load requests use the same path to fetch the weight table, whose words
are broadcast into the weight banks of every lane. Reserved-mode requests are
answered by the dispatcher without a lane.


Units
=====

Top
---

The top contains the request intake, the dispatcher and walker, the cache
ports, the return crossbar, the reorder buffer and the register block.

* ``tfu_request`` registers the sample request port and writes the descriptor
  FIFO, 128 entries of 128 bits in two 128x64 one-read one-write macros. It
  selects the texture's pitch as it writes an entry and keeps it in the bits
  that the request leaves reserved.
* ``tfu_dispatch`` takes the oldest descriptor and allocates a reorder slot.
  It picks the lowest-numbered lane whose walker context is idle and for which
  it holds a descriptor credit, and sends the descriptor to both. It computes
  the footprint's start address in a two-stage pipeline, the row offset
  y0 x pitch as four 16 x 4 products beside the sum of the texture base and
  floor(x0 / 2), then the sum of those five terms. Weight loads and
  reserved-mode requests are handled here (see Weight loads and errors).
* ``tfu_walker`` holds one context per lane and issues one step a cycle. A
  step is up to four consecutive pairs of one footprint row, for one lane. The
  context is chosen round robin among the active contexts whose lane passes
  the credit check and whose target ports can take a request. A lane gets at
  most one step every 32 / ``LANE_COLUMNS`` cycles (8 at four columns), which
  is its own intake rate, so a lone sample is not burst into the shared return
  queues. The weight-load context gets a step every four cycles, which the
  lanes take as one broadcast a cycle. The step, the credit check and the
  context update close in one cycle.
* ``tfu_credit_check`` is the walker's credit rule, kept as its own module and
  its own level of hierarchy in synthesis so that the second late change can
  be made on the routed database. In the base design a step may be issued
  while the lane holds at least one free FIFO credit, and the step is trimmed
  to the free credits. Weight-load steps take no credits, because weight words
  never occupy a FIFO slot.
* ``tfu_cache_request`` (one per port) holds a 2-entry output skid. Its output
  register drives ``creqN_valid``, the address and the tag, and ``creqN_ready``
  selects hold or advance on that register through one mux. A request is
  therefore sent exactly once, and a port can send every cycle.
* ``tfu_return_crossbar`` holds each return port's transfers in a holding
  input register, a head register and a four-entry buffer, six returns in
  all, and drives ``cretN_ready`` from a register. For each lane it grants
  one queue head a cycle, the head with the oldest slot for that lane, so a
  lane receives its pairs in slot order. Texel returns go to the lane in the
  tag. Weight returns are broadcast to all four lanes, one a cycle, and take
  precedence over texel returns.
* ``tfu_reorder`` writes lane results into the reorder buffer (64 entries of
  64 bits in one 64x64 one-read one-write macro) at their slot. It keeps a
  valid bit, a zero flag and the 8-bit request tag of each slot in registers
  and retires the head in order to the result port. Each lane's outputs are
  registered in the top ahead of a 2-entry result queue, and one lane result
  is written a cycle, granted round robin. A result for the head slot that
  arrives while the output register is free bypasses the macro. Weight-load
  and reserved-mode requests set the zero flag of their slot at allocation.
  Their results are never written to the macro, and such a slot retires as a
  zero result once it is complete. ``sres_ready`` selects hold or advance on
  the output register through one mux, as on the cache request ports.
* ``tfu_config`` is the register port in the ``cfg_clk`` domain with its side
  of the handshake. ``tfu_registers`` holds the registers in the ``clk``
  domain.
* A reset unit holds the two reset synchronizers, the reset registers for
  the top and the lanes, and the ``port_open`` registers, one copy for each
  gated port (see Resets).

A return port holds six returns, four for the staggered pattern that a port
carries in steady state at eight columns and two for the cycle by which a
registered ready lags. The input register loads at every edge at which ready
is high and keeps its return until the queue has room. Ready follows the
rule of the interface specification (Valid and ready), which counts an open
ready as a return arriving. A held return then moves into the queue at the
next edge whatever the grant does, so the port never accepts a return that
it has no room for. The head register loads whenever it pops or is empty, so
the oldest-slot grant starts from a register. The lane registers behind the
crossbar load every cycle without a clock gate, because a gate enable would
come only after the whole grant.

Lane
----

The lane filters one sample at a time. Its descriptor queue holds four
samples, the one being walked and three behind it, so the walker can run a
whole cache round trip ahead of the lane.

* ``tfu_lane_fifo`` writes each texel pair at the slot named by its tag, texel
  0 into the west macro and texel 1 into the east macro, sets the slot's valid
  bit and reads the slots in order. A pair that is written in the cycle in
  which its slot is read is taken into a bypass register from the write port,
  because the macro would return the old data. The read register selects the
  bypass or the macros, so every pair takes the same number of cycles from
  selection to the columns.
* ``tfu_weight_bank`` holds the horizontal and the vertical weight bank, each
  a 256x64 single-port macro, and writes them from weight broadcasts.
* ``tfu_lane_sequencer`` walks the footprint in the walker's order, so that
  pair k of a sample is in slot (start + k) mod 64. Its weight side does not
  wait for texels. It reads the banks and forms 2D weights into a 2D-weight
  queue and sums the weights there. Its texel side reads the FIFO in slot
  order, takes each pair's weights from the queue and returns one FIFO credit
  for each slot it frees.
* ``tfu_weight_2d`` forms the 2D weight of each texel. At eight columns it
  has a multiplier for each texel of a pair. At four columns one multiplier
  forms texel 0's weight and then texel 1's, which matches the texel side's
  rate of a pair every other cycle.
* ``tfu_mac_column`` multiplies one channel of one texel by its 2D weight.
  The lane has ``LANE_COLUMNS`` of them, set in the package ``tfu_pkg``, and
  column texel x 4 + channel takes that channel of that texel. The plan is 8
  columns and the requirement accepts 4 to 8. The RTL accepts 4 or 8 and
  stops elaboration on any other value, and the design is built at 4. At 8
  the lane takes one pair a cycle, at 4 one texel a cycle.
* ``tfu_accumulate`` keeps four 40-bit channel sums, each a single-cycle add
  with a clear on the first pair of a sample. It holds up to two finished
  sets of sums for normalization.
* ``tfu_reciprocal`` forms the reciprocal of each weight sum with a restoring
  radix-4 divider that produces two digits a cycle, six cycles a sum. Four
  records carry the sums and reciprocals in sample order, and the oldest
  reciprocal waits in a head register so that the normalization multipliers
  start from a register.
* ``tfu_normalize`` multiplies each sum by the reciprocal and registers the
  product.
* ``tfu_round`` aligns, rounds and saturates each channel to 16 bits. It is
  kept as its own level of hierarchy in synthesis, between the product
  register and the result register, so that the first late change can be made
  on the routed database.

A sample leaves the descriptor queue, and its descriptor credit returns, when
the weight side issues its last pair. From then on its texel side needs only
the queued 2D weights, and the banks are never read again for it.

The 2D-weight queue holds ten cycles of weights ahead of the texel side, 10
pairs at eight columns and 5 at four. With that lead the reciprocal of a
streaming sample is ready when its last pair has been accumulated, and that
of a smaller sample long before its texels return. With the plan's eight
pairs the finished sums waited one cycle for the reciprocal behind its head
register. The sequencer reserves a reciprocal record for each sample before
it issues the sample's last pair, and reads a sample's last pair from the
FIFO only while a holding entry for the channel sums is free, so neither the
weight sum nor the accumulators ever wait for room.

Normalization starts when a sample's sums and reciprocal are both ready and
the lane holds a result credit, and it takes the credit then. A finished
result can therefore always be sent at once, and the lane has no result
queue of its own.

Wrappers
--------

SRAMs, clock gates and synchronizers are used only through wrappers.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - wrapper
     - cell or macro
     - notes
   * - ``tfu_sram_256x64``
     - ``fakeram_256x64``
     - single port, weight banks
   * - ``tfu_sram_64x64``
     - ``fakeregfile_64x64``
     - one read and one write port, lane FIFO and reorder buffer
   * - ``tfu_sram_128x64``
     - ``fakeregfile_128x64``
     - one read and one write port, descriptor FIFO
   * - ``tfu_clock_gate``
     - ``ICGx1_ASAP7_75t_R``
     - test enable on ``scan_en``
   * - ``tfu_sync``
     - two plain flip-flops
     - no reset

The register files give their read data from a register in the macro, valid
after the read clock edge that sampled the read enable. Every SRAM output is
registered next to its macro before it fans out.


Weight loads and errors
=======================

A weight-load request fetches 256 pairs from the weight table and writes pair
i into bank address i of both banks in every lane. The dispatcher starts a
weight load only when every walker context is idle and every lane has
returned all four descriptor credits. Every lane has then read its banks for
the last time for the samples ahead of the load, although their texels may
still be returning and the lanes may still be filtering. Such texel returns
share the crossbar with the broadcasts and wait while a weight return is at
any queue head.

The dispatcher counts the broadcasts at the top's lane input registers.
After the 256th it waits 8 more cycles, so that every lane has written the
last word into its banks. It then marks the load's reorder slot complete and
dispatches the next request. The load returns a result of zero with its tag,
so every request gets exactly one result. The table's format is in the
interface specification.

A request in the reserved mode fetches nothing and returns a zero result. A
sample whose weight sum is zero or negative returns a zero result. Both set
the sticky ``ERROR`` flag of the ``STATUS`` register.


Arithmetic
==========

The lane's arithmetic is exact integer arithmetic, and the reference model
computes the same values bit for bit. Widths are the package's
(``WEIGHT_W``, ``WEIGHT_2D_W``, ``PRODUCT_W``, ``SUM_W``, ``WSUM_W``,
``RECIP_W``, ``NORM_W``). Below, ``>>>`` is an arithmetic shift right, a
floor division by a power of two, and every intermediate value is kept at
full width.

Polyphase weights
-----------------

Weights are signed Q1.14 values of 16 bits. For a texel in footprint column
i (0 to width - 1) and row j (0 to height - 1), the horizontal weight ``hw``
is tap i of phase ``hphase`` and the vertical weight ``vw`` is tap j of phase
``vphase``. The 2D weight is

.. code-block:: text

   w2 = (hw * vw + 2**13) >>> 14

with a 32-bit signed product. ``w2`` is an 18-bit signed Q4.14 value in the
range -65534 to 65536, so every product of two Q1.14 weights is represented
without wrap or saturation. This rounding is half up (ties toward plus
infinity). A sharpening kernel with taps -0.25, 1.5 and -0.25 on both axes
gives a centre weight of 2.25 (36864), edge weights of -0.375 (-6144), corner
weights of 0.0625 (1024) and a sum of exactly 1.0 (16384).

Box coverage
------------

A box filter weighs each texel by its fractional coverage. An 8-bit coverage
code c stands for

.. code-block:: text

   cv(c) = c + c[7]            in units of 1/256

so code 0 is no coverage and code 255 is full coverage (256). The horizontal
coverage of footprint column i is

* ``max(cv(cov_left) + cv(cov_right) - 256, 0)`` for a footprint one texel
  wide,
* ``cv(cov_left)`` for column 0, ``cv(cov_right)`` for column width - 1 and
  256 for the columns between, otherwise.

The vertical coverage of row j follows the same rule with ``cov_top`` and
``cov_bottom``. The 2D weight is

.. code-block:: text

   w2 = (hcov * vcov + 2) >> 2

which lies between 0 and 16384 (1.0 in Q.14). An aligned 4 x 1 box with every
code 255 gives four weights of 16384, so a channel holding 32767, 0, 0, 32767
averages to 16384 after rounding.

Texels outside the footprint
----------------------------

The walker fetches whole pairs. When x0 is odd, the first pair of each row
holds one texel left of the footprint, and when x0 + width is odd, the last
pair holds one texel right of it. Such a texel has ``w2 = 0``, so it adds
nothing to the sums or the weight sum.

Channel sums
------------

Each channel of a texel is a signed 16-bit value. The channel product
``channel * w2`` is 34 bits signed. Each of the four channel sums is a 40-bit
signed accumulator, cleared by the first pair of a sample.

The sums cannot overflow. A product lies between -32768 x 65536 = -2^31 and
32767 x 65536 = 2^31 - 2^16 (the largest negative weight, -65534, gives the
same bound with a channel of -32768). A footprint has at most 256 texels with
a weight other than zero, so every partial and final sum lies between -2^39
and 2^39 - 2^24, inside the 40-bit range.

The weight sum ``S`` is the sum of ``w2`` over the sample's texels, 26 bits
signed. Its range is -16,776,704 to 2^24, and for a box filter 0 to 2^22.

Errors
------

When ``S`` is zero or negative the lane skips the normalization and sends a
zero result flagged as an error (see Weight loads and errors).

Reciprocal
----------

For ``S > 0`` the lane forms

.. code-block:: text

   e = floor(log2(S))           0 to 24
   m = S << (24 - e)            2^24 <= m < 2^25
   R = floor(2^48 / m)          2^23 < R <= 2^24, 25 bits unsigned

``R`` must be exactly this floor. The lane divides 2^48 by ``m`` by restoring
division, two radix-4 digits a cycle, and a sum that is a power of two gives
``R = 2^24`` without a division.

``R`` holds 24 significant bits and is never larger than the true reciprocal.
The relative error of the normalized value is below 2^-23 before the final
rounding. For a result inside the 16-bit range that error is below about 1/256 of
an output step, so the rounded result can differ from the exactly rounded
average only where that average lies within 1/256 of a rounding boundary. The
reference model uses the same ``R``, so the block and the model agree bit for
bit.

Normalization
-------------

Each channel sum ``acc`` is multiplied by ``R`` and scaled to a Q20.16 value
``N``:

.. code-block:: text

   P = acc * R                                   exact, 65 bits signed
   N = P >>> (e + 8)
   N[0] = N[0] | (P[e+7:0] != 0)                 sticky jam
   N = min(max(N, -2^35), 2^35 - 1)              clamp to 36 bits signed

Because ``R`` is close to 2^(24 + e) / S, ``N`` is ``acc / S`` with 16
fraction bits. The sticky jam keeps the information that discarded bits were
set, so the rounding that follows sees an exact tie only where ``P`` was an
exact tie. The clamp keeps the sign and saturates values far beyond the
16-bit output range, so it never changes the saturated result.

Alignment, rounding and saturation
----------------------------------

``tfu_round`` resizes ``N`` to a signed 16-bit integer as the reference
document "Fixed-point format resize utility" does in its sections on
fractional alignment, rounding (round to nearest) and saturation, with input
width 36, 16 input fraction bits, output width 16, no output fraction bits,
round to nearest with ties away from zero, and saturation on. Bit for bit:

.. code-block:: text

   N >= 0:  r = (N + 2^15) >>> 16
   N <  0:  r = (N + 2^15 - 1) >>> 16
   result  = min(max(r, -32768), 32767)

For example a Q.16 value of 2.5 gives 3, -2.5 gives -3, and -2.5 plus one
Q.16 step gives -2.


Throughput and latency
======================

Throughput
----------

For a pair-aligned 8 x 8 polyphase kernel each footprint row is one step of
four pairs. At four columns a lane takes one texel a cycle, a pair every
other cycle, and the walker gives each lane a step every eighth cycle. An
aligned 8 x 8 sample then takes 64 cycles in a lane, and the four lanes
together sustain one sample per 16 cycles, with the cache ports carrying a
step every other cycle. At eight columns every interval halves: a step every
fourth cycle for each lane, a pair a cycle, 32 cycles a sample in a lane and
one sample per 8 cycles across the block, with every cache port busy every
cycle.

With a fixed cache latency all four return ports deliver a step's pairs for
one lane in the same cycle. The oldest-slot grant passes them to the lane one
a cycle in slot order, and the FIFO holds them until the lane reads them. A
lane moves from one sample to the next without a lost cycle, because its
descriptor queue holds the next samples and the accumulators clear on the
first pair.

.. list-table:: Sustained throughput, cycles per sample across the block
   :header-rows: 1
   :widths: 34 18 24 24

   * - stream
     - cache latency
     - 4 columns (built)
     - 8 columns
   * - aligned 8 x 8 polyphase
     - 0 to 40
     - 16
     - 8
   * - 8 x 8 polyphase, x0 odd
     - 0 to 40
     - 32
     - 16

A footprint of 8 texels with an odd x0 spans five pairs a row. Each row is
then a step of four pairs and a step of one, and the lane's step rate doubles
the interval.

The requirement states one sample per 8 cycles at eight columns. We hold the
block to the interval normalized to eight columns, cycles per sample x
``LANE_COLUMNS`` / 8, which must stay at 8 or below, so the limits at four
columns are 16 cycles aligned and 32 with an odd x0.

Cache latency is counted in ``clk`` cycles. A return may be offered from the
cycle after its request transferred (latency 0), and at latency L it is
offered L cycles later than that.

The 40-cycle bound comes from the credits. A lane holds the pairs of L cycles
of requests in the cache and up to about 20 more in the return queues, the
crossbar, its input register and the FIFO pipeline. At eight columns and
L = 40 that is about 60 pairs, within the 64 FIFO credits and within the 60
that remain usable after the second late change. At four columns a lane is
sent half as many pairs a cycle and holds about 40. Four descriptors per
lane keep the walker up to three samples (96 cycles at eight columns, 192 at
four) ahead of the lane, which covers the same round trip.

Latency
-------

Latency is counted from the ``clk`` edge at which the last texel pair of a
sample transfers on a cache return port to the first edge at which
``sres_valid`` is high with the sample's result, for a single sample in an
idle block, with every pair returned at one fixed cache latency. The limit
is 26 cycles for every footprint from 1 x 1 to 16 x 16, aligned or with an
odd x0. With returns in any order no limit can hold, because the lane reads
the pairs in slot order and the last pair to arrive can be the first one
it reads.

From a cache latency of 4, the worst case is a pair that arrives with three
earlier pairs of the same step, which the lane reads first. The table
follows that pair. A sample whose last pair has no earlier pair waiting
takes 16 cycles at four columns and 15 at eight.

Below a cache latency of 4 the lane's weight side, which takes a pair every
other cycle at four columns and then six cycles to divide, is no longer
ahead of the texel side. The channel sums then wait for the reciprocal, one
cycle for each cycle of cache latency below 4. The worst latency is 26
cycles at cache latency 0, and 25, 24 and 23 at 1, 2 and 3 (22, 21, 20 and
19 at eight columns), so the limit is met with no margin (run lat-p1).

No stage of the table depends on the lane. A sample in any lane that has
the block to itself from the return of its first pair, with every earlier
pair and result gone and no request behind it, therefore takes exactly the
cycles of the same footprint in an idle block. Other traffic can delay it
beyond the limit. Earlier results in the reorder buffer retire ahead of it,
and earlier returns in the return queues hold back its first pairs, a lag
that the lane need not make up by the last pair.

.. list-table:: Latency as built, from a cache latency of 4
   :header-rows: 1
   :widths: 60 20 20

   * - stage
     - 4 columns
     - 8 columns
   * - return input register, head register and crossbar lane register
     - 2
     - 2
   * - the step's three earlier pairs read by the lane first
     - 6
     - 3
   * - lane input register
     - 1
     - 1
   * - FIFO write and read, or bypass, into the read register
     - 2
     - 2
   * - texel 1 of the pair after texel 0
     - 1
     - 0
   * - channel multiply, texel add and accumulate
     - 3
     - 3
   * - reciprocal (ready on the weight side before the last pair)
     - 0
     - 0
   * - normalization multiply
     - 3
     - 3
   * - rounding into the lane output register
     - 1
     - 1
   * - result register in the top and result output register
     - 2
     - 2
   * - first edge with ``sres_valid`` high
     - 1
     - 1
   * - total, against a limit of 26
     - 22
     - 18

Figures from the testbench
--------------------------

The testbench prints these figures, which the sign-off goals read. Its limits
scale with ``LANE_COLUMNS`` as above.

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - figure
     - run
     - definition and bound
   * - ``FIGURE cycles_per_sample``
     - workload
     - aligned 8 x 8 polyphase, cache latency 25. Cycles between the first
       and the last result, divided by the number of results minus one. At
       most 8 x 8 / ``LANE_COLUMNS``.
   * - ``FIGURE mult_columns``
     - workload
     - ``LANE_COLUMNS``
   * - ``FIGURE latency_cycles``
     - latency
     - the worst latency as defined above over the run's footprints, at
       cache latency 25. At most 26.
   * - ``FIGURE unaligned_cycles_per_sample``
     - unaligned
     - 8 x 8 with odd x0, measured as cycles per sample. At most
       16 x 8 / ``LANE_COLUMNS``.

The throughput runs repeat the aligned stream at cache latencies of 10 and
40 under the same bound as the workload run.

.. list-table:: Measured figures (testbench runs of commit 73ce3dc; the
   8-column column with ``LANE_COLUMNS`` set to 8 in the same RTL)
   :header-rows: 1
   :widths: 34 22 22 22

   * - run
     - 4 columns
     - 8 columns
     - limit at 4 columns
   * - workload, cycles per sample
     - 15.74 (7.87 at eight)
     - 7.89
     - 16
   * - throughput, latency 10
     - 15.66
     - 7.88
     - 16
   * - throughput, latency 40
     - 15.66
     - 7.86
     - 16
   * - unaligned, cycles per sample
     - 30.86
     - 15.46
     - 32
   * - latency, worst cycles at cache latency 25
     - 22
     - 18
     - 26
   * - latency, worst cycles at cache latency 0 (run lat-p1, commit
       e4c9a93, every footprint)
     - 26
     - 22
     - 26

Over the latency run, at cache latency 25, single samples take 16 to 22
cycles at four columns and 15 to 18 at eight.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - clock
     - ``func``
     - ``shift``
     - domain
   * - ``clk``
     - 0.943 ns
     - 10 ns
     - core, lanes, registers
   * - ``cfg_clk``
     - 10 ns
     - 10 ns
     - register port

The two clocks are asynchronous. The modes are set by case analysis on
``scan_en``, 0 in ``func`` and 1 in ``shift``. Setup is timed at the slow
corner (SS, 0.63 V, 100 C) with 5% on-chip variation and hold at the slow and
fast corners, with 28 ps of setup and 8 ps of hold uncertainty. The macros
have only a typical view, so their delays take a 10% derate.

The only crossings are in the register port. The ``cfg_clk`` side forwards a
request level to ``clk`` through ``tfu_sync``, and the ``clk`` side answers
with an acknowledge level through ``tfu_sync``. Address, write enable and
write data (held on the ``cfg_clk`` side) and read data (held on the ``clk``
side) are qualified by the handshake. They are stable whenever the other side
samples them. The reset inputs and the reset status that the ``cfg_clk`` side
reads are synchronized in the same way.


Resets
======

Scheme
------

``rst_n`` and ``cfg_rst_n`` are active-low inputs, asynchronous to every
clock. Each passes through a ``tfu_sync`` synchronizer of two plain
flip-flops, so both its assertion and its release are synchronous to the
domain's clock. The rest of the domain takes a registered copy. In the
``clk`` domain the synchronizer output is registered once for the top's
logic and once for each lane. The lane registers its ``rst_n`` pin like
every other input, so its logic leaves reset one cycle after the top's.

Every handshake output of a domain (``sreq_ready``, ``cretN_ready``,
``creqN_valid`` and ``sres_valid`` in ``clk``, ``cfg_ack`` in ``cfg_clk``) is
one AND gate of three registers: its output register, the synchronizer's
output and a ``port_open`` register. Each of the ten ``clk`` gates has its
own copy of ``port_open``, and the copies load together. The gate closes at
the edge at which the synchronizer's output falls, the second edge that
samples the reset asserted. ``port_open`` is cleared by the reset and rises
only at the edge after every register of the domain, the lanes' included,
has left reset. In the ``clk`` domain that is 4 edges after the top's reset
register releases, the seventh edge after ``rst_n`` rises, so a transfer can
complete again from the eighth edge. The gate is the only logic between such
a port and its register, besides the ready mux on the cache request and
result ports. No port therefore accepts or offers a transfer while the logic
behind it is in reset. The port timing that follows is given in the
interface specification.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - reset
     - minimum asserted time
     - condition
   * - ``rst_n``
     - 16 ``clk`` cycles
     - ``clk`` running
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
     - ``cfg_clk`` running

Every register of a domain must be in reset at the same time, so that no
part leaves reset while another still holds old state (the walker's credit
counters and a lane's slot counter, for example). A register that the reset
reaches d cycles after ``rst_n`` falls leaves reset about d cycles after it
rises. The lanes' registers are reached last, at the fifth edge after
``rst_n`` falls, and run again from the fifth edge after it rises. The ports
reopen within 8 cycles of the release and ``port_open`` is
the last register to leave reset, so d is at most 8 for every register, the
two cycles of synchronous assertion included. A 16-cycle reset therefore
holds every register of the ``clk`` domain in reset together for at least 8
cycles. The ``cfg_clk`` side of the register port is a few registers behind
its synchronizer, and 8 cycles give it the same overlap.

What a reset of one domain does
-------------------------------

``rst_n`` alone resets the whole ``clk`` domain, the lanes included. Every
request in flight is discarded and gets no result. Every register returns to
its reset value, and ``RESULT_COUNT`` and ``STATUS.ERROR`` are cleared. The
``cfg_clk`` side of the register port is not reset. The texture cache must be
reset with ``rst_n``, so that no return is outstanding after the reset, and
the shader core must drop its count of outstanding requests. The reset does
not clear the macros. A weight load that the reset interrupts leaves the
banks partly written, so they must be loaded again.

``cfg_rst_n`` alone resets only the ``cfg_clk`` side of the register port.
The registers, the samples in flight and the ``clk`` side of the handshake
keep working.

Register access across the reset
---------------------------------

The two sides of the handshake follow these rules.

* The ``cfg_clk`` side starts an access only when ``cfg_req`` is high, its
  synchronized acknowledge is low, the port is armed, and the ``clk`` domain is
  out of reset according to a synchronized status level.
* The ``cfg_clk`` side is armed once it has sampled ``cfg_req`` low since
  ``cfg_rst_n`` was asserted. It samples ``cfg_req`` in the reset cycles too,
  so a host that keeps ``cfg_req`` low during the reset finds the port armed
  when the reset ends and can start an access in the first cycle after it.
  A host that held ``cfg_req`` high through the reset must drop it once
  before its next access starts.
* On the ``clk`` side, when the synchronized request is high and the
  acknowledge is low, an armed side performs the access, loads the read-data
  holding register on a read and raises the acknowledge. A side that is not
  armed raises the acknowledge without performing the access. This answers a
  request that was still pending when ``rst_n`` ended.
* When the synchronized request is low, the ``clk`` side drops the
  acknowledge and becomes armed. It is disarmed by ``rst_n``.
* The holding registers for address, write enable, write data and read data
  have no reset, so a reset can never turn a held value into another access
  or another read result.

An access caught by a reset of either domain, alone or together, has only
these outcomes:

* A write is performed once or not at all. It is never performed twice and
  never with another address or other data.
* A read returns the value of the addressed register at some cycle during
  the access, or the data of an earlier read. Before the first read after
  power-up that earlier data is undefined.
* An access that starts while ``rst_n`` is asserted waits until the ``clk``
  domain has left reset, or is answered without being performed.

The host must hold ``cfg_req`` low while ``cfg_rst_n`` is asserted, in
practice by being reset with it. An access that the reset interrupted may
already have taken effect. A write that clears ``STATUS.ERROR`` is the case to
watch, because a repeated write could clear an error recorded in between.


Scan and clock gating
=====================

Scan is full scan with ASAP7's SDFH flip-flops, inserted by the flow. Their
only output is QN, so each chain inverts its data at every stage. Chains hold
at most 1,600 flip-flops and never mix clocks. Because every flip-flop is a
plain synchronous one, the reset synchronizers are scanned too. No chain ends
on a synchronizer's first stage.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - domain
     - chains
     - scan ports
   * - lane k (0 to 3)
     - 4 each
     - ``scan_in[4k+3:4k]``, ``scan_out[4k+3:4k]``
   * - top, ``clk``
     - 5
     - ``scan_in[20:16]``, ``scan_out[20:16]``
   * - top, ``cfg_clk``
     - 1
     - ``scan_in[21]``, ``scan_out[21]``

The top's ``clk`` domain holds 7,816 flip-flops and its ``cfg_clk`` domain
138 (top synthesis of commit 73ce3dc, 7,954 registers in all). The return
queues account for 3,288 of them, six returns of 137 bits a port, so five
chains are needed, and the top's scan stage fills them with 1,563 or 1,564
each. A lane at four columns holds 3,802 flip-flops (lane synthesis of the
same commit), about 950 a chain. In the RTL ``scan_out`` is tied low. Clock,
``scan_en`` and scan ports are buffered, never registered.

The low-power revision's spare flip-flops hold no state and are on no
chain (see Spare cells).

Clock gates use ``tfu_clock_gate`` with its test enable on ``scan_en``. They
gate:

* in the lane, the descriptor queue, the sequencer's pair register, the
  2D-weight stages and queue, the FIFO read and bypass registers, the column
  weight and product registers, the accumulator stages and held sums, the
  divider and the reciprocal head register, the normalization stages, the
  result register and the weight banks' output register,
* in the top, the walker contexts, the return queues' input, head and buffer
  registers, and the entries of the lanes' result queues.

Registers whose enable would arrive too late for a gate load every cycle
instead. These are the lane's input data registers (``ret_weight``,
``ret_tag``, ``ret_data``, ``dsc_data``), whose enable would come from a pin
half a period late, and the top's crossbar lane registers, whose enable would
come after the whole grant.

In the lane every gated register also carries its enable in the RTL, so
the lane behaves the same with or without its gates. In the top the walker
contexts and the return queues' input and head registers hold their value
through the gate alone. In function mode the two are the same. With
``scan_en`` high every gate is open, and those registers then load on every
edge, which only matters while the chains shift.

Shifting overwrites every flip-flop of the block. The lane's input registers
then hold chain data while the weight banks' clocks run, so the banks can be
written too. After scan the block needs both resets, its registers written
and a weight load before polyphase samples, as at power-up.


Floorplan
=========

Lane
----

The plan put the lane at about 28,000 cells, about 4,800 um2 at a density of
0.17 um2 a cell, with four macros. Synthesis of the lane gives these figures
at the two column counts the RTL accepts.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - columns
     - cells
     - flip-flops
     - cell area (um2)
     - synthesis
   * - 4 (built)
     - 29,007
     - 3,802
     - 3,890
     - commit 73ce3dc
   * - 8
     - 34,374
     - 4,439
     - 4,669
     - commit a5dab5d

Four columns comes nearest the planned size, and the block keeps its
throughput target normalized to eight columns (see Throughput).

.. list-table::
   :header-rows: 1
   :widths: 35 25 20 20

   * - macro
     - size (um)
     - count
     - area (um2)
   * - ``fakeram_256x64`` (weight banks)
     - 16.72 x 42.0
     - 2
     - 1,404
   * - ``fakeregfile_64x64`` (FIFO)
     - 8.36 x 28.0
     - 2
     - 468
   * - total
     -
     -
     - 1,872

The outline is a 2:1 rectangle on whole sites (0.054 um) and rows (0.27 um),
sized for 48% utilization (cells, taps and macros over the core) after scan,
the clock tree and repair. The current outline was derived from the
eight-column synthesis, and the lane's first sign-off run (RTL of commit
a5dab5d) placed and routed it at 47.8%. At four columns the same outline
would be about 43% full, so the outline shrinks as planned below.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - area (um2)
     - 8 columns
     - 4 columns (planned)
   * - synthesized cells
     - 4,660
     - 3,890
   * - scan flip-flops, 0.073 um2 more each
     - 320
     - 280
   * - taps, end caps, port buffers and repair
     - 280
     - 280
   * - four macros
     - 1,870
     - 1,870
   * - clock tree and hold buffers
     - 300
     - 260
   * - total
     - 7,430
     - 6,580
   * - outline (um)
     - 174.96 x 87.48
     - 165.78 x 82.89
   * - utilization
     - 48.5%
     - 47.9%

The lane's ports lie on one long edge, the one that faces the top's spine
(south in the lane's own view), on M3 and M5. Texel 0 data and the horizontal
weight word (``ret_data[63:0]``) are in the west half, texel 1 data and the
vertical weight word (``ret_data[127:64]``) in the east half, and descriptor,
result, credit and scan pins within 30 um of the centre, with the clock pin
at the centre on M5. The data pins keep 12 um clear of the corners, and
every pin keeps clear of the M5 strap pairs. The edge carries 286 pins, a
small fraction of its tracks.

The macros stand at the two short ends with their pins facing the lane's
centre. The texel FIFO macros sit at the port edge and the weight banks at
the far corners, the horizontal bank and the texel 0 FIFO macro at the west
end and the vertical bank and the texel 1 FIFO macro at the east end. Every
macro pin is on the macro's west edge, so the west-end macros are mirrored.
Texel 0's columns sit west of the centre and texel 1's east of it. The 2D
weight, accumulation, reciprocal, normalization and rounding sit in the
middle, near the result pins.

Top
---

Two lanes form the north row (orientation R0, ports facing south) and two
the south row (MX, ports facing north). The rows are separated by a
horizontal spine that holds the top's logic and macros.

* The spine is about 40 um high, set by the upright 128x64 macros
  (8.36 x 33.6 um) with room for their halos.
* The two lanes of a row are about 4 um apart and abut the outer edges, so
  every plain top channel is under 8 um wide.
* The east lanes stand at the lane width plus 4 um, rounded up to 0.432 um
  so that every lane's pins fall on the top's tracks. The north row stands
  at the lane height plus 40 um, rounded to 2.16 um.
* With the four-column lane of 164.16 x 82.08 um the die is
  332.64 x 205.20 um, with a 41.04 um spine and a 4.32 um gap (run top-r2).
* The two descriptor FIFO macros stand at the spine's west end with a
  channel of about 5 um between them, under the first bump column, and the
  reorder-buffer macro under the second column, about 62 um from the west
  edge. All three are mirrored so that their pins face east towards the
  request and result logic.
* The walker and the cache request logic sit at the spine's centre under the
  cache pins. The crossbar is at the centre between the four lanes, and the
  register block on the south side of the centre.

The top's own logic synthesizes to about 24,000 cells and 3,910 um2 (top
synthesis of commit 73ce3dc), against the 17,000 cells of the plan. The spine
offers about 14,000 um2, so it is about a third full with its macros
counted, before scan and the clock tree. The spine's height is set by the
macros and by its horizontal wiring. A vertical cut through the spine at the
centre is crossed by at most about 570 lane nets of the two west lanes,
against about 1,450 tracks on M4 and M6 alone.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 32 16 14 38

   * - pins
     - edge
     - layers
     - place
   * - sample request, result, ``clk``, ``rst_n``
     - west
     - M4, M6
     - at the spine, 206 pins, the sample request in the north half and
       the rest in the south half
   * - cache request and return ports
     - north
     - M7
     - over the inner halves of the north lanes, port 0 to 3 from west to
       east, ports 0 and 1 over the west lane and 2 and 3 over the east
       lane, 724 pins
   * - register port, ``cfg_clk``, ``cfg_rst_n``
     - south
     - M7
     - over the inner half of the south-west lane, 85 pins
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M7
     - over the inner half of the south-east lane, 45 pins

The 724 cache pins at every second M7 track (0.128 um) need about 93 um of
the lane width that the inner halves of the north lanes offer. They reach
the spine by straight M7 runs over the lanes, and the register and scan pins
reach it over the south lanes in the same way.

Layers and power
----------------

* Lane signals route on M1 to M6. The lane's grid has M1 rails and M5 and M6
  straps, and its supply pins are the M6 straps.
* Top signals route on M1 to M7. M7 over a lane is free for top signals
  except at the via stacks that feed the lane.
* The top's grid has M8 straps directly over the lanes' M6 straps, joined to
  them by via stacks at the M9 strap pitch, and M9 straps across the die.
  Supply is on M8 and M9.

The block is fed from flip-chip bumps. VDD and VSS bumps share columns 50 um
apart and alternate every 25 um along a column, so each rail has a bump every
50 um in both directions. Each bump is modelled as the M9 strap points under
a 16 um pad. The array is aligned to the floorplan so that a bump of each
rail stands over each seam where two lanes' macro ends meet and over the
top's macro group. One column runs over the seams between the two lanes of
each row, and the rows are set so that the two rails' bumps lie 12.5 um
either side of the spine's centre line.

The SRAM power used for IR analysis is 3.5 mW per 256x64 macro and 2.5 mW
per one-read one-write macro. A lane's four macros draw 12 mW, and the top's
three 7.5 mW. At a seam the east end of one lane and the west end of the
next put 6 mW each, so the two rows' seams place 24 mW in a column of about
50 x 170 um, or about 2.8 W/mm2 from the SRAMs alone. That is why the bumps
are aligned to the seams.

The static IR limit of 2% a rail is split between the levels, because their
drops add.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - level
     - share
     - path
   * - lane
     - 0.5%
     - from its M6 supply pins to its cells and macros
   * - top
     - 1.5%
     - from the bumps to the lane pins and the top's cells

The strap widths and pitches are set from a static IR analysis of the placed
design with these SRAM figures, before the first routing, and the result is
recorded with the runs.

Clock
-----

The clock root is at the spine's centre. Each lane's clock pin is at the
middle of its port edge. The top's tree allows for the lane's insertion
delay as given by the lane's timing view.


Timing budgets
==============

Ports
-----

Top ports are registered with no logic between port and flip-flop beyond a
buffer, the reset gate on handshake outputs and the ready mux on the two
output interfaces. Budgets count from the mean clock arrival at the port
registers, so the tree must keep those registers close to their mean. Each
budget applies to both directions of its interface (valid and data one way,
ready the other). Every port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded
with 10 fF. The share left inside the block is the period less the outside
budget and the 28 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - interface
     - outside budget
     - inside share
     - edge
   * - sample request
     - 380 ps
     - 535 ps
     - west
   * - cache return
     - 470 ps
     - 445 ps
     - north
   * - cache request
     - 420 ps
     - 495 ps
     - north
   * - result
     - 470 ps
     - 445 ps
     - west
   * - register port
     - 4.0 ns (40%)
     - 5.97 ns
     - south
   * - scan ports in ``shift``
     - 4.0 ns (40%)
     - 5.97 ns
     - south

The cache port registers sit in the spine, so their inside share must also
carry about 100 um of M7 over a north lane.

Lane boundary
-------------

The top drives every lane input from a register in the spine and registers
every lane output there, and the lane registers every input and output next
to its pin. Each side therefore gets half the period, and the lane's
constraints set 0.47 ns of input and output delay on every lane port. Flat
timing across the hierarchy checks the split.

Inside
------

* The single-cycle loops are the walker step with its credit check and port
  choice, and each 40-bit accumulate. Everything else is pipelined.
* SRAM outputs (about 240 ps with the typical-view derate) are registered
  next to the macro before they fan out.
* SLVT cells are used only where timing needs them, at most 32% of the cells
  of each level.


Late changes
============

Two functional changes follow the netlist freeze. Each is a script on the
frozen, routed database with the clock tree frozen, adds or moves at most
200 cells at its level, and puts any new flip-flop on an existing clock leaf
and scan chain. Both the base and the changed revision are delivered. The
changed revision is the changed lane under the changed top, so there are four
databases.

ECO 1, lane
  The rounding in ``tfu_round`` changes from ties away from zero to ties to
  even, the reference document's convergent mode:

  .. code-block:: text

     t = N >>> 16
     r = t + (N[15] & ((N[14:0] != 0) | t[0]))
     result = min(max(r, -32768), 32767)

  Half away from zero already uses the guard, sticky and sign bits, and ties
  to even uses the guard, sticky and least significant bits, so the change is
  a few gates a channel. The base keeps ties away from zero until the
  customer approves the image pipeline's conformance. Its sign-off
  configuration is ``tfu_lane_eco1``.

ECO 2, top
  ``tfu_credit_check`` issues a step only while the lane holds at least four
  free FIFO credits, so a step never needs trimming. The walker then stops
  issuing to a lane that holds fewer than four. The base waits for the
  texture cache's approval of the late-return protocol of its next stepping.
  Its sign-off configuration is ``ordesa_tfu_eco2``.

Synthesis keeps ``tfu_round`` and ``tfu_credit_check`` as modules of their
own, so the gates of each decision stay together in the frozen database. The
ECO script finds the net of the old decision by simulation, since timing
repair has renamed and restructured some of those gates, and drives its loads
from new gates placed in the sites of filler cells. ECO 1 adds nine cells to
the lane and ECO 2 adds one to each lane's credit check, and each removes as
many gates that are left without loads. No flip-flop is added.


Speed grade at 1.2 GHz
======================

The block has a second speed grade at a core clock of 1.2 GHz (0.833 ns).
It is the base design of the release (ties away from zero, one free credit),
with the same function, ports, pin places, macros, outlines and cycle
counts. The ECO revisions are not part of it. Its sign-off configurations
are ``tfu_lane_1200`` and ``ordesa_tfu_1200``, and the grade's top holds the
grade's lanes. The register port and the scan shift clocks stay at 100 MHz,
and uncertainty, derates, corners, layers, IR shares and the SLVT ceiling
are those of the release.

Port budgets
------------

The delays outside the block are the specification's figures in ps at
either grade, so the whole shortening of the period falls on the block's
own share.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - interface
     - outside budget
     - inside share at 0.833 ns
     - inside share at 0.943 ns
   * - sample request
     - 380 ps
     - 425 ps
     - 535 ps
   * - cache return
     - 470 ps
     - 335 ps
     - 445 ps
   * - cache request
     - 420 ps
     - 385 ps
     - 495 ps
   * - result
     - 470 ps
     - 335 ps
     - 445 ps
   * - register port
     - 4.0 ns (40%)
     - 5.97 ns
     - 5.97 ns

The lane boundary keeps half the period a side, so the grade's lane
constraints set 416 ps of input and output delay on every lane port.

Design
------

* The RTL is the release's. Every path class that the plan names met the
  shorter period at placement, global route and after routing, so no
  pipeline stage was added. Latency is the release's in cycles, at most 26
  from the last pair to the result (22 from a cache latency of 4), and the
  throughput figures of the testbench are unchanged in cycles.
* No flip-flop is added, so the scan chains are those of the release, at
  most 1,600 flip-flops a chain. The top's five ``clk`` chains hold 7,816
  flip-flops.
* Synthesis at the shorter period gives more and faster cells, and uses
  more SLVT cells, within the ceiling of 32% of each level's cells.
* Every signal pin of both levels takes its place from the released
  floorplans (the pin plans in flow/lane and flow/top), so the grade's lane
  fits the released top's lane sites and the grade's top the released
  block's place. The floorplan check compares the die and every pin with
  the released layouts.

SRAM power for IR
-----------------

The SRAM power used for IR analysis scales with the clock: 4.0 mW per
256x64 macro and 2.9 mW per one-read one-write macro (3.5 and 2.5 mW at
1.06 GHz, times 1.2 / 1.06, rounded up).


Low-power revision at 1.06 GHz
==============================

The block has a low-power revision for its next tapeout. It is the base
design of the release (ties away from zero, one free credit) with the same
function, ports, pin places, macros, outlines, clocks and cycle counts, and
with clock gates on the macros and on registers that hold a value over many
cycles. Its sign-off configurations are ``tfu_lane_lp`` and
``ordesa_tfu_lp``, and the revision's top holds the revision's lanes. The
constraints, port budgets, uncertainty, derates, corners, layers, IR shares,
SRAM power for IR and scan chains are those of the release.

The revision is selected by the parameter ``LOW_POWER`` of ``tfu_lane`` and
``ordesa_tfu``. Its default is the release's (0) unless the build defines
``TFU_LOW_POWER``, which sets both levels at once, since the top's lanes are
hardened blocks and take no parameter from the top's netlist. With
``LOW_POWER`` at 0 the release's netlists are unchanged bit for bit.

Macro clocks
------------

Every macro's clock, and each port's clock of a one-read one-write macro,
passes through ``tfu_clock_gate`` inside the macro's wrapper. The gate's
enable is the signal that drives the macro's own enable pin, so the macro
sees an edge only in a cycle in which it reads or writes, and no cycle is
added. The test enable is ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - macro
     - gated clocks
     - enable
   * - lane FIFO, ``u_fifo.u_fifo_west`` and ``u_fifo_east``
     - ``wclk``, ``rclk``
     - ``write``, the read of a valid slot
   * - lane weight banks, ``u_weight_bank.u_bank_horizontal`` and
       ``u_bank_vertical``
     - ``clk``
     - ``write || read``
   * - descriptor FIFO, ``u_request.u_dfifo_low`` and ``u_dfifo_high``
     - ``wclk``, ``rclk``
     - ``accepted``, ``fetch``
   * - reorder buffer, ``u_reorder.u_rob``
     - ``wclk``, ``rclk``
     - ``write``, ``read_issue``

A macro keeps its read data while its read clock is stopped, as it does
while its read enable is low. Two readers rely on that:

* At four columns the FIFO's east macro skips the cycle after a selection,
  so it still holds texel 1 when the read register takes it.
* The reorder buffer's read data stays at the macro's output while the
  output stage cannot take the result (``read_pending`` held by ``accept``).

Every other reader takes the read data only in the cycle after the read.
The descriptor read stage samples the FIFO's read data in every cycle, but
its value is used only in the cycle after ``fetch``.

Register clocks
---------------

Registers that hold a value over many cycles have a clock gate of their own
where the gate saves power at the workload's load duty after its own cost.
Each gate's enable covers every cycle in which the release's register loads
or is reset, and the register keeps its own load condition on its data
select. A gated register therefore holds the release's value in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - registers
     - flops
     - gate enable
   * - configuration registers and read data (``u_registers``)
     - 251
     - reset, or an access performed
   * - result count and outstanding counter
     - 40
     - reset, a request accepted or a result sent
   * - register port holding registers (``cfg_clk``)
     - 79
     - the start of an access or its acknowledge
   * - reorder buffer slot valid bits, four quarters
     - 64
     - reset, or a set or clear of a slot in the quarter
   * - reorder buffer slot tags and zero flags, four quarters
     - 576
     - an allocation at a tail in the quarter
   * - reorder buffer pending tag
     - 8
     - ``read_issue``
   * - result output register (``sres_data``, ``sres_tag``)
     - 72
     - a result source: skid, pending read, ready head or a valid lane head
   * - lane descriptor registers, one gate a lane
     - 244
     - the lane's context load
   * - descriptor queue head and second entry
     - 228
     - empty queue or pop, and one entry left
   * - walker weight context
     - 68
     - ``weight_start || weight_active``
   * - lane reciprocal records, one gate a record
     - 152 a lane
     - the record's sum or reciprocal written
   * - lane running weight sum
     - 26 a lane
     - ``weight_valid``
   * - lane FIFO slot valid bits, four quarters
     - 64 a lane
     - reset, or a read or write of a slot in the quarter

Reset of a gated register
-------------------------

A gated register with a reset takes its domain's registered reset into the
gate's enable (``core_rst_n`` in the top, the lane's registered ``reset_n``
in a lane), so the gate is open through every reset cycle. A reset of the
core alone therefore clears the reorder buffer's slot valid bits, the lane
FIFO's slot valid bits, the configuration registers, ``STATUS.ERROR``,
``RESULT_COUNT`` and the outstanding counter exactly as in the release, with
the same minimum reset lengths. Registers without a reset keep their value
through a reset in both versions.

Registers that load on a port's ready or on the walker's step are not gated
by that load, because a clock gate checks its enable about 100 ps earlier
than a flip-flop checks its data, and a port's ready must not reach a clock
gate. The result output register is gated by its sources, a superset of its
load, with ``sres_ready`` kept on its data select. The cache request output
and skid registers are not gated.

Flip-flops
----------

No flip-flop is added. The top keeps 7,954 flip-flops and each lane 3,802,
so the scan chains and the top's room of 184 flops are those of the release.
The revision adds 6 macro gates and 9 register gates to each lane (43 in
all) and 6 macro gates and 20 register gates to the top (66 in all).

Power and area
--------------

The goals hold on the workload run at the typical corner, with the SRAM
power of the specification added to Liberty's. The revision's figures are
those of run lp-r5, the release's those of run release-1.1.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release
     - revision
     - goal
   * - lane power
     - 34.3 mW
     - 21.8 mW
     - at most 23.0 mW
   * - lane cell area
     - 4,541 um2
     - 4,520 um2
     - at most 4,600 um2
   * - top power with four lanes
     - 175.7 mW
     - 105.5 mW
     - at most 113.0 mW
   * - top's own cells (clock, sequential and combinational)
     - 13.5 mW
     - 10.1 mW
     - at most 12.0 mW
   * - top cell area
     - 6,178 um2
     - 5,373 um2
     - at most 5,800 um2

Most of the saving is in the macros' clock pins, whose Liberty power fell
from 17.2 to 5.0 mW in a lane and from 17.1 to 0.3 mW at the top. The
register gates took the top's flip-flops from 6.5 to 4.7 mW and its clock
tree from 3.9 to 3.3 mW. The repair at global route no longer buffers nets
for crosstalk alone, which took 1.2 mW and about 620 um2 of buffers out of
the top, and hold is repaired only where the routed wires need it, so the
top holds 1,844 hold buffers against 3,350.

Spare cells
-----------

The revision's layouts carry spare cells, so that a change after the base
layers are made can be done in the metal layers alone. A cluster holds the
cells below, all of regular threshold voltage, about 1.04 um2. One cluster in
four also holds an ``SDFHx1``, the scan flip-flop of the scan insertion.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - cell
     - count
     - instance names
   * - ``INVx2``
     - 2
     - ``spare_cNN_inv_0``, ``spare_cNN_inv_1``
   * - ``BUFx4``
     - 2
     - ``spare_cNN_buf_0``, ``spare_cNN_buf_1``
   * - ``NAND2xp5``
     - 2
     - ``spare_cNN_nand2_0``, ``spare_cNN_nand2_1``
   * - ``NOR2xp33``
     - 2
     - ``spare_cNN_nor2_0``, ``spare_cNN_nor2_1``
   * - ``AOI22xp5``, ``OAI22xp5``, ``XOR2xp5``, ``AO21x1``
     - 1 each
     - ``spare_cNN_aoi22``, ``spare_cNN_oai22``, ``spare_cNN_xor2``, ``spare_cNN_ao21``
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - ``spare_cNN_tielo`` on net ``spare_cNN_lo``, ``spare_cNN_tiehi`` on net ``spare_cNN_hi``
   * - ``SDFHx1``
     - 1 in clusters 0, 4, 8 and so on
     - ``spare_cNN_flop``

Every spare matches ``spare_*``. The inputs of the inverters, buffers,
NOR2, XOR2 and AO21 cells and of the flip-flop sit on the tie-low net, and
those of the NAND2, AOI22 and OAI22 cells on the tie-high net. No spare
output is connected.

The place stage creates the clusters after scan stitching, each on one row
with a free site between its cells, and locks them. The lane holds a grid of
7 by 4 nodes over its rows, about 21 um apart, and two clusters at the mean
place of each channel's rounding cells, found from the cone of that
channel's 16 result register bits. ECO 1 mapped on the spare kinds takes
four NOR2 and two NAND2 a channel, and a cluster holds two of each, so one
cluster a channel left part of each channel's logic 13 to 20 um away on
weak gates. The top holds a grid of 21 by 2 nodes
along the spine and three clusters at the walker's credit check, where
ECO 2 lands. A node over a macro takes the nearest free run of sites at
least 2 um from any macro or lane. The places are written to ``spares.csv``
in the layout's build folder.

Sizing, buffering and removal never touch a combinational spare or a tie
cell. The spare flip-flops are only locked, because the clock tree builder
stops at a held flip-flop. A spare flip-flop has its clock, data, scan input
and scan enable tied low, so it is no sink of the clock tree and draws no
clock power. It holds no state and belongs to no scan chain, and the scan
checks leave out ``spare_*`` and print the spare count. A spare joins a
chain only when a change uses it.

A later change that needs a register joins a spare flip-flop to a leaf net
of the same clock that carries no gate, or whose gate's enable covers every
cycle in which the register must load, and to a scan chain of that clock.
The nearest leaf is often gated by an unrelated enable (a lane has 43 clock
gates, the top 66), so it is not taken by default. Both connections are
made by rewiring and are listed as exceptions of the change's frozen check
with their reason.

Each clock gate of a macro is locked before placement at the nearest free
site to its macro's clock pin. In a lane that is 2.7 to 2.9 um from the pin.
At the top it is 5 to 6 um for the reorder buffer and the descriptor FIFO's
low half, and 21 um for the FIFO's high half, whose clock pins face the
5 um channel between the two FIFO macros, which has no rows.

Metal-only ECOs
---------------

ECO 1 and ECO 2 are made again on the revision as changes in M1 to M4 and
their vias. No cell is added, removed, moved or resized. The new logic of
each changed cone is mapped onto the spare kinds alone, and each new gate
takes a free spare of its kind chosen to keep the added wire short. Old
gates left without loads stay in place with their outputs opened. A changed
net keeps its wires and gains only the branch to a spare's pin, and loses
only the stub to a pin that leaves it. Every other net's wiring is held
while these are routed, so V4 and every layer above stay as they were and
at most seven masks change (M1, V1, M2, V2, M3, V3 and M4).

The two approvals are independent and the lane is a hard block, so each
ECO's masks are listed per level. ECO 1's masks lie inside the lane, and
ECO 2's in the top's own wiring. The signed-off revisions are
``tfu_lane_lp_eco1`` (ECO 1 on the revision's lane) and
``ordesa_tfu_lp_eco2`` (ECO 2 on the revision's top with ECO 1 lanes). The
base top with ECO 1 lanes, and ECO 2 on base lanes, are not signed off.

Crosstalk screen
================

Sign-off times the layouts with grounded capacitance only, and the
revision's repair at global route no longer buffers nets against noise
(see the low-power revision's power and area). A screen of coupling noise
therefore stands beside sign-off for the top (``make top-crosstalk``, and
``make lp-top-crosstalk`` for the revision, with ``XT_LAYOUT`` naming the
DEF or database).

The final top is extracted with coupling capacitance kept, by pair of nets,
at the kit's single RC model and the slow corner (0.63 V, 100 C). Each net
is a single-pole victim held by its driver's holding resistance, taken as
the Liberty delay slope against load plus half its wire resistance to the
farthest load. Every aggressor couples in as a ramp of its driver's slew
from static timing on the same wires, and all of them switch the same way
at once. Ports are held by the constraints' driving cell, and drivers
whose Liberty delay does not depend on load (the register files, tie
cells) by the same cell. The peak is:

::

    Vp = VDD * sum_i (Cc_i / Ctot) * (tau / t_i) * (1 - exp(-t_i / tau))

with tau the holding resistance times Ctot and t_i the aggressor's full
ramp. A net is flagged when Vp exceeds 25% of VDD (157.5 mV). The smallest
unity-gain margin of the kit's receivers at that corner is 33% of VDD
(a NOR2 of SLVT with one input moving), and a quarter of it is kept for
supply drop and what the screen does not see.

The screen also gives each net a second figure with timing windows. An
aggressor whose driver's arrivals all come from the core clock, outside
its clock network, switches only between its earliest and its latest
arrival at the slow corner plus its full ramp, taken on the circle of one
clock period. Ports, clock nets, nets with arrivals of the register clock
or of several clocks, and nets without an arrival may switch at any time.
The victim is taken as sensitive at all times, and its figure is the
largest sum of the aggressors' terms whose windows meet at one instant.
A net is counted over the threshold with windows on the same bar.

The figures are estimates. They leave out propagation of a glitch through
gates, the receiver's own sensitive window, delay change from coupling, and
coupling to the lanes' own wires, which are abstracts at the top. A flagged net is sized
up, buffered at its driver or given double spacing, and the layout is
screened again. The revision's ECO stage applies such a list when
``CROSSTALK_CURES`` names it, and ``make lp-top-crosstalk-cures`` writes the
list from a screened final layout. The figures of the release and the
revision are those of run xt-s1.

Cures chosen net by net do not reduce the count, because the cured nets are
each other's aggressors and a larger driver is a faster aggressor. On the
revision's spare-cell layout (run xt-s2) two rounds left 2,284 nets over
the threshold against 2,322, for 248 um2 of cells, so the list is not
applied to the layout of record.

With timing windows (run xt-s3) the release's top has 1,318 nets over the
threshold and the revision's layout of record (lp-s3) 1,560, against
2,940 and 2,238 without them; of the nets into or over the lanes 168 in
the release and 260 in the revision stay over.
