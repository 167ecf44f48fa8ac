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
     - sign-off
     - +35.6
     - 0
     - +11.3
     - 0
     - 0
     - 15,306 um2 core, 47.8%
   * - lane-r2
     - lane
     - 73ce3dc, d9bc541, 4 columns
     - sign-off
     - +55.0
     - 0
     - +11.6
     - 0
     - 0
     - 15,306 um2 core, 42.3%
   * - lane-r3
     - lane
     - 73ce3dc, 839c1d4, 4 columns
     - sign-off
     - +30.7
     - 0
     - +10.0
     - 0
     - 0
     - 13,474 um2 core, 47.9%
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
   * - top-r1
     - top
     - 7f46490, c660225
     - timing sign-off
     - +63.1
     - 0
     - +4.9
     - 0 after detailed route
     - 0 router
     - 332.64 x 205.20 um die
   * - top-r2
     - top
     - 73ce3dc, 300f9a8
     - sign-off, PASS
     - +9.8
     - 0
     - +1.6
     - 0 after detailed route
     - 0
     - 332.64 x 205.20 um die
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
   * - top-r3
     - top
     - 73ce3dc, d69fce7, bench a42456f
     - sign-off, PASS
     - +9.8
     - 0
     - +1.6
     - 0 after detailed route
     - 0
     - layout of top-r2

Not recorded as runs: the synthesis trials of the RTL owners, which set the
column count (29,007 cells a lane at four columns, 34,374 at eight, lane
synthesis of a5dab5d) and the return-queue depth.
