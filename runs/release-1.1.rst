release-1.1: the release and the 1.2 GHz grade from a clean clone
=================================================================

``make signoff`` ran in a fresh clone of commit c86b52c with build/ a link
to an empty folder, from 00:58 to 02:50 (1 h 51 min wall clock, 8.4 GB at
most). It built the release's lane and top from RTL to GDS and views on
cores 0 to 5, applied ECO 1 and ECO 2, and built the 1.2 GHz grade's lane
and top beside them on cores 8 to 13, each at six threads as in their runs.
It wrote the hand-off folders of all six databases and the stage tables,
and then ran the sign-off command with ``--release`` and the project's own
checks in three groups side by side: the base (cores 0 to 4), the ECO
revisions (5 to 9) and the grade (10 to 14). The last line was
``28 passed, 0 failed``. Every sign-off run ended SIGNOFF PASS at the release bars,
with its record check passing against runs/signoff.csv
(release-1.1-signoff.txt).

The 17 stage DEFs of the release's four databases are byte for byte those
of release 1.0 (``sha256sum -c runs/release-1.0-defs.sha256`` in the build
folder), and the 15 stage DEFs of the grade are byte for byte those of the
layout runs grade-g2 and grade-g3 (``sha256sum -c runs/grade-defs.sha256``,
a list written by sha256sum in the build of those runs). The layouts are
therefore lane-r5, top-r4, eco1-r1 and eco2-r1 for the release, grade-g2
for the grade's lane and grade-g3 for the grade's top.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - figure
     - lane
     - top
     - ECO 1 lane
     - ECO 2 top
     - grade lane
     - grade top
   * - period (ns)
     - 0.943
     - 0.943
     - 0.943
     - 0.943
     - 0.833
     - 0.833
   * - verdict at the release bars
     - PASS, 29
     - PASS, 30
     - PASS, 30
     - PASS, 31
     - PASS, 29
     - PASS, 30
   * - setup, slow (ps)
     - +30.7
     - +15.7
     - +30.7
     - +15.7
     - +24.9
     - +43.0
   * - hold, fast (ps)
     - +10.0
     - +6.4
     - +10.0
     - +6.4
     - +10.9
     - +6.3
   * - static drop (% of VDD)
     - 0.325
     - 1.152
     - 0.325
     - 1.152
     - 0.369
     - 1.308
   * - mutants caught, all and control (%)
     - 93.3, 95.0
     - 96.7, 100
     - 90.0, 95.0
     - 93.3, 100
     - 93.3, 95.0
     - 96.7, 100
   * - power (mW)
     - 34.3
     - 175.7
     - 34.3
     - 175.7
     - 39.2
     - 199.6

Own checks passed in every group: flat timing in both modes at both
corners (the grade at +19.9 ps setup and +6.2 ps hold in function mode),
SLVT share (grade 24.3% and 14.9%), channels, floorplan and scan targets
(the grade's outline and all 288 lane and 1,062 top pins equal to the
released layouts', 18 and 37 items), scan shift through the lane's 4 and
the top's 22 chains, and the four-state reset check; the ECO group also
found ECO 1's lane abstract equal to the frozen one. The grade's
top counted 30 checks here against 29 in grade-g3, and the grade's lane 29
against 28 in grade-g2, because the record check, which a ``--record`` run
only writes, now compared the figures with runs/signoff.csv and passed.

Not run here: CI's early sign-off and the flow's equivalence check of the
placed lane, which CI runs for the release and the grade on every commit
(15 steps, 0 failed, 20 min on three cores for commit 5249560).
