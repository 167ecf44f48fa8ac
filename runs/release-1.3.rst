release-1.3: all ten databases from a clean clone, with the revision's spare cells and metal-only ECOs
======================================================================================================

``make signoff`` ran in a fresh clone of commit 30d7341 with build/ a link
to an empty folder, from 18:53 to 21:35 (2 h 41 min wall clock, 7.8 GB at
most for make and the processes it waited on). It built, at six threads
each, the release's lane and top from RTL to GDS and views and applied ECO
1 and ECO 2 on cores 0 to 4, the 1.2 GHz grade's two levels on cores 5 to
9, and the low-power revision's two levels with spare cells followed by
both metal-only ECO revisions on cores 10 to 14. It wrote the hand-off
folders of all ten databases and the stage tables, and then ran the
sign-off command with ``--release`` and the project's own checks in five
groups side by side on three cores each: the base (cores 0 to 2), the ECO
revisions (3 to 5), the grade (6 to 8), the revision (9 to 11) and the
metal-only ECO revisions (12 to 14). The last line was ``69 passed, 0
failed``. Every sign-off run ended SIGNOFF PASS at the release bars, with
its record check passing against runs/signoff.csv
(runs/release-1.3-signoff.txt). Beside it, at a lower priority, ran the
simulator's builds of ECO 2's mended bench on the revision's ECO 2
netlists and RTL, and sign-off's bench check of both ECO 2 configurations
(README, weaknesses).

Each group first compared its stage DEFs with a list of checksums: the
release's 17 with release 1.0's (runs/release-1.0-defs.sha256), the
grade's 15 with those of grade-g2 and grade-g3 (runs/grade-defs.sha256),
the revision's 15 with those of lp-s3 (runs/lp-defs.sha256) and the
metal-only ECO revisions' two final DEFs with those of lp-eco1-m2 and
lp-eco2-m2 (runs/lp-eco-defs.sha256). All 49 were equal, so the layouts
are lane-r5, top-r4, eco1-r1 and eco2-r1 for the release, grade-g2 and
grade-g3 for the grade, lp-s3 for the revision and lp-eco1-m2 and
lp-eco2-m2 for its metal-only ECO revisions.

Figures from the sign-off command's reports of this run (setup at the slow
corner and hold at the fast one, function mode; power at the typical
corner with the workload's activity):

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - database
     - period (ns)
     - verdict
     - setup (ps)
     - hold (ps)
     - power (mW)
     - cell area (um2)
   * - ``tfu_lane``
     - 0.943
     - PASS, 29
     - +30.7
     - +10.0
     - 34.29
     - 4,541.5
   * - ``ordesa_tfu``
     - 0.943
     - PASS, 30
     - +15.7
     - +6.4
     - 175.68
     - 6,178.4
   * - ``tfu_lane_eco1``
     - 0.943
     - PASS, 30
     - +30.7
     - +10.0
     - 34.29
     - 4,541.5
   * - ``ordesa_tfu_eco2``
     - 0.943
     - PASS, 31
     - +15.7
     - +6.4
     - 175.68
     - 6,178.4
   * - ``tfu_lane_1200``
     - 0.833
     - PASS, 29
     - +24.9
     - +10.9
     - 39.23
     - 4,722.1
   * - ``ordesa_tfu_1200``
     - 0.833
     - PASS, 30
     - +43.0
     - +6.3
     - 199.60
     - 6,089.6
   * - ``tfu_lane_lp``
     - 0.943
     - PASS, 29
     - +37.7
     - +7.5
     - 21.68
     - 4,566.8
   * - ``ordesa_tfu_lp``
     - 0.943
     - PASS, 30
     - +64.7
     - +2.4
     - 104.82
     - 5,525.6
   * - ``tfu_lane_lp_eco1``
     - 0.943
     - PASS, 30
     - +27.9
     - +7.5
     - 21.68
     - 4,566.8
   * - ``ordesa_tfu_lp_eco2``
     - 0.943
     - PASS, 31
     - +64.7
     - +2.4
     - 104.82
     - 5,525.6

Static drop at the worst rail: 0.325% (release lane and ECO 1 lane),
1.152% (release top and ECO 2 top), 0.369% and 1.308% (grade), 0.178%
(revision lane and its ECO 1) and 0.650% and 0.651% (revision top and its
ECO 2). Each figure equals that of the run that recorded the layout.

The revision's goals passed at the release bars on its layouts with spare
cells: lane power 21.68 mW (at most 23.0) and cell area 4,566.8 um2 (at
most 4,600); top power 104.82 mW (at most 113.0), its own cells' clock,
sequential and combinational power 9.87 mW (at most 12.0) and cell area
5,525.6 um2 (at most 5,800); both outlines within their floor and ceiling.
The metal-only ECO revisions met their goals of no cell added, removed,
moved or resized at both levels, with the frozen checks of their routed
bases passing. Mutants caught (all, then control; bars 85% and 70%): the release's lane 28
of 30 and 19 of 20, its top 29 of 30 and 20 of 20, ECO 1's lane 27 of 30
and 19 of 20, ECO 2's top 28 of 30 and 20 of 20, the grade as the release's
base, the revision 29 of 30 and 20 of 20 at both levels, and its metal-only
ECO revisions 28 of 30 and 20 of 20 at both levels.

Own checks passed in every group: flat timing in both modes at both
corners (the revision at +31.0 ps setup and +14.6 ps hold at the slow
corner and +238.9 and +5.1 ps at the fast one in function mode, +29.0 and
+9.5 ps of hold in shift mode; its metal-only ECO revisions at +18.5 ps of
setup and otherwise the same), SLVT share, channels, floorplan and scan
targets (the revision's outline and every lane and top pin equal to the
released layouts', and the 513 lane and 642 top spare cells left out of
the scan check), scan shift through the lane's 4 and the top's 22 chains,
the four-state reset check, and the power tables by class of the release
and of the revision, whose rows added up to the sign-off's power_mw. The
ECO group found ECO 1's lane abstract equal to the frozen one, and the
metal-only group found the metal-only ECO 1 lane's abstract equal to the
revision's. The revision's group checked its spare cells after every
stage at both levels (513 and 642, none used), reached every spare pin on
M2 and M3 (1,449 and 1,815), and saw the spare check fail on a resized
and a moved spare, the scan check fail on a spare flop off its chain and
the access screen find 39 blocked pins in a lane with one cluster walled
in. The metal-only group found 31 and 8 spares used by the changes, every
other spare in place, and M2, V1, V2, M3, V3 and M4 as the only masks
changed at each level. The directed core reset case passed on the
revision's RTL and on its final netlists and the error records case on its
RTL, and the metal-only group ran each ECO revision's bench (twelve runs,
the credits case among ECO 2's) with both directed cases on its RTL, all
passing.

Every hand-off folder was written with its manifest and its abstract
check: six checks for each lane and nine for each top, among them that all
132 M9 straps of the top's DEF are supply pin shapes of their nets in the
abstract (release, ECO 2, grade, revision and revision ECO 2 tops).

Not run here: CI's early sign-off and function steps, the lanes'
equivalence check of the placed netlists, the formal proofs of the
revision's gates and their bad inputs, the equivalence of its
register-gated modules with the release's RTL, the bad-input copies of the
directed cases and the crosstalk screen. CI runs all but the screen on
every commit (28 steps, 0 failed: 42 min for commit a8d92dc before
this run, 32 min for commit 6bd6407 after it). The screen
of lp-s3's top was run on its own (runs/lp-s3.rst) and its item stays
open in signoff/pending.
