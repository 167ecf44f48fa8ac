======================
ORDESA-TFU interface
======================

The block has five interfaces: sample requests and results towards the
shader core, four cache request and four cache return ports towards the
texture cache, a register port on its own clock, and scan. Everything in this
document can be seen at the top's ports, except the lane interface at the
end, which is the boundary of the hardened partition. Field positions are
the constants of the package ``tfu_pkg``.

The 1.2 GHz speed grade (``ordesa_tfu_1200``) has the same ports, the same
behaviour at them and the same latencies in cycles. Only the period of
``clk`` changes, to 0.833 ns, and with it the time inside the block at each
port (the timing budgets of the specification).

The low-power revision (``ordesa_tfu_lp``) changes no port. Its ports, their
behaviour, the reset lengths, the register map and the latencies in cycles
are the release's, so nothing in this document changes for it. Its clock
gates are inside the block and are transparent while ``scan_en`` is 1.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 0.943 ns (0.833 ns in the 1.2 GHz grade)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 10 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``sreq_valid``
     - in
     - 1
     - ``clk``
     - sample request valid
   * - ``sreq_ready``
     - out
     - 1
     - ``clk``
     - sample request ready
   * - ``sreq_data``
     - in
     - 128
     - ``clk``
     - sample request
   * - ``sres_valid``
     - out
     - 1
     - ``clk``
     - result valid
   * - ``sres_ready``
     - in
     - 1
     - ``clk``
     - result ready
   * - ``sres_data``
     - out
     - 64
     - ``clk``
     - result, RGBA16
   * - ``sres_tag``
     - out
     - 8
     - ``clk``
     - tag of the request
   * - ``creqN_valid`` (N = 0 to 3)
     - out
     - 1
     - ``clk``
     - cache request valid
   * - ``creqN_ready``
     - in
     - 1
     - ``clk``
     - cache request ready
   * - ``creqN_addr``
     - out
     - 31
     - ``clk``
     - pair address (16 bytes a pair)
   * - ``creqN_tag``
     - out
     - 9
     - ``clk``
     - cache tag
   * - ``cretN_valid``
     - in
     - 1
     - ``clk``
     - cache return valid
   * - ``cretN_ready``
     - out
     - 1
     - ``clk``
     - cache return ready
   * - ``cretN_data``
     - in
     - 128
     - ``clk``
     - texel pair or weight words
   * - ``cretN_tag``
     - in
     - 9
     - ``clk``
     - tag of the request
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - register access request
   * - ``cfg_we``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 16
     - ``cfg_clk``
     - byte address, bits [1:0] ignored
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - register access acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data, valid while ``cfg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - 0 in function, 1 in scan shift
   * - ``scan_in``
     - in
     - 22
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 22
     -
     - scan chain outputs, tied low in the RTL

``scan_en`` must be 0 in functional operation, and ``scan_in`` is then
ignored. ``scan_out`` is then not part of the function: it is low in the RTL
and follows the last flip-flop of each chain in the netlist. The scan chains and their clocks are listed in the specification.


Valid and ready
===============

The sample, result, cache request and cache return interfaces use valid and
ready. A transfer takes place at a rising ``clk`` edge at which both are
high.

* Once valid is high it stays high, with its data unchanged, until ready is
  high at an edge. The block keeps to this on ``sres`` and ``creqN``, and
  the shader core and the cache must keep to it on ``sreq`` and ``cretN``.
* The block's ready outputs come from registers and do not wait for valid.
  Ready may be high without valid.
* A request transferred at an edge enters the descriptor FIFO (128
  entries) at the next edge. After each edge, ``sreq_ready`` is high
  exactly when the FIFO then holds at most 126 requests, or 127 if
  ``sreq_ready`` was low at that edge.
* Each return port holds a return in an input register and up to five in a
  queue behind it (a head register and a four-entry buffer). After each
  edge, ``cretN_ready`` is high exactly when the queue then holds at most
  four returns, or when ``cretN_ready`` was low at that edge and the input
  register is then empty. Each count takes in the moves and pops of that
  edge.
* The data outputs ``sres_data``, ``sres_tag``, ``creqN_addr`` and
  ``creqN_tag`` change only when a new transfer is loaded into their output
  register, and they hold the last value while valid is low. This holds
  from the first transfer after power-up or after ``rst_n``. Before that, and
  while ``rst_n`` is asserted, their values are free.
* A reset is the only case in which valid falls without a transfer (see Reset
  at the ports).


Sample requests
===============

.. list-table:: ``sreq_data``
   :header-rows: 1
   :widths: 14 18 68

   * - bits
     - field
     - meaning
   * - [7:0]
     - ``tag``
     - returned with the result
   * - [9:8]
     - ``mode``
     - 0 polyphase, 1 box, 2 weight load, 3 reserved
   * - [13:10]
     - ``width_m1``
     - footprint width minus 1 (1 to 16 texels)
   * - [17:14]
     - ``height_m1``
     - footprint height minus 1 (1 to 16 texels)
   * - [23:18]
     - ``hphase``
     - horizontal weight phase, 0 to 63
   * - [29:24]
     - ``vphase``
     - vertical weight phase, 0 to 63
   * - [45:30]
     - ``x0``
     - signed, leftmost texel column
   * - [61:46]
     - ``y0``
     - signed, top texel row
   * - [63:62]
     - ``tex``
     - texture select, 0 to 3
   * - [71:64]
     - ``cov_left``
     - box edge coverage code of column 0
   * - [79:72]
     - ``cov_right``
     - box edge coverage code of column width - 1
   * - [87:80]
     - ``cov_top``
     - box edge coverage code of row 0
   * - [95:88]
     - ``cov_bottom``
     - box edge coverage code of row height - 1
   * - [127:96]
     - reserved
     - must be zero, ignored by the block

A polyphase request ignores the coverage codes, and a box request ignores the
phases. A weight load uses only ``tag`` and ``mode``, and a reserved-mode
request only ``tag``. A polyphase request reads the weight banks, whose
contents are undefined until the first weight load after power-up.


Results
=======

Results leave in the order in which their requests were accepted, one for
every accepted request, with the request's tag on ``sres_tag``.

.. list-table:: ``sres_data``
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - channel
     - format
   * - [15:0]
     - R
     - signed 16-bit
   * - [31:16]
     - G
     - signed 16-bit
   * - [47:32]
     - B
     - signed 16-bit
   * - [63:48]
     - A
     - signed 16-bit

.. list-table:: Result by request
   :header-rows: 1
   :widths: 35 35 30

   * - request
     - result
     - ``STATUS.ERROR``
   * - polyphase or box, weight sum above 0
     - filtered value (specification, Arithmetic)
     - unchanged
   * - polyphase or box, weight sum 0 or below
     - 0 on every channel
     - set
   * - weight load
     - 0 on every channel, after the load
     - unchanged
   * - reserved mode
     - 0 on every channel
     - set

``STATUS.ERROR`` is set no later than the cycle in which the failing
request's result is first offered on ``sres``.

Rounding by revision
--------------------

Each channel is rounded from its normalized value ``N`` (specification,
Normalization), the channel sum times the reciprocal of the weight sum with
16 fraction bits, to the nearest integer and saturated to the signed 16-bit
range. The two revisions differ only where ``N`` is exactly halfway between
two integers. The base revision rounds such a tie away from zero, and the
ECO 1 revision rounds it to the even integer. Saturation follows the
rounding in both, so a tie just outside the range saturates in either
revision. The bit-level rule of each revision is in the specification
(Arithmetic, and Late changes for ECO 1).

``N`` equals the exact weighted average only where the weight sum is a
power of two. For any other weight sum the reciprocal lies just below the
true one, so an average exactly halfway between two integers gives an
``N`` just inside the tie, and it rounds toward zero in both revisions. For
example a 2 x 1 box of weight sum 18,688 over channel values 1 and 2 gives
1, and over -1 and -2 gives -1. Where the weight sum is not a power of two, ``N``
can also be an exact tie while the average is not, and the revisions then
differ by one (weight sum 315 over an average of 26,630.5016 gives 26,631
in the base revision and 26,630 with ECO 1, run ties-p1).

.. list-table:: Ties of ``N`` at the result port
   :header-rows: 1
   :widths: 40 30 30

   * - normalized value ``N``
     - base revision
     - ECO 1 revision
   * - 0.5
     - 1
     - 0
   * - 1.5
     - 2
     - 2
   * - 2.5
     - 3
     - 2
   * - -0.5
     - -1
     - 0
   * - -1.5
     - -2
     - -2
   * - -2.5
     - -3
     - -2
   * - 32766.5
     - 32767
     - 32766
   * - 32767.5
     - 32767
     - 32767
   * - -32766.5
     - -32767
     - -32766
   * - -32767.5
     - -32768
     - -32768
   * - -32768.5
     - -32768
     - -32768

A value one Q.16 step above or below a tie is not a tie, and both revisions
round it to the nearer integer.


Cache requests
==============

Addresses
---------

A cache address names one 16-byte pair of texels, two adjacent texels of one
row. Texel 0 of a pair is the even column and texel 1 the odd one. All
address arithmetic is modulo 2^31. For a request with texture select ``tex``
the footprint starts at

.. code-block:: text

   start = TEX_BASE[tex] + y0 * TEX_PITCH[tex] + (x0 >>> 1)

with ``y0`` signed, the pitch unsigned (pairs a row) and an arithmetic shift,
so a negative odd x0 fetches the pair that holds it. Row r of the footprint
starts at ``start + r * TEX_PITCH[tex]``, and each row spans

.. code-block:: text

   npairs = ((x0 + width - 1) >>> 1) - (x0 >>> 1) + 1          1 to 9

pairs. Pair k of a row covers texel columns ``2 * ((x0 >>> 1) + k)`` and the
one after it, and lies at the row's start plus k.

Walk order and tags
-------------------

The pairs of a footprint are walked row by row from the top and from left to
right in a row. A step holds up to four consecutive pairs of one row, taken in
order from those not yet issued, so a row of nine pairs is normally issued as
steps of four, four and one. A step that the lane's credits trim is shorter,
and the rest of the row follows in the next step.

Each lane has a slot counter that is 0 after reset and advances by one for
every texel pair of every sample sent to that lane. Pair k of a sample,
counted in walk order over the whole footprint, goes to FIFO slot
(counter + k) mod 64 of its lane.

A pair is requested on port ``address[1:0]``, so consecutive pairs use
different ports and a step never uses a port twice.

.. list-table:: ``creqN_tag``
   :header-rows: 1
   :widths: 20 15 15 50

   * - request
     - [8]
     - [7:6]
     - [5:0]
   * - texel pair
     - 0
     - lane
     - FIFO slot
   * - weight pair
     - 1
     - bank address [7:6]
     - bank address [5:0]

No two outstanding cache requests carry the same tag. A texel slot is used
again only after its pair has been consumed, and each weight tag occurs once
per load. On one port the pairs of one lane appear in walk order. The order
between ports, between lanes and between the pairs of a weight load is free.

Weight loads
------------

A weight load requests pair i (0 to 255) from ``WEIGHT_BASE + i`` with tag
``{1, i}``, each exactly once. Weight steps take no FIFO credits.

Credit rule of the ECO 2 revision
---------------------------------

The base revision starts a step for a lane while the lane holds at least one
free FIFO credit, and trims the step to the free credits. In the revision
with ECO 2, the walker starts a step for a lane only while that lane holds
four or more free credits. Everything else in this section holds for both
revisions.

- A step holds at most four pairs, so it is never trimmed. A row of nine pairs
  is always issued as steps of four, four and one.
- Counted as the lane's texel pairs requested minus its ``crd_return``
  pulses, a lane never has more than 60 pairs in use when one of its steps
  starts. A lane whose returns have stopped, and which has pairs left to
  issue, ends with 61 to 64 pairs in use.
- The walker goes on with the other lanes and with weight loads while one lane
  waits for credits.

The lane reads its FIFO in slot order and returns a credit for each pair it
reads, whatever the walker does. A lane that stops with up to 64 pairs in
use therefore drains once its returns arrive, and the walker resumes it when
four credits are free, so the rule adds no deadlock. With every
``creqN_ready`` high, the lane's next step is on the cache request ports at
most 12 ``clk`` cycles after the ``crd_return`` pulse (Lane interface) that
frees its fourth credit: two cycles to count the credit, up to six more of
the lane's step interval of eight cycles, up to three while the other lanes
take their turns, and one in the request's output register (3 to 10
measured, run ports-p1).


Cache returns
=============

Return port N carries the return of every request made on request port N,
exactly once, with that request's tag, in any order. The cache must return
only what was requested.

.. list-table:: ``cretN_data`` for a texel pair
   :header-rows: 1
   :widths: 20 80

   * - bits
     - content
   * - [63:0]
     - texel 0 (even column)
   * - [127:64]
     - texel 1 (odd column)

Each texel is RGBA16 with R in [15:0], G in [31:16], B in [47:32] and A in
[63:48], each a signed 16-bit value.

Weight table
------------

The weight table is 256 pairs of 128 bits in cache memory. Pair i carries
bank address i of both weight banks, the vertical word in [127:64] and the
horizontal word in [63:0]. Each bank holds 64 phases of 16 taps, four taps a
word:

.. code-block:: text

   word address = phase * 4 + tap / 4
   tap t        = word[16 * (t % 4) + 15 : 16 * (t % 4)]      signed Q1.14

The horizontal tap of a texel is its column in the footprint (0 to
width - 1) and its vertical tap is its row (0 to height - 1).


Register port
=============

Handshake
---------

The register port is a four-phase handshake on ``cfg_clk``.

#. The host drives ``cfg_addr``, ``cfg_we`` and ``cfg_wdata`` and raises
   ``cfg_req``. It holds all four until step 3.
#. The block raises ``cfg_ack``. On a read ``cfg_rdata`` is valid from that
   cycle until ``cfg_ack`` falls.
#. The host drops ``cfg_req``.
#. The block drops ``cfg_ack``. The host raises ``cfg_req`` again only after
   it has seen ``cfg_ack`` low.

The access crosses to ``clk`` and back. With both clocks at their rated
periods and neither reset asserted, ``cfg_ack`` is high after the fourth
rising ``cfg_clk`` edge that follows the edge at which ``cfg_req`` is first
high, and after the fifth for the first access after a reset (run ports-p1).
The answer waits longer only while ``clk`` is stopped or the ``clk`` domain
is in reset. ``cfg_rdata`` changes only in the ``cfg_clk`` cycle in which
``cfg_ack`` rises, and after a write its value is free. While ``cfg_rst_n``
is asserted its value is free.

Address decoding uses ``cfg_addr[15:2]``. Unused bits read 0, unmapped
addresses read 0, and writes to them or to read-only fields are ignored.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 16 16 38

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x0546_0100
     - identification
   * - 0x004
     - ``STATUS``
     - [0] W1C, [1] RO
     - 0x0000_0002
     - [0] ``ERROR``, [1] ``IDLE``
   * - 0x008
     - ``WEIGHT_BASE``
     - RW [30:0]
     - 0
     - pair address of the weight table
   * - 0x010 + 8n
     - ``TEX_BASEn``, n = 0 to 3
     - RW [30:0]
     - 0
     - pair address of texel (0, 0) of texture n
   * - 0x014 + 8n
     - ``TEX_PITCHn``, n = 0 to 3
     - RW [15:0]
     - 0
     - pairs a row of texture n
   * - 0x030
     - ``RESULT_COUNT``
     - RO [31:0]
     - 0
     - results transferred, wraps at 2^32

* ``ERROR`` is sticky. It is set by a reserved-mode request or a weight sum
  of zero or below, and cleared by writing 1 to bit 0. When a set and a
  clearing write fall in the same ``clk`` cycle, the set wins.
* ``IDLE`` is 1 when every accepted request has had its result transferred on
  ``sres``. A read that starts after that returns 1, unless a request has
  been accepted since.
* ``RESULT_COUNT`` counts transfers on ``sres``, results of weight loads and
  errors included.
* A read returns the register's value in the ``clk`` cycle in which the
  access is performed.


Reset at the ports
==================

``rst_n``
---------

* A transfer on any ``clk`` interface can still complete at the first two
  rising ``clk`` edges after ``rst_n`` falls. The block drops what it takes in
  at those edges, and what it gives out counts as given.
* From the third edge until the ports reopen, ``sreq_ready``, every
  ``cretN_ready``, every ``creqN_valid`` and ``sres_valid`` are low, so no
  transfer completes.
* The ports reopen within 8 ``clk`` cycles after ``rst_n`` rises.
  ``sreq_ready`` and every ``cretN_ready`` are then high, because the queues
  behind them are empty.
* Edges are counted from the first edge after the change of ``rst_n``. When
  the change falls inside the synchronizer's setup window of that edge, the
  silicon may take one edge more in either direction, which simulation does
  not show.
* Every request accepted before the reset is lost and gets no result. The
  shader core must drop its count of outstanding requests, and the cache,
  reset with ``rst_n``, returns nothing that was requested before.
* A register access waits while the ``clk`` domain is in reset (see Resets in
  the specification).

The minimum length of each reset is given in the specification.

``cfg_rst_n``
-------------

* ``cfg_ack`` can still rise at the first two rising ``cfg_clk`` edges after
  ``cfg_rst_n`` falls. From the third edge until the reset ends it is low,
  with edges counted as for ``rst_n``.
* The host must hold ``cfg_req`` low while ``cfg_rst_n`` is asserted. It may
  start an access in the first ``cfg_clk`` cycle after ``cfg_rst_n`` rises.
* The sample, result and cache interfaces are not affected.

The outcomes of a register access that a reset interrupts are listed under
Resets in the specification.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two or more returns on one port
     - Any order is accepted. Each pair goes to the slot or bank address in
       its tag, and the results do not depend on the order.
   * - returns for one lane on several ports in one cycle
     - The crossbar delivers them to the lane oldest slot first. The results
       do not depend on the order.
   * - requests on different ports, or for different lanes
     - The order between them is free.
   * - two cache requests for the same address
     - Each is a separate request with its own tag and is returned once. This
       happens with overlapping footprints and with a pitch of 0.
   * - back-to-back sample requests with the same tag
     - Tags are not interpreted. Each request gets its own result, in request
       order, carrying that tag.
   * - results of different lanes at the reorder buffer
     - Lanes finish out of order, and one lane result is written a cycle.
       Results still leave ``sres`` in request order.
   * - ``sres_ready`` held low
     - Results wait in the reorder buffer, the lanes and walker stall on
       their credits, and ``sreq_ready`` falls as the descriptor FIFO fills
       (see Valid and ready). Nothing is lost or repeated.
   * - register writes to ``TEX_BASEn``, ``TEX_PITCHn`` or ``WEIGHT_BASE``
       while requests are queued
     - Software changes them only while ``IDLE`` is 1. Otherwise which
       queued requests see the new value is free. Every request still gets
       one result, in order.
   * - a weight load behind samples
     - The load starts when every walker context is idle and every lane has
       returned all its descriptor credits. The samples ahead of it have
       read their weights by then and use the old weights, and its zero
       result follows theirs in request order.
   * - texel returns of earlier samples during a weight load
     - Weight returns go first. A texel return waits at its queue head while
       a weight return is at any queue head, and is delivered after. The
       results do not depend on the order.
   * - samples behind a weight load
     - They are dispatched after all 256 words are written in every lane and
       use the new weights.
   * - a reserved-mode request among samples
     - Nothing is fetched. Its zero result keeps its place in request order.
   * - a clearing write to ``STATUS`` and a new error in the same cycle
     - ``ERROR`` stays set.
   * - reads of ``STATUS`` or ``RESULT_COUNT`` while results flow
     - The value in the ``clk`` cycle in which the read is performed.
   * - a register access racing ``rst_n`` or ``cfg_rst_n``
     - The outcomes listed under Resets in the specification.
   * - a register access while ``rst_n`` is asserted
     - It waits until the ``clk`` domain has left reset, or it is answered
       without being performed.


Lane interface
==============

The lane is the hardened partition ``tfu_lane``. Every lane input is captured
in a register next to its pin, and every output is driven from a register,
except ``clk``, ``scan_en`` and the scan chains. The registers of the valid
and credit inputs are reset. Those of ``ret_weight``, ``ret_tag``,
``ret_data`` and ``dsc_data`` load every cycle, so their contents matter only
beside a valid. The interfaces are pulses and credits, with no ready signal,
because a register on each side of the boundary would make a ready loop two
cycles long.

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 62

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous active-low reset from a register in the top. The lane
       registers it at the pin and leaves reset one cycle after it rises.
   * - ``ret_valid``
     - in
     - 1
     - one pair this cycle
   * - ``ret_weight``
     - in
     - 1
     - 1 for a weight broadcast, 0 for a texel pair
   * - ``ret_tag``
     - in
     - 8
     - texel: ``{2'b0, slot}``, weight: bank address
   * - ``ret_data``
     - in
     - 128
     - the return data as received
   * - ``dsc_valid``
     - in
     - 1
     - one descriptor this cycle
   * - ``dsc_data``
     - in
     - 61
     - descriptor (``TFU_DSC_W``)
   * - ``dsc_credit``
     - out
     - 1
     - pulse when the lane has issued a sample's last pair on its weight
       side
   * - ``res_valid``
     - out
     - 1
     - one result this cycle
   * - ``res_slot``
     - out
     - 6
     - reorder slot of the result
   * - ``res_data``
     - out
     - 64
     - result, as ``sres_data``
   * - ``res_error``
     - out
     - 1
     - the weight sum was zero or below
   * - ``res_credit``
     - in
     - 1
     - pulse for each result the top took from its 2-entry queue
   * - ``crd_return``
     - out
     - 1
     - pulse for each freed FIFO slot
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs, tied low in the RTL

.. list-table:: ``dsc_data``
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - [1:0]
     - ``mode``
     - 0 polyphase, 1 box (no other mode reaches a lane)
   * - [5:2]
     - ``width_m1``
     - as in the request
   * - [9:6]
     - ``height_m1``
     - as in the request
   * - [15:10]
     - ``hphase``
     - as in the request
   * - [21:16]
     - ``vphase``
     - as in the request
   * - [22]
     - ``x0[0]``
     - 1 when x0 is odd
   * - [30:23]
     - ``cov_left``
     - as in the request
   * - [38:31]
     - ``cov_right``
     - as in the request
   * - [46:39]
     - ``cov_top``
     - as in the request
   * - [54:47]
     - ``cov_bottom``
     - as in the request
   * - [60:55]
     - reorder slot
     - returned on ``res_slot``

.. list-table:: Credits after reset
   :header-rows: 1
   :widths: 25 15 60

   * - credit
     - count
     - rule
   * - FIFO
     - 64
     - The walker issues a texel pair only against a free credit. Each
       ``crd_return`` pulse frees one.
   * - descriptor
     - 4
     - The top sends a descriptor only against a free credit. Each
       ``dsc_credit`` pulse frees one. The lane returns it when it has read
       its weight banks for the last time for that sample, which can be long
       before the sample's result.
   * - result
     - 2
     - The lane takes a credit when a sample starts normalization, so a
       finished result is sent at once. Each ``res_credit`` pulse frees one.

The lane processes its samples in descriptor order and sends one result for
each. A ``crd_return`` pulse follows every FIFO read, one for each texel
pair. The lane's slot counter matches the walker's counter for that lane, so it
reads pair k of a sample from slot (counter + k) mod 64.
