release-1.2: the release, the 1.2 GHz grade and the low-power revision from a clean clone
==========================================================================================

``make signoff`` ran in a fresh clone of commit 72fd2b4 with build/ a link
to an empty folder, from 07:55 to 11:03 (3 h 8 min wall clock, 7.9 GB at
most). It built the release's lane and top from RTL to GDS and views and
applied ECO 1 and ECO 2 on cores 0 to 4, and built the 1.2 GHz grade's
two levels on cores 5 to 9 and the low-power revision's two levels on
cores 10 to 14 beside them, each at six threads as in their runs. It wrote
the hand-off folders of all eight databases and the stage tables, and then
ran the sign-off command with ``--release`` and the project's own checks in
four groups side by side: the base (cores 0 to 3), the ECO revisions (4 to
7), the grade (8 to 11) and the revision (12 to 14). The last line was
``47 passed, 0 failed``. Every sign-off run ended SIGNOFF PASS at the release bars,
with its record check passing against runs/signoff.csv
(release-1.2-signoff.txt). CI ran on the same machine for part of the
time, which lengthened the run.

Each group first compared its stage DEFs with a list of checksums: the
release's 17 with release 1.0's (runs/release-1.0-defs.sha256), the
grade's 15 with those of grade-g2 and grade-g3 (runs/grade-defs.sha256)
and the revision's 15 with those of lp-r5 (runs/lp-defs.sha256). All 47
were equal, so the layouts are lane-r5, top-r4, eco1-r1 and eco2-r1 for
the release, grade-g2 and grade-g3 for the grade and lp-r5 for the
revision.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 10 10 10 10 12 12

   * - figure
     - lane
     - top
     - ECO 1 lane
     - ECO 2 top
     - grade lane
     - grade top
     - revision lane
     - revision top
   * - period (ns)
     - 0.943
     - 0.943
     - 0.943
     - 0.943
     - 0.833
     - 0.833
     - 0.943
     - 0.943
   * - verdict at the release bars
     - PASS, 29
     - PASS, 30
     - PASS, 30
     - PASS, 31
     - PASS, 29
     - PASS, 30
     - PASS, 29
     - PASS, 30
   * - setup, slow (ps)
     - +30.7
     - +15.7
     - +30.7
     - +15.7
     - +24.9
     - +43.0
     - +35.2
     - +51.7
   * - hold, fast (ps)
     - +10.0
     - +6.4
     - +10.0
     - +6.4
     - +10.9
     - +6.3
     - +5.7
     - +4.3
   * - static drop (% of VDD)
     - 0.325
     - 1.152
     - 0.325
     - 1.152
     - 0.369
     - 1.308
     - 0.178
     - 0.654
   * - power (mW)
     - 34.3
     - 175.7
     - 34.3
     - 175.7
     - 39.2
     - 199.6
     - 21.8
     - 105.5
   * - cell area (um2)
     - 4,541
     - 6,178
     - 4,541
     - 6,178
     - 4,722
     - 6,090
     - 4,520
     - 5,373

The revision's goals passed at the release bars: lane power 21.79 mW (at
most 23.0) and cell area 4,520 um2 (at most 4,600); top power 105.51 mW (at
most 113.0), its own cells' clock, sequential and combinational power
10.12 mW (at most 12.0) and cell area 5,373 um2 (at most 5,800); both
outlines within their floor and ceiling. Mutants: lane 29 of 30 and 20 of
20, top 29 of 30 and 20 of 20; the two survivors are those of the README's
weaknesses.

Own checks passed in every group: flat timing in both modes at both
corners (the revision at +29.6 ps setup and +21.0 ps hold at the slow corner
and +236.5 and +5.0 ps at the fast one in function mode, +27.3 and +5.3 ps
of hold in shift mode), SLVT share, channels, floorplan and
scan targets (the revision's outline and every lane and top pin equal to
the released layouts'), scan shift through the lane's 4 and the top's 22
chains, the four-state reset check, and the power tables by class of the
release and of the revision, whose rows added up to the sign-off's
power_mw. The ECO group also found ECO 1's lane abstract equal to the
frozen one. The revision's group ran the directed core reset case on the
revision's RTL and on its final netlists, and the error records case on
its RTL, and both passed.

Not run here: CI's early sign-off, the lanes' equivalence check of the
placed netlists, the formal proofs of the revision's gates and their bad
inputs, the equivalence of its register-gated modules with the release's
RTL, and the bad-input copies of the directed cases, which CI runs on every
commit (25 steps, 0 failed, 34.5 min for commit 5487efd in a fresh clone with
an empty HOME, beside this run).
