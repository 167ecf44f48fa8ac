Runs
====

One row a run that decided something. Slack is the worst at the slow corner
for setup and at the fast corner for hold, after extraction where the stage
reached routing. The records beside this file give cause and fix.

The overflow and the stage slacks come from rebuilds of each run at its
recorded commits (stage-history.rst, figures in stage-history.csv). The
stage slacks are the layout tool's own, at placement (place), after the
clock tree (tree), at global route after its repair (groute), after
detailed routing (route) and after the ECO stage (ECO). They differ from
sign-off's by the tool's wire estimates and its timing of the clock, so
sign-off's figures stay in the WNS and hold columns.

.. list-table::
   :header-rows: 1
   :widths: 8 7 13 8 7 6 7 13 6 12 17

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
     - stage slacks, setup/hold (ps)
   * - lane-p1
     - lane
     - a0810a1, 8 columns
     - placed
     - +6.8
     - 0
     - not timed
     - n/a, placed only
     - n/a
     - 15,306 um2 core, 46.6%
     - place +6.8/not timed
   * - top-p1
     - top
     - 4bb0b81, dev scan copy
     - placed
     - +42.7
     - 0
     - not timed
     - not rebuilt: 4bb0b81 lacks the top placement and lane abstract scripts, and the scan copy was never committed
     - n/a
     - 354.24 x 215.19 um die
     - not rebuilt, as for overflow
   * - lane-r1
     - lane
     - a5dab5d, 525a0a1, 8 columns
     - sign-off, FAIL
     - +35.6
     - 0
     - +11.3
     - 0
     - 0
     - 15,306 um2 core, 47.8%
     - place +13.1/-0.5, tree +28.9/+8.0, groute +21.7/+11.9, route +26.5/+11.5, ECO +26.5/+11.5
   * - lane-r2
     - lane
     - 73ce3dc, d9bc541, 4 columns
     - sign-off, FAIL
     - +55.0
     - 0
     - +11.6
     - 0
     - 0
     - 15,306 um2 core, 42.3%
     - place +27.6/-4.0, tree +34.2/+8.2, groute +33.6/+12.4, route +47.5/+12.1, ECO +47.5/+12.1
   * - lane-r3
     - lane
     - 73ce3dc, 839c1d4, 4 columns
     - sign-off, OPEN
     - +30.7
     - 0
     - +10.0
     - 0
     - 0
     - 13,474 um2 core, 47.9%
     - place +8.2/-4.9, tree +37.7/+8.0, groute +17.3/+11.5, route +25.3/+10.2, ECO +25.3/+10.2
   * - lane-r4
     - lane
     - 73ce3dc, 839c1d4, 4 columns
     - sign-off, PASS
     - +30.7
     - 0
     - +10.0
     - 0
     - 0
     - 13,474 um2 core, 47.9%
     - place +8.2/-4.9, tree +37.7/+8.0, groute +17.3/+11.5, route +25.3/+10.2, ECO +25.3/+10.2
   * - lane-r5
     - lane
     - 73ce3dc, e38d7d3, 4 columns
     - sign-off, PASS
     - +30.7
     - 0
     - +10.0
     - 0
     - 0
     - 13,474 um2 core, 47.9%
     - place +8.2/-4.9, tree +37.7/+8.0, groute +17.3/+11.5, route +25.3/+10.2, ECO +25.3/+10.2
   * - top-r1
     - top
     - 7f46490, c660225
     - timing sign-off, FAIL
     - +63.1
     - 0
     - +4.9
     - 5 (M4) after the first route, 26 after the repair (M2 9, M4 10, M6 7), cleared by the detailed route
     - router 0, sign-off DRC not finished
     - 332.64 x 205.20 um die
     - place +75.8/-7.0, tree +4.5/+7.0, groute +37.5/+5.0, route +52.4/+4.7, ECO +52.4/+4.7
   * - top-r2
     - top
     - 73ce3dc, 300f9a8
     - sign-off, PASS
     - +9.8
     - 0
     - +1.6
     - 1 (M6) after the first route, 13 after the repair (M4 6, M6 7), cleared by the detailed route
     - 0
     - 332.64 x 205.20 um die
     - place +63.9/-8.3, tree +29.1/+6.8, groute +20.9/+5.0, route +27.9/+0.5, ECO +2.8/+0.5
   * - lane-r6
     - lane
     - 73ce3dc, d69fce7, bench a42456f
     - sign-off, PASS
     - +30.7
     - 0
     - +10.0
     - 0
     - 0
     - layout of lane-r5
     - place +8.2/-4.9, tree +37.7/+8.0, groute +17.3/+11.5, route +25.3/+10.2, ECO +25.3/+10.2
   * - top-r3
     - top
     - 73ce3dc, d69fce7, bench a42456f
     - sign-off, PASS
     - +9.8
     - 0
     - +1.6
     - 1 (M6) after the first route, 13 after the repair (M4 6, M6 7), cleared by the detailed route
     - 0
     - layout of top-r2
     - place +63.9/-8.3, tree +29.1/+6.8, groute +20.9/+5.0, route +27.9/+0.5, ECO +2.8/+0.5
   * - clean clone
     - both
     - 73ce3dc, 570837f
     - make signoff, top FAIL on record only
     - +9.8 top, lane's not recorded at sign-off
     - 0
     - +1.6 top, lane's not recorded at sign-off
     - lane 0, top 1 (M6) after the first route, 13 after the repair (M4 6, M6 7), cleared by the detailed route
     - router 0 in the rebuild, sign-off's not recorded
     - layouts of lane-r5 and top-r2 (the rebuild's DEFs)
     - lane: place +8.2/-4.9, tree +37.7/+8.0, groute +17.3/+11.5, route +25.3/+10.2, ECO +25.3/+10.2; top: place +63.9/-8.3, tree +29.1/+6.8, groute +20.9/+5.0, route +27.9/+0.5, ECO +2.8/+0.5
   * - top-r4
     - top
     - 73ce3dc, 30cbafd
     - sign-off, PASS
     - +15.7
     - 0
     - +6.4
     - 1 (M6) after the first route, 13 after the repair (M4 6, M6 7), cleared by the detailed route
     - 0
     - layout of top-r2 to routing
     - place +63.9/-8.3, tree +29.1/+6.8, groute +20.9/+5.0, route +27.9/+0.5, ECO +10.3/+6.7
   * - eco1-t1
     - lane ECO 1
     - draft patch, 5f8f31d
     - sign-off, FAIL (frozen)
     - not reached
     - not reached
     - not reached
     - not rebuilt: the draft patch of the run was never committed, so 5f8f31d repeats neither its ECO stage nor its stop
     - not reached
     - 13,474 um2 die
     - not rebuilt, as for overflow
   * - eco1-r1
     - lane ECO 1
     - eco/eco1, 30cbafd
     - sign-off, PASS
     - +30.7
     - 0
     - +10.0
     - no global route of its own: incremental on the frozen lane's routes
     - 0
     - 13,474 um2 die, 9 cells added
     - ECO +25.3/+10.2
   * - eco2-r1
     - top ECO 2
     - eco/eco2, abadbe5
     - sign-off, PASS
     - +15.7
     - 0
     - +6.4
     - no global route of its own: incremental on the frozen top's routes
     - 0
     - 68,258 um2 die, 4 cells added
     - ECO +10.3/+6.7
   * - release-1.0
     - all four
     - 73ce3dc, abadbe5
     - make signoff, PASS
     - +30.7 lane, +15.7 top
     - 0
     - +10.0 lane, +6.4 top
     - lane 0, top 13 (M4 6, M6 7), ECO revisions incremental
     - 0
     - as lane-r5, top-r4, eco1-r1, eco2-r1
     - lane as lane-r5, top as top-r4, ECO 1 lane ECO +25.3/+10.2, ECO 2 top ECO +10.3/+6.7
   * - release-1.0.1
     - all four
     - 73ce3dc, 2ef7ea9
     - make signoff at the release bars, PASS
     - +30.7 lane, +15.7 top
     - 0
     - +10.0 lane, +6.4 top
     - lane 0, top 13 (M4 6, M6 7), ECO revisions incremental
     - 0
     - as release-1.0 (every stage DEF equal)
     - as release-1.0, from the release build itself (release-1.0.1-stages.csv); lane groute +17.0/+11.6 from its saved global routes
   * - grade-g1
     - lane, top at 0.833 ns
     - 73ce3dc, 340c46e
     - routed, not signed off (pins not the released ones)
     - +22.7 lane, +37.5 top (flow)
     - 0
     - +10.7 lane, +5.7 top (flow)
     - lane 0, top 7 (M2 1, M6 6), cleared by the detailed route
     - 0
     - 6,620 um2 lane cells, 49%
     - lane place +22.6, tree +27.9/+8.1, groute +19.3/+11.0, route +22.7/+10.7, ECO +22.7/+10.7; top tree +14.2/+7.4, groute +29.3/+5.4, route +37.5/+5.7, ECO +37.5/+5.7
   * - grade-q1
     - top at 0.833 ns
     - 73ce3dc, b51d3d2
     - global route (queue regions)
     - +26.3 (flow)
     - 0
     - +5.1 (flow)
     - 57 (grade-g2: 4 at the same stage and thread count)
     - n/a
     - lanes of grade-g2
     - place +26.4/+30.0, tree +23.7/+5.6, groute +26.3/+5.1, on three threads
   * - grade-g2
     - lane, top at 0.833 ns
     - 73ce3dc, ec7ed6f
     - sign-off, lane PASS; top FAIL (an unbuffered port, and three checks without the lane's report)
     - +24.9 lane, +43.0 top
     - 0
     - +10.9 lane, +6.3 top
     - lane 0, top 8 (M2 1, M4 5, M6 2), cleared by the detailed route
     - 0
     - 4,722 um2 lane cells, 49.2%
     - lane place +13.5/-2.6, tree +26.3/+8.0, groute +11.8/+11.4, route +18.9/+11.3, ECO +18.9/+11.3; top place +45.9/-8.2, tree +16.1/+5.0, groute +16.7/+7.1, route +41.1/+6.2, ECO +41.1/+6.2
   * - grade-g3
     - top at 0.833 ns
     - 73ce3dc, 095f0c9
     - sign-off, PASS
     - +43.0
     - 0
     - +6.3
     - as grade-g2
     - 0
     - 6,090 um2 top cells
     - ECO +41.1/+6.2, earlier stages as grade-g2
   * - release-1.1
     - all six
     - 73ce3dc, c86b52c
     - make signoff at the release bars, PASS
     - +30.7 lane, +15.7 top, +24.9 grade lane, +43.0 grade top
     - 0
     - +10.0 lane, +6.4 top, +10.9 grade lane, +6.3 grade top
     - as release-1.0 and grade-g2
     - 0
     - as release-1.0, grade-g2 and grade-g3 (every stage DEF equal)
     - as release-1.0.1, grade-g2 and grade-g3, from the release build itself
   * - release-1.2
     - all eight
     - 72fd2b4
     - make signoff at the release bars, PASS
     - +30.7 lane, +15.7 top, +24.9 grade lane, +43.0 grade top, +35.2 revision lane, +51.7 revision top
     - 0
     - +10.0 lane, +6.4 top, +10.9 grade lane, +6.3 grade top, +5.7 revision lane, +4.3 revision top
     - as release-1.0, grade-g2, grade-g3 and lp-r5
     - 0
     - as release-1.1 and lp-r5 (every stage DEF equal)
     - as release-1.1 and lp-r5, from the release build itself
   * - lp-b1
     - top
     - release 1.1 (top-r4), 158c4da
     - global route without noise cures (trial)
     - +44.7 (flow)
     - 0
     - +5.0 (flow)
     - 6 (release: 13)
     - n/a
     - 5,479.6 um2 cells (release: 6,100.1)
     - groute +44.7/+5.0 against +20.9/+5.0
   * - lp-r1
     - lane and top
     - 99631a1, fad0a7a
     - routed, ECO stage
     - +34.9 lane, +21.6 top (flow)
     - 0
     - +9.4 lane, +6.5 top (flow)
     - not read
     - 0
     - 4,564.6 lane, 5,410.7 top um2 cells
     - 22.10 mW lane, 12.27 mW top's own cells (power only)
   * - lp-r2
     - lane and top
     - 82d9c99
     - routed, ECO stage
     - +27.3 lane, +34.4 top (flow)
     - 0
     - +7.9 lane, +11.8 top (flow)
     - not read
     - 0
     - 4,546.0 lane, 5,709.9 top um2 cells
     - 21.71 mW lane, 10.05 mW top's own cells (power only)
   * - lp-r3
     - lane and top
     - 82d9c99, e9a7b9b
     - routed, ECO stage
     - +27.2 lane, +15.7 top (flow)
     - 0
     - +6.1 lane, +4.7 top (flow); flat -0.4
     - not read
     - 0
     - 4,506.6 lane, 5,429.4 top um2 cells
     - 21.68 mW lane, 9.90 mW top's own cells; lane slew failed
   * - lp-r4
     - lane and top
     - 82d9c99, 7042cef
     - routed, ECO stage
     - +39 lane (sign-off), +19.6 top (flow)
     - 0
     - +5 lane (sign-off), +5.2 top (flow)
     - not read
     - 0
     - 4,509.7 lane, 5,371.3 top um2 cells
     - lane sign-off 27 of 28, RTL check failed
   * - lp-r5
     - lane and top
     - be78ff3, 0db4c2f
     - routed, ECO stage
     - +35.2 lane, +51.7 top
     - 0
     - +5.7 lane, +4.3 top
     - 0 lane, 10 top at global route
     - 0
     - 4,520.0 lane, 5,373.3 top um2 cells
     - lane place -4.2/-4.2, groute +17.6/+7.9, ECO +29.5/+8.1; top place +44.0/-8.5, groute +34.3/+4.7, ECO +42.8/+5.1
   * - lp-s1
     - lane and top
     - 0418a6d, edc4d16
     - routed, ECO stage (trial)
     - +23.7 lane, +55.8 top (flow)
     - 0
     - +8.1 lane, +5.1 top (flow)
     - not read
     - 0
     - 4,553 lane (sign-off), 28 then 32 lane clusters
     - lane sign-off PASS with 28 clusters; 16 lane spare pins blocked
   * - lp-s2
     - lane and top
     - 0297fd1
     - routed, ECO stage
     - +36.6 lane, +32.4 top
     - 0
     - +6.4 lane, +3.0 top
     - not read
     - 0
     - 4,563.4 lane, 5,489.9 top um2 cells
     - every spare pin reachable; ECO 1 on it missed by 13.6 ps
   * - lp-eco1-m1
     - lane
     - lp-s2, fa86e5d
     - metal-only ECO 1, four attempts
     - -13.6 best (sign-off)
     - -0.07 best
     - +6.4
     - n/a
     - 0
     - 0 cells added, removed, moved, resized
     - attempts -13.6, -41.1, -89.4, -51.1 ps
   * - lp-s3
     - lane and top
     - a3a4a32, 62d2bb8
     - routed, ECO stage
     - +37.7 lane, +64.7 top
     - 0
     - +7.5 lane, +2.4 top
     - not read
     - 0
     - 4,566.8 lane, 5,525.6 top um2 cells
     - two clusters a channel in the lane; top ECO stage keeps the stubs
   * - lp-eco1-m2
     - lane
     - lp-s3, 62d2bb8
     - metal-only ECO 1
     - +27.9
     - 0
     - +7.5
     - n/a
     - 0
     - 0 cells added, removed, moved, resized; 72 nets rerouted
     - masks M2 V1 V2 M3 V3 M4
   * - lp-eco2-m2
     - top
     - lp-s3, 62d2bb8
     - metal-only ECO 2
     - +64.7
     - 0
     - +2.4
     - n/a
     - 0
     - 0 cells added, removed, moved, resized; 19 nets rerouted
     - masks M2 V1 V2 M3 V3 M4
   * - release-1.3
     - all ten
     - 30d7341
     - make signoff at the release bars, PASS
     - +30.7 lane, +15.7 top, +24.9 grade lane, +43.0 grade top, +37.7 revision lane, +64.7 revision top, +27.9 revision ECO 1 lane, +64.7 revision ECO 2 top
     - 0
     - +10.0 lane, +6.4 top, +10.9 grade lane, +6.3 grade top, +7.5 revision lane, +2.4 revision top, +7.5 and +2.4 revision ECO revisions
     - as release-1.0, grade-g2, grade-g3, lp-s3, lp-eco1-m2 and lp-eco2-m2
     - 0
     - as release-1.2, lp-s3, lp-eco1-m2 and lp-eco2-m2 (every stage DEF equal)
     - the build's stage tables were written but not compared; every stage DEF is those runs'
   * - release-1.4
     - all ten
     - 2b57a93
     - make signoff at the release bars, PASS on nine; the ECO 2 top's router ended by the out-of-memory killer, PASS run alone
     - as release-1.3
     - 0
     - as release-1.3
     - as release-1.3
     - 0
     - as release-1.3 (every stage DEF equal)
     - the build's stage tables were written but not compared; every stage DEF is those runs'

The detailed router left no violation in any routed run, and every
global-route overflow was cleared by it. Runs lane-r6 and top-r3 timed the
layouts of lane-r5 and top-r2 again. The record of lane-r6 gives its figures
only as within 2% of runs/signoff.csv, whose lane row holds lane-r5's. The
clean clone is the ``make signoff`` run recorded with top-r3, which rebuilt
both levels from 570837f. Its record gives the top's slacks and the lane's
verdict (PASS), but no other figure.

Analyses of a recorded layout, such as eco-room, top-port-margins and the
crosstalk screens xt-s1, xt-s2 and xt-s3, are not runs and have no row (xt-s2's
two cure rounds on lp-s1 were trials of the ECO stage, not layouts of
record), nor has handoff-h1, which wrote and checked the
hand-off folders of the release databases without changing them. Run eco1-t1 took the lane ECO with a draft of the
rounding patch; its frozen check stopped because a new gate and its output
net had the same name, which the netlist reader refused, and it was stopped
before the later checks (eco1-r1.rst). The bench records eco1-f1,
eco2-bench, lane-reset, lat-p1, ties-p1 and ports-p1 ran only checks of
the sources and have no row.

Not recorded as runs: the synthesis trials of the RTL owners, which set the
column count (29,007 cells a lane at four columns, 34,374 at eight, lane
synthesis of a5dab5d) and the return-queue depth.
