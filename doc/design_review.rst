==============================
ORDESA-TFU design review
==============================

The plan was reviewed before any design work, from the requirements and the
plan alone. Each finding is a concrete case worked through the plan's own
structure that fails, and each was fixed in the plan before the RTL was
written. A second reading of the plan later found four more cases, listed in
the second table with the fixes we adopted. The testbench runs are named by
their plusargs, and the flow and sign-off checks by their names.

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
     - The walker paces each lane to one step every four cycles, the
       crossbar grants each lane's oldest slot first, and the lane's weight
       side runs ahead and finishes the reciprocal before the last pair. The
       planned latency is 20 cycles.
     - ``+test=latency`` (1 x 1 to 16 x 16, aligned and odd x0,
       ``FIGURE latency_cycles`` at most 26)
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
     - The return queues hold six entries, with a registered ready.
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
       registered.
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
     - ``+test=latency`` at the chosen ``LANE_COLUMNS`` (8)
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
