==============================
ORDESA-TFU design review
==============================

The plan was reviewed before any design work, from the requirements and the
plan alone. Each finding is a concrete case worked through the plan's own
structure that fails, and each was fixed in the plan before the RTL was
written. A second reading of the plan later found four more cases, listed in
the second table with the fixes we adopted. Every later change of the
architecture was reviewed the same way, from the case that drove it, and is
listed in the third table. The testbench runs are named by their plusargs,
and the flow and sign-off checks by their names.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With a registered ``creqN_ready`` the output register loads a cycle
       late, so request A is either sent twice (a duplicate return marks a
       reused slot valid) or valid drops every other cycle. ``sres`` has the
       same fault, and the lane's descriptor and result interfaces see a
       ready two cycles late.
     - serious
     - ``creqN_ready`` and ``sres_ready`` select hold or advance on the
       output register through one mux. The lane's descriptor and result
       interfaces use credits, with a 2-entry result queue per lane in the
       top.
     - ``+test=random +seed=1`` and ``+seed=2`` (random back-pressure on
       every port, duplicate and lost transfers checked every cycle),
       ``+test=workload`` at full rate
   * - R2
     - ``rst_n`` alone after the core has loaded read data and raised the
       acknowledge clears the data while the ``cfg_clk`` side samples it.
       Both resets released apart during a write make the core write the
       reset values of address and data.
     - serious
     - The address, write data and read data holding registers have no
       reset. An access caught by a reset is done once or not at all, with
       the outcomes listed in the specification. The ``cfg_clk`` side starts
       only with its synchronized acknowledge low.
     - ``+test=reset_core``, ``+test=reset_cfg``, ``+test=reset_both``
       (each reset in every cycle of a register read and write, outcomes
       checked against the list)
   * - R3
     - ``rst_n`` falls 0.2 ns before an edge with ``sreq_valid`` and
       ``sreq_ready`` high. The scan flip-flops reset only synchronously, so
       ``sreq_ready`` is still high, the shader core counts the request as
       taken and the block drops it. The other handshake outputs behave the
       same.
     - serious
     - Every handshake output is its register ANDed with a ``port_open``
       register of its domain, with no other logic. The plan's
       asynchronous-assert synchronizer was later replaced (second review,
       case 2).
     - ``+test=reset_core`` and ``+test=reset_both`` (resets at random
       phases in mid-traffic, no transfer from the third edge until the
       ports reopen, an access in the first cycle after each reset)
   * - R4
     - Weight steps passed the credit check, but weight words never occupy
       a FIFO slot, so their credits never return. A load stops after 64
       pairs, or finishes with every lane at zero credits and the next
       sample hangs.
     - serious
     - Weight-load steps take no credits. The load's zero result is written
       after all 256 words are written in every lane.
     - ``+test=weights`` (a load and a full stream, twice)
   * - R5
     - A lone aligned 8 x 8 sample into an idle block was issued in 8
       cycles into a lane that takes one pair a cycle. The shared queues
       backed up, and with the reciprocal after the last accumulate the
       result came about 43 cycles after the last pair.
     - serious
     - The walker paces each lane to one step every 32 / ``LANE_COLUMNS``
       cycles, the crossbar grants each lane's oldest slot first, and the
       lane's weight side runs ahead. From a cache latency of 4 it finishes
       the reciprocal before the last pair. Below that the sums wait for
       the reciprocal up to 4 cycles. The planned latency was 20 cycles, and
       the design as built takes at most 26 at four columns (22 from a
       cache latency of 4).
     - ``+test=latency`` (1 x 1 to 16 x 16, aligned and odd x0, cache
       latency 25, ``FIGURE latency_cycles`` at most 26), run lat-p1 (every
       footprint at cache latencies 0 to 40, 26 at 0)
   * - R6
     - With a one-deep descriptor queue a lane could start its next sample
       only when it started the current one. At a cache latency of 32 each
       lane ran dry every sample, about 10.5 cycles a sample.
     - serious
     - Each lane's descriptor queue holds four samples. The specification
       states 8 cycles a sample for cache latencies up to 40.
     - ``+test=throughput +latency=10``, ``+test=workload`` (latency 25),
       ``+test=throughput +latency=40``
   * - R7
     - For rows that start on port 1, slot 4k+3 read from the macro and slot
       4k+4 taken by the bypass reach the columns in the same cycle, and the
       weights, read at a fixed lead, match neither.
     - serious
     - The bypass feeds the macros' output register, so every pair takes the
       same cycles from selection. The weight side is decoupled by its queue.
     - ``+test=throughput`` runs and ``+test=random`` runs (footprints on
       every bank, pitches that are not multiples of four), checked against
       the model
   * - R8
     - In the staggered steady state port 3 holds four pairs at the start of
       every cycle. With a registered ready, four entries force ready low,
       the cache backs up on port 3 and four-pair steps stop issuing every
       cycle.
     - serious
     - A return port holds six returns, with a registered ready (built as
       a holding input register ahead of a five-entry queue, change C5).
     - ``+test=throughput`` runs with a cache model that keeps to
       ``cretN_ready``
   * - R9
     - At the seam where two lanes' macro ends meet, the two rows put 24 mW
       of SRAM into a column of 50 x 170 um, about 2.8 W/mm2. Scaled from
       1.3% at 1.6 W/mm2 on this bump model, the top alone reads 2.0 to 2.3%
       there against its 1.5%.
     - serious
     - A bump of each rail is aligned over each seam and over the top's
       macro group. Strap widths and pitches are set from a static IR
       analysis of the placed design with the SRAM power figures, before the
       first routing.
     - the placement IR analysis recorded in runs/ at both levels,
       ``signoff`` check ir at both levels
   * - R10
     - The top's ``clk`` domain holds about 5,000 to 6,000 flip-flops,
       against three chains of 1,600. A ``scan_en`` routed through a spine
       register would toggle with shift data.
     - serious
     - Five ``clk`` chains in the top, 22 in all, checked at the first
       synthesis. Clock, ``scan_en`` and scan ports are buffered, never
       registered. As built the domain holds 7,816 flip-flops in chains of
       1,563 or 1,564.
     - the scan shift simulation through every chain, the floorplan and
       scan check on chain counts and lengths
   * - R11
     - x0 = -3 with width 4: an integer x0 / 2 gives -1, so texel -3 is
       never fetched and the weights land on the wrong texels.
     - minor
     - The start uses floor(x0 / 2) by an arithmetic shift.
     - ``+test=corner`` (negative odd x0), ``+test=random`` runs
   * - R12
     - The 8-cycle figure holds only for pair-aligned footprints. An odd x0
       gives five pairs a row, steps of four and one, and 16 cycles a
       sample.
     - minor
     - The specification states both figures and the testbench measures
       both.
     - ``+test=workload`` (``FIGURE cycles_per_sample``),
       ``+test=unaligned`` (``FIGURE unaligned_cycles_per_sample``)
   * - R13
     - At 4 columns the last step's pairs drain at one per two cycles, about
       30 cycles against the 26-cycle limit with the old table.
     - minor
     - Pacing and latency scale with ``LANE_COLUMNS``, and the latency limit
       is checked at the count finally chosen.
     - ``+test=latency`` at the chosen ``LANE_COLUMNS`` (4), 22 cycles at
       cache latency 25, and run lat-p1, 26 cycles at cache latency 0
   * - R14
     - The 2D weight takes four cycles (bank read, register, two-cycle
       multiply) against the texel path's two, so weights read one pair
       ahead arrive a cycle late.
     - minor
     - The weight side runs ahead through its queue (R5).
     - ``+test=workload`` and ``+test=throughput`` runs (no lost cycle per
       sample)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The taps -0.25, 1.5, -0.25 on both axes form a legal sharpening
       kernel with a centre 2D weight of 2.25, beyond Q1.14. Wrapped, the
       weight sum becomes -3.0 and the block returns an error. Saturated, the
       centre weight normalizes to 2.67.
     - serious
     - The 2D weight is 18 bits signed with 14 fraction bits and the channel
       product 34 bits. The 40-bit sums still hold 256 texels.
     - ``+test=corner`` (the sharpening kernel, saturation in both signs)
   * - 2
     - The asynchronous assertion of the reset synchronizer gated
       ``sreq_ready`` and ``sres_valid`` at any moment, inside the setup
       window of the running shader core's flip-flops, and ``cfg_ack``
       likewise towards the host. Timing analysis does not see such an edge.
     - serious
     - Both resets are synchronized on assertion as well as release, and the
       port gates are driven by a clocked ``port_open`` register, so their
       paths are timed like any other. This costs two cycles of assertion
       delay, during which a transfer can still complete, and these are
       folded into the minimum reset length. The synchronizer flip-flops are
       now plain ones and are scanned.
     - ``+test=reset_core``, ``+test=reset_both`` (no transfer from the
       third edge), ``signoff`` checks slack and crossings
   * - 3
     - The 8-bit box coverage code had no defined scale. Read as c/256,
       there is no code for full coverage, so an aligned 4 x 1 box with
       channel 32767, 0, 0, 32767 returns about 16351 instead of 16384.
     - serious
     - A code c stands for (c + c[7]) / 256, so 0 is none and 255 is full.
     - ``+test=corner`` (aligned box with code 255, boxes one texel wide and
       one tall)
   * - 4
     - A write that clears ``STATUS.ERROR`` is performed, and ``cfg_rst_n``
       comes before ``cfg_ack`` reaches the host. A host that keeps
       ``cfg_req`` high through the reset makes the port start the same
       write again, and an error recorded in between is cleared unseen.
     - serious
     - The host holds ``cfg_req`` low while ``cfg_rst_n`` is asserted. The
       ``cfg_clk`` side starts an access only after it has seen ``cfg_req``
       low, and the ``clk`` side answers a request pending across ``rst_n``
       without performing it. The specification states that an interrupted
       access may already have taken effect.
     - ``+test=reset_cfg`` (a clearing write interrupted in each cycle of
       the transfer)

Changes after the plan
======================

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - change
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - At the planned 8 columns the lane synthesizes to 34,374 cells
       (commit a5dab5d), 23% over the planned 28,000, and needs a larger
       outline at 48% utilization. Halving the columns without other
       changes would let the walker send a lane a step every 4 cycles into
       a lane that takes a pair every 2, which backs up the shared return
       queues as in R5.
     - minor
     - ``LANE_COLUMNS`` is 4 (29,007 cells). The lane takes one texel a
       cycle with one 2D-weight multiplier, the walker paces each lane to a
       step every 32 / ``LANE_COLUMNS`` cycles, and elaboration stops on a
       count other than 4 or 8. The throughput limits are normalized to
       eight columns: 16 cycles a sample aligned, 32 unaligned.
     - ``+test=workload`` (15.74, 7.87 normalized),
       ``+test=throughput`` at latencies 10 and 40 (15.66),
       ``+test=unaligned`` (30.86), ``+test=latency`` (22 at cache latency 25), lane synthesis
   * - C2
     - With the plan's 2D-weight queue of eight pairs and the reciprocal
       head register added for timing, a streaming sample's finished sums
       waited one cycle for their reciprocal, leaving no slack at eight
       columns.
     - minor
     - The queue holds ten cycles of weights, 10 pairs at eight columns and
       5 at four. Its read pointer is one-hot, because a binary index into a
       queue that is not a power of two deep could address entries past its
       end as far as synthesis and the equivalence check could tell.
     - ``+test=workload`` and ``+test=throughput`` runs at both column
       counts, the lane's equivalence check
   * - C3
     - The descriptor credit returns when the weight side issues a sample's
       last pair, not when the sample retires, so a lane with all its
       credits back can still have texels in flight. A weight load that
       starts then meets texel returns in the crossbar, and a broadcast and
       a texel pair for one lane in the same cycle would collide at the
       lane's single return input.
     - serious
     - Weight returns take precedence, and texel heads wait while any queue
       head holds a weight return. The banks are never read for a sample
       after its credit returns, so the weights of samples in flight are
       already in the 2D-weight queue.
     - ``+test=weights``, ``+test=random +seed=1`` and ``+seed=2`` (weight
       loads between samples)
   * - C4
     - The plan releases the next request when every lane has written all
       256 words, which the top cannot see. Writing the zero result of a
       weight load or reserved request into the reorder macro would also
       take the macro's single write port from the lanes.
     - minor
     - The dispatcher counts broadcasts at the top's lane input registers
       and waits 8 cycles after the 256th, against 2 from that register to
       the bank write. Weight-load and reserved results are a zero flag per
       reorder slot, never written to the macro.
     - ``+test=weights``, ``+test=random`` runs (reserved mode, loads
       between samples)
   * - C5
     - Six return entries behind each port's input register put 8,333
       flip-flops in the top's ``clk`` domain, more than the 8,000 that
       five chains of 1,600 hold. The queue's read-pointer mux also drove
       137 bits into the oldest-slot grant, which missed the cycle by
       4.3 ps in the synthesis estimate.
     - serious
     - The input register holds a return until the queue has room and counts
       as the sixth position, ahead of a head register and a four-entry
       buffer. Ready is raised only when the input register will be empty
       or the queue holds fewer than five, so a held return always moves at
       the next edge.
     - ``+test=throughput`` at latencies 10 and 40 and ``+test=workload``
       (the staggered pattern needs all six at eight columns), the scan
       shift simulation and the floorplan and scan check (chains of 1,563
       or 1,564)
   * - C6
     - A port gate driven by ``port_open`` alone closes only after the
       reset has passed the synchronizer and the top's reset register, so
       transfers could still complete at the third and fourth edges after
       ``rst_n`` falls, against the interface's two. A shared AND of the
       synchronizer output and ``port_open`` then put a second gate ahead
       of each port gate, and the worst gated output missed its budget by
       7.1 ps in the synthesis estimate.
     - serious
     - Each handshake output is one three-input AND of its output register,
       the synchronizer output and its own copy of ``port_open``. The ten
       copies load together. The synthesis estimate of the worst gated
       output went to -2.7 ps, which is left to placement and repair.
     - ``+test=reset_core``, ``+test=reset_both`` (no transfer from the
       third edge), the four-state reset check
   * - C7
     - The lane's ``rst_n`` pin fans out to every flip-flop of the lane,
       against the half period that every other lane input gets from the
       pin to its first register.
     - minor
     - The lane registers ``rst_n`` at its pin, and ``port_open`` rises one
       cycle later to cover it, 4 edges after the top's reset register
       releases. The lane's input data registers and the top's crossbar
       lane registers load every cycle, because a clock gate's enable would
       arrive too late.
     - ``+test=reset_core``, ``+test=reset_both``, the four-state reset
       check
   * - C8
     - The select of the oldest reciprocal record fed the normalization
       multipliers directly and limited the lane's clock.
     - minor
     - The oldest reciprocal waits in a head register. The divider is
       restoring radix-4 at two digits a cycle and takes a sum every
       seven cycles. At eight columns that limits a stream of one-pair
       samples in a lane to one per seven cycles, against one per four from
       the walker. No target covers that stream, and at four columns the
       walker's one step per eight cycles is slower than the divider.
     - ``+test=corner`` and ``+test=random`` runs (every result checked
       bit for bit against the model), ``+test=latency``
   * - C9
     - A lane that waits for a result credit with a finished result needs a
       result queue of its own beside the top's.
     - minor
     - A sample takes its result credit when it starts normalization, so
       its result is sent as soon as it is formed.
     - ``+test=random`` runs (random ``sres_ready`` back-pressure, results
       held back)
   * - C10
     - The plan puts the reorder-buffer macro beside the descriptor FIFO at
       the spine's west end. The sign-off's drop check draws 8.3 mW from
       each register file (Liberty's 5.8 mW plus the specification's
       2.5 mW), and there the buffer stood 24 um from the nearest bump
       column, with M8 alone carrying its current sideways: 1.50% VDD and
       1.51% VSS against the top's 1.5%.
     - minor
     - The reorder-buffer macro stands under the second bump column, about
       62 um from the west edge; the FIFO halves stay at the west end under
       the first. The 33 um between them holds rows of standard cells.
     - sign-off drop check of run top-r2 (passed); the project's channel
       check lists the gap as placement area with its rows and cells

Speed grade review
==================

The plan of the 1.2 GHz grade was reviewed the same way before its first
run. Its four findings and their fixes:

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Scaling the port budgets with the period would have relaxed the
       interfaces outside the block to 336, 415, 371 and 415 ps. A 370 ps
       path from the clock to ``sres_data`` would then pass sign-off while
       35 ps late against the specified 470 ps output delay.
     - serious
     - The grade keeps 380, 470, 420 and 470 ps outside the block, which
       leaves 425, 335, 385 and 335 ps inside. Each interface's worst path
       is recorded with the places of its pins, and the gated handshake
       outputs are read first, since the plan expected them to miss.
     - sign-off timing of ``ordesa_tfu_1200`` at those budgets; the path
       classes of runs grade-g1 and grade-g2 (gated handshake outputs at
       +57.7 ps in grade-g1, each interface taking its own enable copy
       next to its pins)
   * - S2
     - The top's ``clk`` chains hold 7,816 flip-flops against 5 x 1,600,
       so a stage on the four crossbar lane outputs (552 flops) or one more
       return-queue entry a port (548) stops scan stitching.
     - serious
     - Remedies that add no top flip-flop come first, and every added
       register counts against the 184 left. The grade needed none, so its
       chains stay at 1,600 at most.
     - the grade's scan stitching, the scan shift run through all 22
       chains of ``ordesa_tfu_1200``, and the floorplan and scan target
       check on its final layout
   * - S3
     - A ceiling alone on die area passes a lane of 164.16 x 82.2 um,
       which is not the released outline and no longer fits the top's
       lane sites.
     - minor
     - The limits hold each die area between a floor and a ceiling, and the
       floorplan check compares the grade's die and every pin with the
       released layouts. The grade takes its pins from the released
       floorplans, because the pin placer moved 190 lane pins and 126 top
       pins in the first trial.
     - the floorplan check on both grade levels, which failed once on a
       lane DEF with ``res_valid`` moved by one site (0.054 um)
   * - S4
     - The cell ceilings (twice the plan's estimate) lie far above the
       release's counts, so growth from pipelining cannot fail sign-off.
     - minor
     - The ceilings stay, and the grade's run records give its synthesis
       counts against the release's 29,003 and 24,015 with each difference
       explained.
     - the synthesis tables of runs grade-g1 and grade-g2

Low-power revision review
=========================

The plan of the low-power revision was reviewed before its first run. Its
three findings and their fixes:

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A register gated by its load enable loses its synchronous reset.
       The reorder buffer's ``slot_valid[5]`` is set by lane 1 while slot 4
       is still in lane 0, and ``rst_n`` alone is held 16 cycles with the
       gate closed, so bit 5 stays set while head, tail and count clear.
       The sixth new request takes slot 5 and retires the macro's stale word
       under its tag. The lane FIFO's slot flags and ``TEX_BASEn`` fail the
       same way, and a check that the register is never loaded while its
       gate is closed passes this by construction.
     - serious
     - Every gated register with a reset takes its domain's registered reset
       into its gate's enable (``core_rst_n`` in the top, the lane's
       ``reset_n``). The revision's RTL is compared with the release's from
       reset with the reset free in every cycle.
     - the formal proofs of the gates (``make formal-lp``), each seen to
       fail on a gate enable without its reset term
       (``make formal-lp-faults``); the directed case
       tests/cases/core_reset_case.sv, which resets the core alone while
       reorder slots 5 and 6 hold results finished behind slot 4 and every
       register holds a written value, on the revision's RTL and final
       netlists, and fails on each of four copies whose gate enables lack
       the reset (``make lp-core-reset-case-broken``)
   * - L2
     - ``sres_data`` and ``creqN_addr`` hold under back-pressure, so a
       load-enable rule gates them. Their enables depend on ``sres_ready``
       and the walker's grant, with +52 and +37 ps in the release. A clock
       gate's enable is checked about 100 ps earlier and its clock leads its
       flops, so both would end near -60 to -75 ps, and a port's ready would
       reach a clock gate, which the port rule forbids.
     - serious
     - The cache request output and skid registers are not gated. The
       result output register is gated by its sources (skid, pending read,
       ready head, a valid lane head), a registered superset of its load,
       with ``sres_ready`` kept on the data select. The weight context is
       gated by its start and active flag, not by the walker's grant.
     - the revision's sign-off timing at the port budgets; the path classes
       of the cache request and result outputs and the walker step in the
       revision's run records
   * - L3
     - The first targets were met by the macro gates alone, so register
       gating and the buffer clean-up were needed by no limit, and a gate
       that costs more than it saves would have passed.
     - serious
     - The goals are a lane at most 23.0 mW, a top at most 113.0 mW and the
       top's own cells (clock, sequential and combinational power) at most
       12.0 mW against 13.5. A register group is gated only where the gate
       saves power at the workload's duty after its own cost.
     - the revision's sign-off power figures and goals; the power table by
       class of the release and of each layout run of the revision; the
       duty table of the register gating (``make power-duties``)

Spare cells and metal-only ECO review
=====================================

The plan for spare cells in the low-power revision and for ECO 1 and ECO 2
made again on it in metal alone was reviewed before its first run. Its
eight findings and their fixes:

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The release's ECO stage erases every touched net's wiring and routes
       it again on M2 to M6 or M7, and the router also moves neighbours and
       clock trunks, so the layers from V4 up would change, and a changed
       net routed on M5 to M7 cannot be routed again whole on M1 to M4.
     - serious
     - A changed net keeps its wires and gains only the branch to a spare
       pin, or loses only the stub to a pin that leaves it. Every other net
       is held as special wiring in a session read from the DEF, and the
       router's additions are spliced back. The base route keeps each
       spare pin's M2 and M3 way in free.
     - the frozen check of both ECO revisions with the layers from V4 up;
       the stage's own comparison of the nets rerouted with the changed
       nets; the mask lists from the GDS (``make lp-eco1-masks
       lp-eco2-masks``), seen to fail on an M5 shape
       (``make lp-eco-masks-check``); the spare access screen
       (``make lp-spare-access-fails``)
   * - E2
     - The scan check fails ``full_scan`` for any flip-flop on no chain, and
       a spare flip-flop present at stitching, whose clock reaches no clock
       port, stops the place stage.
     - serious
     - Spares are created after scan stitching. The scan checks leave out
       ``spare_*`` and print the spare count.
     - the floorplan and scan check and scan shift of run lp-s3 with the
       spare count; ``make lp-scan-check-fails``, where ``full_scan``
       fails on a flip-flop outside the spare pattern
   * - E3
     - A held spare flip-flop with tied inputs stops the clock tree
       builder.
     - serious
     - Only combinational spares and tie cells are held from repair. Spare
       flip-flops are locked in place only. A check after each stage finds
       every spare with its master, place and tied pins.
     - every stage of lp-s3 with the spare check (``make lp-lane-spares
       lp-top-spares``); ``make lp-spare-check-fails`` with a resized and a
       moved spare
   * - E4
     - With a flip-flop in every cluster the lane's spares would take
       lp-r5's 4,520 um2 to 4,568, and the revision's runs spread over
       58 um2, against the goal of 4,600.
     - serious
     - A flip-flop in one cluster in four. The lane is laid out with its
       spares first, and the grid is thinned if its area passes 4,580 um2.
     - the spare table of run lp-s3 (40.6 um2 in a lane, with two clusters
       beside each channel's rounding logic); the revision's cell area goal
       at both levels (4,566.8 and 5,525.6 um2)
   * - E5
     - The approvals are independent, but the signed-off ECO 2 top holds
       ECO 1's lanes, and no signed-off top holds ECO 1 lanes under the base
       top.
     - serious
     - The signed-off revisions stay those of the requirements. Each ECO's
       masks are listed per level, and the single-approval combinations are
       written down as not signed off.
     - the per-level mask lists; doc/integration.rst and the README
   * - E6
     - The nearest clock leaf may be gated by an unrelated enable, so a spare
       register joined there would load only under that enable.
     - minor
     - A spare register joins an ungated leaf of its clock, or one whose
       gate's enable covers every cycle it must load, and a chain of that
       clock.
     - the specification's rule for spare registers (section Spare cells)
   * - E7
     - A square grid of pitch p leaves points p/sqrt(2) from its nearest
       node, so a 20 um grid leaves cells 14 um away, not 12.
     - minor
     - About 21 um apart, every cell within about 15 um.
     - the spare table of run lp-s3 (at most 15.7 um in a lane)
   * - E8
     - ECO 2's four two-input ORs take a NOR2 and an inverter each, all
       four NOR2 and four inverters of two clusters, and leave no
       inverter pair for the walker step.
     - minor
     - Three clusters beside the walker's credit check.
     - ECO 2's gate-by-gate spare assignment and its timing at every
       corner (runs/lp-eco-m2.rst: eight spares, two of the three clusters
       at the credit check left whole)

Status of the runs
==================

At commit 73ce3dc every testbench run named above passed at four columns
except ``+test=reset_both``, which stopped at cycle 11196 when the cache
model received a texel request on port 0 (tag 001) that it did not expect
after a reset. The cause was in the testbench: when both resets overlapped
with ``rst_n`` falling first, it released ``rst_n`` before its 16-cycle
minimum, so the block saw a reset shorter than the specification allows.
The bench now holds ``rst_n`` for its minimum in that case (commit 1ea6a4b),
and every run passes at four columns with no change to the RTL.
