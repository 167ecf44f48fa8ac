============================
ORDESA-TFU integration notes
============================

ORDESA-TFU sits between one shader core and its texture cache, with a
register port on the chip's control clock. These notes list what the chip
must provide and what it receives. The ports and their behaviour are given in
the interface specification, and the sizes and budgets in the specification.

Clocks and resets
=================

The chip provides two clocks and two resets.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - input
     - function / shift
     - what the chip must do
   * - ``clk``
     - 0.943 ns / 10 ns
     - run during ``rst_n``
   * - ``cfg_clk``
     - 10 ns / 10 ns
     - asynchronous to ``clk``, run during ``cfg_rst_n``
   * - ``rst_n``
     - asynchronous
     - assert for at least 16 ``clk`` cycles, together with the texture
       cache's reset
   * - ``cfg_rst_n``
     - asynchronous
     - assert for at least 8 ``cfg_clk`` cycles, together with the register
       host's reset

Both resets are synchronized inside the block, on assertion and release, so
they need no timing relation to either clock.

* The texture cache must be reset with ``rst_n``. No return may be
  outstanding after a reset, because the block has forgotten every request
  it made.
* The shader core must drop its count of outstanding requests when it sees
  ``rst_n``. Requests in flight get no result.
* The register host must hold ``cfg_req`` low while ``cfg_rst_n`` is asserted.
  An access that the reset interrupted may already have taken effect, so a
  host that clears ``STATUS.ERROR`` should read ``STATUS`` first.
* The shader core and the cache need not be reset with ``cfg_rst_n``, and the
  register host need not be reset with ``rst_n``.

Texture cache
=============

* Request port N carries only pair addresses with ``address[1:0] = N``, and
  return port N must return every request of request port N exactly once,
  with its tag, in any order.
* Full throughput (one aligned 8 x 8 sample per 16 cycles with the four
  multiplier columns built) holds for cache latencies from 0 to 40 cycles,
  as defined in the specification. Longer latencies work, at a lower rate.
* The block never has two requests with the same tag outstanding.
* The block drives and samples every cache port from a register in its spine.
  The share of the period that the cache may use on each interface is the
  outside budget in the specification's port table, counted from the
  block's mean clock arrival.

Shader core and register host
=============================

* The sample, result and register ports have the outside budgets of the
  specification's port table, in both directions.
* Every port is characterized with a ``BUFx4_ASAP7_75t_R`` driver and a
  10 fF load.
* ``scan_en`` must be 0 in functional operation.

Placement and pins
==================

The block is a hard macro of about 336 x 206 um with the four-column lane
outline (planned). The current floorplan, still on the eight-column lane
outline, is 354.24 x 214.92 um. Its lanes route on
M1 to M6 and the top's signals on M1 to M7. The block's supply grid takes M8
and M9 over its whole area.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - edge
     - layers
     - pins
   * - west
     - M4, M6
     - sample request, result, ``clk``, ``rst_n``, at the spine, facing the
       shader core
   * - north
     - M7
     - cache request and return ports 0 to 3, from west to east, over the
       inner halves of the north lanes, under the texture cache
   * - south
     - M7
     - register port, ``cfg_clk``, ``cfg_rst_n``, ``scan_en``, ``scan_in``,
       ``scan_out``

Power and bumps
===============

The block is fed from flip-chip bumps over it. Its IR budget assumes the
bump array of the specification: VDD and VSS in shared columns 50 um apart,
alternating every 25 um along a column, with 16 um pads. The chip's array
must be aligned to the block so that a bump of each rail stands:

* over each seam between the two lanes of a row, which is the middle of the
  gap of about 4 um between them (about 168 um from the block's west edge,
  planned),
* over the top's register files in the west part of the spine: the column
  about 16 um from the west edge over the descriptor FIFO and the one about
  66 um from it over the reorder buffer, with the rows 12.5 um either side
  of the spine's centre line.

These are the places of highest SRAM power density. The whole static drop
of 2% a rail is spent inside the block, from the bumps to its cells, so an
array that is not aligned this way needs a new analysis.

Scan
====

* 22 chains: ``scan_in[4k+3:4k]`` to ``scan_out[4k+3:4k]`` for lane k,
  ``[20:16]`` for the top's ``clk`` domain and ``[21]`` for ``cfg_clk``.
* Shift runs at 10 ns on both clocks with ``scan_en`` at 1. The scan ports
  have 40% of the shift period each way.
* Chains hold at most 1,600 flip-flops and never mix clocks. The scan
  flip-flops have only an inverting output, so a chain inverts its data at
  every stage, and the pattern generator must take each chain's parity into
  account.
* Clock gates are transparent while ``scan_en`` is 1.

Hand-off views
==============

The Makefile builds every view from a clean checkout, for the base revision
and for the revision with both late changes.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - content
   * - GDS
     - the routed top with the lanes merged, and each lane alone
   * - LEF
     - abstracts of the top and of the lane
   * - Liberty
     - timing models of the top and of the lane at the slow, typical and
       fast corners
   * - netlist
     - the final Verilog netlists of the top and of the lane
   * - SPEF
     - parasitics of each level at each corner
   * - SDC
     - the constraints of the ``func`` and ``shift`` modes at each level

The changed revision is the lane with the rounding change under the top with
the credit change. The base revision keeps ties away from zero and the
one-credit rule until the customer and the texture cache approve the
changes. Run records of congestion and slack are kept with the runs.
