release-1.0: make signoff from a clean clone
============================================

``make signoff`` ran in a fresh clone of commit abadbe5 with build/ a link
to an empty folder, from 13:09 to 15:02 (1 h 52 min wall clock, 8.3 GB at
most). It rebuilt the lane and the top from RTL to GDS and views, applied
ECO 1 to the new lane and ECO 2 to the new top, copied the hand-off views of
the four databases, and then ran the sign-off command and the project's own
checks on the base (cores 0 to 6) and on the ECO revisions (cores 7 to 13)
side by side. The last line was ``19 passed, 0 failed``, and every sign-off
run ended SIGNOFF PASS with its record check passing against
runs/signoff.csv (release-1.0-signoff.txt).

The rebuilt DEFs of the four databases are byte for byte those of lane-r5,
top-r4, eco1-r1 and eco2-r1, so the layouts of those runs are the
released ones. The lane's GDS has the same size as the earlier
one and differs in 1,434 bytes, which at the start of the file are record
dates; the GDS files were not compared shape by shape.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - lane
     - top
     - ECO 1 lane
     - ECO 2 top
   * - verdict
     - PASS, 29 checks
     - PASS, 30 checks
     - PASS, 30 checks
     - PASS, 31 checks
   * - setup, slow (ps)
     - +30.7
     - +15.7
     - +30.7
     - +15.7
   * - hold, fast (ps)
     - +10.0
     - +6.4
     - +10.0
     - +6.4
   * - static drop
     - 0.325%
     - 1.15%
     - 0.325%
     - 1.15%
   * - DRC markers beyond the stock rules
     - 0
     - 0
     - 0
     - 0
   * - cells added, removed, moved
     - n/a
     - n/a
     - 9, 9, 0
     - 4, 4, 0
   * - mutants, control
     - 27/30, 19/20
     - 29/30, 20/20
     - 26/30, 19/20
     - 28/30, 20/20

Own checks, on the base and again on the ECO revisions: flat timing across
the hierarchy in the function and shift modes at the slow and fast corners
(function: setup +13.0 ps, hold +7.5 ps, the same in both revisions), the
SLVT share (lane 11.0%, top 6.8%), the plain channels (widest 6.76 um), the
floorplan and scan targets (16 and 35 items), scan shift through the 4
lane chains and all 22 chains of the top, and the four-state reset check.
On the ECO revisions, the abstract written from the ECO 1 lane equals the
frozen one.

Not run here: CI's early sign-off and the flow's equivalence check, which
run in CI (the last CI run on the same code, a fresh clone of 30cbafd with an
empty HOME, passed 9 steps of 9 in 12 minutes).
