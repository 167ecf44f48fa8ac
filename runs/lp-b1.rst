lp-b1: repair and hold buffers of release 1.1
=============================================

The top of release 1.1 (layout top-r4) carries 7,512 buffers from the
router's electrical repair at global route and 3,350 hold buffers, and each
lane (lane-r5) 1,233 hold buffers. We traced every one of them to its net
and path, at commits 158c4da and c109306, on copies of the released stage
databases (``TOP_STAGE_DIR=build/release/ordesa_tfu``,
``LANE_STAGE_DIR=build/release/tfu_lane``, the lane views and abstract of
the release) on two threads. The released build folder was only read. The reports are in
build/ordesa_tfu/repair, repair_replay and hold, and in the same folders of
build/tfu_lane (``summary.rpt``, with a line for every net or buffer in
``nets.tsv`` and ``hold_buffers.tsv``).

Repair at global route
----------------------

The routing stage of the top runs ``repair_design`` right after the first
global route. Its log says::

    [INFO RSZ-9972] Found 8154 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 8292 buffers in 7744 nets.

The repairs that follow took 780 of them out again, so 7,512 buffers
(648.3 um2) stand in the saved stage. ``make top-repair-buffers`` traces
each of them up to the first driver that the clock tree stage has, and
times that net on the clock tree database after the same global route.
``make top-repair-replay`` repeats the stage as it ran, and its DEF of the
global route stage is byte for byte the release's 5_1_grt.def, so the
replay measures the very nets that the release repaired.

Before the repair, none of the 6,300 nets breaks a limit:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - nets of the saved repair
     - nets
     - buffers
     - area (um2)
     - still buffered without noise cures
   * - with a lane pin
     - 541
     - 737
     - 66.7
     - 0
   * - over a lane, no lane pin
     - 251
     - 277
     - 35.0
     - 0
   * - with a register file pin
     - 82
     - 87
     - 8.2
     - 0
   * - over a register file
     - 189
     - 211
     - 19.3
     - 0
   * - clear of blocks
     - 5,237
     - 6,200
     - 519.1
     - 4
   * - over a slew, load or fanout limit
     - 0
     - 0
     - 0
     -
   * - longer than the repair's wire limit (174.2 um)
     - 0
     - 0
     - 0
     -
   * - with negative setup slack
     - 0
     - 0
     - 0
     -
   * - slew under 50% of its limit
     - 6,258
     - 7,411
     - 637.9
     - 0
   * - slew at 50 to 80% of its limit
     - 41
     - 98
     - 10.2
     - 3
   * - slew at 80 to 100% of its limit
     - 1
     - 3
     - 0.2
     - 1

The worst setup slack of the stage before the repair is +8.3 ps at the
slow corner. The repair's buffers took it to -274.0 ps (scan_out[6]), and
the setup repair then took out 1,272 buffers and resized 7,495 cells to
bring it back to +24.0 ps. The longest of these nets with a lane pin is
105.8 um, and the longest over a lane 136.0 um (creq2_tag[4], 52.0 ps of
slew against 320 ps).

With the repair's noise cures turned off by the low-power revision's hook
(tools/hooks/quiet_repair.tcl, sourced before the global route as in the
revision's flow), the same repair put 5 buffers (0.4 um2) on 5 nets. The
hook leaves the first global route as it was (its congestion report is
the replay's). None of them breaks a
limit. The repair keeps a margin for what routing may add (RSZ-9914, "5
nets meet their limits too narrowly"). Four of the nets have 62% to 85% of
their slew limit, three of them with a wire of 136 to 162 um. The fifth
(net4271, 39 um, 22% of its limit) shows no reason in these figures:

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 10 10 12

   * - net
     - driver
     - loads
     - route (um)
     - slew (ps)
     - setup slack (ps)
   * - _02912_
     - u_crossbar.ret_weight[2] (SDFHx1)
     - 2
     - 66.6
     - 272.6
     - +167.8
   * - net1502
     - rebuffer1524 (BUFx8)
     - 21
     - 147.4
     - 198.2
     - untimed
   * - net307
     - input307 (BUFx10)
     - 1
     - 161.6
     - 221.4
     - +116.2
   * - net4242
     - rebuffer4264 (BUFx16f)
     - 1
     - 135.7
     - 211.2
     - +237.3
   * - net4271
     - rebuffer4293 (BUFx2)
     - 1
     - 39.2
     - 70.7
     - +149.0

The lane's routing stage added no such buffer (``make lane-repair-buffers``:
0 buffers, 32,593 cells and 4,541.5 um2 as in the release).

Global route without noise cures
--------------------------------

The trial is the rest of the top's routing stage up to the saved global
route, on the release's clock tree database, with the stage figures of the
flow (build/ordesa_tfu/repair/5_1_grt.figures):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure at global route
     - release (5_1_grt)
     - trial
   * - buffers of the electrical repair
     - 8,292
     - 5
   * - setup slack after the electrical repair
     - -274.0 ps
     - +8.3 ps
   * - buffers taken out by the setup repair
     - 1,272
     - 474
   * - hold buffers added
     - 1,262
     - 1,254
   * - setup slack, slow corner
     - +20.9 ps
     - +44.7 ps
   * - hold slack, fast corner
     - +5.0 ps
     - +5.0 ps
   * - cells
     - 41,881
     - 34,511
   * - cell area
     - 6,100.1 um2
     - 5,479.6 um2
   * - overflow (M4, M6)
     - 13 (6, 7)
     - 6 (4, 2)
   * - slew violations, scan enable free
     - 23
     - 23
   * - load and fanout violations
     - 0
     - 0

The 23 slew violations of both are the pins of the scan enable's net
(net1022: the four lanes' scan_en and the reorder buffer's SE pins, 328 ps
against 311 to 320 ps). Function mode holds scan_en at 0, so no repair at
global route sees them, and the ECO stage repairs them with that case
analysis lifted, as it did in the release. No net over a lane or a register
file is left with a violation, so a plain repair needs no setting of its
own over the lanes. The trial was not routed in detail nor signed off.

Hold buffers
------------

``make top-hold-buffers`` and ``make lane-hold-buffers`` time the final
database on extracted wires. Each hold buffer belongs to the first saved
stage that holds it, and takes the cause of its worst hold path, in this
order: a scan port or a scan flop's SI pin, a lane pin, an input port, an
output port, a register file pin, and otherwise register to register. Its
need is judged on that path. The path loses its hold buffers, smallest
delay first, while its slack stays at the margin, and the buffers it cannot
lose are needed. Wires are taken as they are, so the figures are an
estimate.

Top, hold buffers by stage (needed at 0 ps and at the ECO stage's 5 ps):

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16

   * - stage
     - added
     - at the final database
     - needed at 0 ps
     - needed at 5 ps
   * - clock tree
     - 1,112
     - 1,112
     - 239
     - 605
   * - global route
     - 1,262
     - 1,262
     - 33
     - 102
   * - ECO
     - 976
     - 976
     - 36
     - 53
   * - total
     - 3,350
     - 3,350
     - 308
     - 760

Top, by cause (buffers, with those needed at 0 ps and 5 ps):

.. list-table::
   :header-rows: 1
   :widths: 16 17 17 17 17 16

   * - stage
     - input port
     - lane boundary
     - scan
     - register file
     - register
   * - clock tree
     - 186 (142, 151)
     - 0
     - 728 (40, 336)
     - 198 (57, 118)
     - 0
   * - global route
     - 60 (22, 34)
     - 30 (0, 0)
     - 1,151 (7, 61)
     - 15 (4, 7)
     - 6 (0, 0)
   * - ECO
     - 130 (25, 42)
     - 1 (0, 0)
     - 834 (0, 0)
     - 11 (11, 11)
     - 0
   * - total
     - 376 (189, 227)
     - 31 (0, 0)
     - 2,713 (47, 397)
     - 224 (72, 136)
     - 6 (0, 0)

Lane, by stage and cause (needed at 0 ps and at the lane's 8 ps):

.. list-table::
   :header-rows: 1
   :widths: 20 14 20 20 20

   * - stage
     - added
     - input port
     - scan
     - register file
   * - clock tree
     - 871
     - 485 (288, 393)
     - 214 (13, 198)
     - 172 (30, 61)
   * - global route
     - 362
     - 65 (0, 1)
     - 270 (0, 56)
     - 27 (1, 3)
   * - ECO
     - 0
     - 0
     - 0
     - 0
   * - total
     - 1,233
     - 550 (288, 394)
     - 484 (13, 254)
     - 199 (31, 64)

No path of either level ends at an output port, and no hold buffer lies on
an untimed path. Scan paths hold 81% of the top's hold buffers, every one
of them ending at a scan flop's SI pin in function mode (scan enable at
0). The ECO stage found 19 hold paths under its 5 ps margin
and added 976 buffers, 834 of them on scan paths that met the margin:

::

    eco: 0 setup and 19 hold paths under their margins after the electrical repair
    [INFO RSZ-0046] Found 19 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 976 hold buffers.

The layout tool's hold repair also pads ends that meet its margin narrowly
(its option for ends that miss alone is named in tools/README.rst), and
every stage adds its own margin on wires that the next stage reads
differently. At the final database 308 of the top's 3,350 hold buffers
(259.0 um2 in all) are needed at 0 ps, and 760 at 5 ps. Of the lane's
1,233 (105.7 um2), 332 are needed at 0 ps and 712 at 8 ps. Most of those
that stay pad input ports, whose registers are clocked later than the mean
arrival that the port budgets count from, and the register files' pins.

Plan for the revision
---------------------

The revision's flow (flow/lp.mk) already sources the hook before global
routing and leaves out the clock tree stage's hold repair. The counts above
support both and give the rest of the plan.

- Repair at global route without noise cures saves 620.5 um2 and 7,370
  cells at the top, gains 23.8 ps of setup slack there and halves the
  overflow. It leaves 5 buffers for the repair's routing margin and nothing
  over the lanes. Sign-off has no crosstalk analysis, so what neighbours
  can do to the 792 nets into or over the lanes (up to 136 um, slew at most
  249 ps before repair) goes unchecked and is listed as a weakness.
- No hold repair at the clock tree stage. Of its 1,112 buffers at the top
  605 are needed on the final wires at 5 ps, and the repair at global route
  sees every one of those paths.
- One hold repair at global route, for the ends that miss alone, at 5 ps at
  the top and 8 ps in the lane. The top's hold slack was +5.0 ps at global
  route and the ECO stage read +0.5 ps on the extracted wires, so the
  margin covers the difference.
- The remainder in the ECO stage on extracted wires, for the ends that miss
  alone, at 5 ps. The lane's ECO stage repairs only when the extracted
  wires show a miss below 0 ps, so with its hold margin at 8 ps it has to
  be entered below that margin too. By the release's paths about 760 hold
  buffers at the top and 712 in a lane would stand, against 3,350 and
  1,233.

Not checked
-----------

- The need of a hold buffer is judged with the wires of the final database.
  Taking a buffer out moves its driver's load and its net's wire, so the
  counts of needed buffers are estimates, not a layout.
- Neither the trial global route nor a hold plan was routed in detail or
  signed off. Power of the trial was not read.
- A buffer shared by several paths is judged on its worst path alone.
