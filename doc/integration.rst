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
     - run during ``rst_n``, and may stop while ``STATUS.IDLE`` is 1 and
       no register access is in progress (from ``cfg_req`` rising until
       ``cfg_ack`` has fallen)
   * - ``cfg_clk``
     - 10 ns / 10 ns
     - asynchronous to ``clk``, run during ``cfg_rst_n``, and may stop
       between register accesses, also while samples flow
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

The block is a hard macro of 332.64 x 205.20 um, four lane outlines of
164.16 x 82.08 um around the spine. Its lanes route on M1 to M6 and the
top's signals on M1 to M7. The block's supply grid takes M8 and M9 over its
whole area.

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

``make handoff`` (and ``make signoff``, which runs it) copies the views of the
four databases into folders of their own under ``build/handoff``,
``make grade-handoff-base`` those of the 1.2 GHz speed grade's two levels,
and ``make lp-handoff-base`` those of the low-power revision's two levels.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - folder
     - revision
   * - ``tfu_lane``
     - the frozen lane: ties round away from zero
   * - ``ordesa_tfu``
     - the frozen top with four frozen lanes: the walker issues to a lane
       with one free credit
   * - ``tfu_lane_eco1``
     - the lane after ECO 1: ties round to even
   * - ``ordesa_tfu_eco2``
     - the top after ECO 2 with four ECO 1 lanes: the walker issues to a
       lane only with four free credits
   * - ``tfu_lane_1200``
     - the lane of the 1.2 GHz speed grade: the frozen lane's RTL, built
       and timed at 0.833 ns
   * - ``ordesa_tfu_1200``
     - the top of the 1.2 GHz speed grade, which holds four lanes of the
       grade (``tfu_lane_1200``), never the 1.06 GHz lanes
   * - ``tfu_lane_lp``
     - the lane of the low-power revision at 1.06 GHz: the frozen lane's
       function with clock gates on its macros and held registers
   * - ``ordesa_tfu_lp``
     - the top of the low-power revision, which holds four lanes of the
       revision (``tfu_lane_lp``), never the released lanes
   * - ``tfu_lane_lp_eco1``
     - the revision's lane after ECO 1 made in metal alone: ties round to
       even
   * - ``ordesa_tfu_lp_eco2``
     - the revision's top after ECO 2 made in metal alone, with four
       ``tfu_lane_lp_eco1`` lanes: the walker issues to a lane only with four
       free credits

Each folder holds these views.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - content
   * - ``NAME.gds``
     - the routed layout; the top's has the lanes merged, and the register
       files stay empty cells
   * - ``NAME.v``
     - the final netlist, without filler cells
   * - ``NAME_CORNER.spef``
     - extracted parasitics at the slow, typical and fast corners
   * - ``NAME_CORNER.lib``
     - timing model at each corner, written one corner a session from the
       routed database
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - the sign-off constraints of the function and scan shift modes; a
       grade's function mode is ``NAME_1200_func.sdc``, and the low-power
       revision takes the release's constraints
   * - ``NAME.lef``
     - the block's abstract: the lanes' is the one that the top was placed
       and routed with, and the top's is written from the routed top by
       the same steps
   * - ``NAME_spares.csv``
     - in the revision's folders, the spare cells with master, place,
       orientation and cluster; the metal-only ECO revisions' folders also
       list in ``NAME_spares_used.txt`` the spares that their change wired in
   * - ``MANIFEST.sha256``
     - the SHA-256 checksum of every other file in the folder, with the
       layout run, the commit and the routed database it was made from

Each abstract keeps the block's real shapes within 1 um of its edges and
closes every layer inside. Every signal pin lies on an edge and includes
the block's own metal that overlaps it, and the metal layers above and
below each signal pin are closed over the pin and 0.05 um either side of it. The chip's router
must therefore reach each pin on the pin's own layer from outside the block,
because the abstract has no cut layers and the block's via under the pin is
not visible. The top's pins are on M4 and M6 at the west edge and on M7 at
the north and south edges, so the top's abstract closes M3, M5 and M7 beside
the west pins and M6 and M8 beside the others.

The top's abstract carries VDD and VSS where its grid reaches an edge (M1,
M2, M6 and M8) and on the M9 straps, where the bumps land. Every M9 strap
of the routed top is a pin shape of its net: 66 straps a rail, 1.4 um wide,
VSS and VDD alternating every 2.5 um from 2.57 um off the west edge. The M9
obstruction is cut back 1.0 um from each strap, which is M9's spacing for
wide metal on a long run, so a via dropped on a strap never stands nearer
to the obstruction than the strap itself may. The 1.1 um gaps between the
straps are therefore open, but no wire fits in them, and M9 stays closed
only beyond the ends of the straps. The lanes' abstract does not take this
step, because the top was routed with it.

``make handoff`` reads each abstract back in a new session with the
technology LEF and the folder's slow Liberty. Every port of the Liberty cell
must be a signal pin of the macro and every signal pin a port, with the
same direction. Every signal pin must have a shape on the outline, VDD and
VSS must be pins, and the macro's size must equal the die of the routed
database's DEF. In a top folder every M9 strap in the special wiring of that
DEF must also be a pin shape of its net, every M9 supply pin shape must lie
on a strap of its net, and no M9 obstruction may overlap one. A difference
stops the hand-off before the manifest is written, so a folder without a
manifest is incomplete. The check was seen to fail on a copy of the top's
abstract without the pin ``sreq_data[0]``, on one with the size 332.64 x
205.0 um and on one with ``cfg_ack`` as an input.
``make handoff-abstract-faults`` runs it on copies of the release top's
abstract with one strap pin removed, with one moved to the other rail and
with one under the obstruction, and on the abstract without its M9 pins. It
passes only when each copy fails on exactly the strap verdicts it should.

The manifest is checked with ``sha256sum -c MANIFEST.sha256`` in the folder.
Its header names the layout run (lane-r5, top-r4, eco1-r1 and eco2-r1 for
release 1.0, grade-g2 and grade-g3 for the speed grade, lp-r5 for the
low-power revision), the commit that
wrote the folder, whether that work tree was clean, and the SHA-256
checksum of the routed database.

Both lane folders hold the same abstract. ECO 1 changes only cells and
wires well inside the lane, and ``make eco-abstract`` writes the abstract of
the ECO 1 database by the same steps and checks that it equals the frozen
one. The two top folders hold identical abstracts for the same reason. The
ports, pins and clock tree of every level are the same in both revisions,
so the revisions differ only inside. The rounding rule of ECO 1 and the
credit rule of ECO 2 are given in the interface specification.

A grade's cells keep the release's names (``tfu_lane`` and ``ordesa_tfu``),
its outlines and its pins, so the two grades are placed alike, and a chip
uses one grade's folders throughout. The grade's lane abstract and views
differ from the release's inside the outline and in their timing arcs.

The low-power revision keeps the release's cell names, outlines, pins and
ports too, and its top holds the revision's lanes. A chip takes either the
release's folders or the revision's throughout, never a revision's top with
the release's lanes or the other way round, since each top's clock tree is
balanced against its own lanes' timing views.

Both ECOs are scripts on the frozen routed databases. Each finds the gates
of the old decision by function in the database's netlist, adds new gates in
the sites of filler cells, removes the gates left without loads and routes
the changed nets again. No flip-flop is added, and no other cell moves.
Run records of congestion and slack are kept in ``runs/``.

Spare cells and metal-only changes
==================================

The revision's layouts carry spare cells for changes after the base layers
are made (specification, section Spare cells). Every spare matches
``spare_*``, its cluster is ``spare_cNN``, and its inputs sit on the
cluster's tie nets ``spare_cNN_lo`` and ``spare_cNN_hi``. A lane holds 36
clusters and the top 45. Each cluster holds two ``INVx2``, two ``BUFx4``, two
``NAND2xp5``, two ``NOR2xp33``, one ``AOI22xp5``, ``OAI22xp5``, ``XOR2xp5``
and ``AO21x1`` and a tie-low and a tie-high cell, and clusters 0, 4, 8 and
so on also an ``SDFHx1``. The lane's clusters include two beside each
channel's rounding logic and the top's three beside the walker's credit
check. The places file of the hand-off folder gives each
spare's master, place and cluster. A later change takes spares that no
earlier change used (``NAME_spares_used.txt``).

A change that needs a register joins a spare flip-flop to a clock leaf of
the same clock that carries no gate, or whose gate's enable covers every
cycle in which the register must load, and to a scan chain of that clock.
Both connections are made by rewiring and listed with their reason in the
frozen check of that change.

ECO 1 and ECO 2 were made again on the revision in M1 to M4 and their vias
alone. The two approvals are independent and the lane is a hard block, so
each change's masks are listed per level: ECO 1's inside the lane, and
ECO 2's in the top's own wiring. Both change six masks:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - change
     - level
     - masks that differ from the revision's
   * - ECO 1 (``tfu_lane_lp_eco1``)
     - lane
     - M2, V1, V2, M3, V3, M4
   * - ECO 2 (``ordesa_tfu_lp_eco2``)
     - top, own wiring
     - M2, V1, V2, M3, V3, M4

M1 and every layer from V4 up are the revision's, and so are all base
layers. The lists come from a layer-by-layer comparison of the two GDS
files (``make lp-eco1-masks lp-eco2-masks``). The signed-off databases are
ECO 1's lane (``tfu_lane_lp_eco1``) and ECO 2's top with ECO 1's lanes
(``ordesa_tfu_lp_eco2``). The combinations of one approval alone, the
revision's top with ECO 1 lanes and ECO 2 on the revision's lanes, are not
signed off.
