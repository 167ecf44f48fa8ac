Runs
====

One row a run that decided something. Slack is the worst at the slow corner
for setup and at the fast corner for hold, after extraction where the stage
reached routing. The records beside this file give cause and fix.

.. list-table::
   :header-rows: 1
   :widths: 9 8 17 9 8 8 9 8 8 16

   * - run
     - level
     - RTL and flow
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - lane-p1
     - lane
     - a0810a1, 8 columns
     - placed
     - +6.8
     - 0
     - not timed
     - n/a
     - n/a
     - 15,306 um2 core, 46.6%
   * - top-p1
     - top
     - 4bb0b81, dev scan copy
     - placed
     - +42.7
     - 0
     - not timed
     - n/a
     - n/a
     - 354.24 x 215.19 um die
   * - lane-r1
     - lane
     - a5dab5d, 525a0a1, 8 columns
     - sign-off, FAIL
     - +35.6
     - 0
     - +11.3
     - not recorded
     - 0
     - 15,306 um2 core, 47.8%
   * - lane-r2
     - lane
     - 73ce3dc, d9bc541, 4 columns
     - sign-off, FAIL
     - +55.0
     - 0
     - +11.6
     - not recorded
     - 0
     - 15,306 um2 core, 42.3%
   * - lane-r3
     - lane
     - 73ce3dc, 839c1d4, 4 columns
     - sign-off, OPEN
     - +30.7
     - 0
     - +10.0
     - not recorded
     - 0
     - 13,474 um2 core, 47.9%
   * - lane-r4
     - lane
     - 73ce3dc, 839c1d4, 4 columns
     - sign-off, PASS
     - +30.7
     - 0
     - +10.0
     - not recorded
     - 0
     - 13,474 um2 core, 47.9%
   * - lane-r5
     - lane
     - 73ce3dc, e38d7d3, 4 columns
     - sign-off, PASS
     - +30.7
     - 0
     - +10.0
     - not recorded
     - 0
     - 13,474 um2 core, 47.9%
   * - top-r1
     - top
     - 7f46490, c660225
     - timing sign-off, FAIL
     - +63.1
     - 0
     - +4.9
     - 5 tracks, cleared by the detailed route
     - router 0, sign-off DRC not finished
     - 332.64 x 205.20 um die
   * - top-r2
     - top
     - 73ce3dc, 300f9a8
     - sign-off, PASS
     - +9.8
     - 0
     - +1.6
     - not recorded
     - 0
     - 332.64 x 205.20 um die
   * - lane-r6
     - lane
     - 73ce3dc, d69fce7, bench a42456f
     - sign-off, PASS
     - +30.7
     - 0
     - +10.0
     - not recorded
     - 0
     - layout of lane-r5
   * - top-r3
     - top
     - 73ce3dc, d69fce7, bench a42456f
     - sign-off, PASS
     - +9.8
     - 0
     - +1.6
     - not recorded
     - 0
     - layout of top-r2
   * - clean clone
     - both
     - 73ce3dc, 570837f
     - make signoff, top FAIL on record only
     - +9.8 top, lane not recorded
     - 0
     - +1.6 top, lane not recorded
     - not recorded
     - not recorded
     - not recorded
   * - top-r4
     - top
     - 73ce3dc, 30cbafd
     - sign-off, PASS
     - +15.7
     - 0
     - +6.4
     - not recorded
     - 0
     - layout of top-r2 to routing
   * - eco1-t1
     - lane ECO 1
     - draft patch, 5f8f31d
     - sign-off, FAIL (frozen)
     - not reached
     - not reached
     - not reached
     - not recorded
     - not reached
     - 13,474 um2 die
   * - eco1-r1
     - lane ECO 1
     - eco/eco1, 30cbafd
     - sign-off, PASS
     - +30.7
     - 0
     - +10.0
     - not recorded
     - 0
     - 13,474 um2 die, 9 cells added
   * - eco2-r1
     - top ECO 2
     - eco/eco2, abadbe5
     - sign-off, PASS
     - +15.7
     - 0
     - +6.4
     - not recorded
     - 0
     - 68,258 um2 die, 4 cells added
   * - release-1.0
     - all four
     - 73ce3dc, abadbe5
     - make signoff, PASS
     - +30.7 lane, +15.7 top
     - 0
     - +10.0 lane, +6.4 top
     - not recorded
     - 0
     - as lane-r5, top-r4, eco1-r1, eco2-r1

The global-route overflow is recorded for top-r1 alone. The detailed router
left no violation in any routed run. Runs lane-r6 and top-r3 timed the
layouts of lane-r5 and top-r2 again. The record of lane-r6 gives its figures
only as within 2% of runs/signoff.csv, whose lane row holds lane-r5's. The
clean clone is the ``make signoff`` run recorded with top-r3, which rebuilt
both levels from 570837f. Its record gives the top's slacks and the lane's
verdict (PASS), but no other figure.

Analyses of a recorded layout, such as eco-room and top-port-margins, are
not runs and have no row, nor has handoff-h1, which wrote and checked the
hand-off folders of the release databases without changing them. Run eco1-t1 took the lane ECO with a draft of the
rounding patch; its frozen check stopped because a new gate and its output
net had the same name, which the netlist reader refused, and it was stopped
before the later checks (eco1-r1.rst). The bench records eco1-f1,
eco2-bench and lane-reset ran only checks of the sources and have no row.

Not recorded as runs: the synthesis trials of the RTL owners, which set the
column count (29,007 cells a lane at four columns, 34,374 at eight, lane
synthesis of a5dab5d) and the return-queue depth.
