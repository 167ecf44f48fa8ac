release-1.0.1: make signoff at the release bars from a clean clone
==================================================================

``make signoff`` ran in a fresh clone of commit 2ef7ea9 with build/ a link
to an empty folder, from 18:50 to 20:23 (1 h 33 min wall clock, 9.0 GB at
most). It rebuilt the lane and the top from RTL to GDS and views, applied
ECO 1 and ECO 2, wrote the hand-off folders with both abstracts and their
manifests, collected the stage figures of the four databases, and ran the
sign-off command with ``--release`` and the project's own checks on the
base (cores 0 to 6) and on the ECO revisions (cores 7 to 13) side by side.
The last line was ``19 passed, 0 failed``. Every sign-off run ended
SIGNOFF PASS at the release bars, with its record check passing against
runs/signoff.csv (release-1.0.1-signoff.txt).

All 17 stage DEFs of the four databases are byte for byte those of
release 1.0 (``sha256sum -c runs/release-1.0-defs.sha256`` in the build
folder, a list written by sha256sum in release 1.0's build folder), so the
released layouts are still lane-r5, top-r4, eco1-r1 and eco2-r1. What
changed since release 1.0 is the testbench (the lane-alone reset case and
ECO 2's bench, runs/lane-reset.rst and runs/eco2-bench.rst), the hand-off
folders (runs/handoff-h1.rst), the stage figures and the release bars.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - lane
     - top
     - ECO 1 lane
     - ECO 2 top
   * - verdict at the release bars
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
   * - flat setup and hold (ps)
     - with the top
     - +13.0, +7.5
     - with the top
     - +13.0, +7.5
   * - SLVT share
     - 11.0%
     - 6.8%
     - 11.0%
     - 6.8%
   * - mutants, all and control (release 1.0)
     - 28/30, 19/20 (27/30)
     - 29/30, 20/20
     - 27/30, 19/20 (26/30)
     - 28/30, 20/20
   * - abstract check, manifest
     - 6 of 6, written
     - 6 of 6, written
     - 6 of 6, written
     - 6 of 6, written

The lane's mutant of ``dsc_valid_q`` without its reset is now caught by the
lane-alone case of ``reset_core`` (mutant 20 in the lane's list), in the
lane and in ECO 1's lane. The other survivors are those listed in the
README. Own checks on both revisions: channels (4.32 um between the lanes
of a row, 6 channels at most 8 um), floorplan and scan targets (16 and 35
items), scan shift through the lane's 4 chains and the top's 22, the
four-state reset check, and the ECO 1 lane's abstract equal to the frozen
one. The stage table read all twelve stage reports of the four databases.
A stage report with an unreadable line (``overflow M4 x6``) or a missing
file stops ``scripts/stage_table.py`` with the file and line, which was
seen once on a copy of the top's global-route report before the run.

Not run here: CI's early sign-off and the flow's equivalence check, which
run in CI.

Stage figures
-------------

The layout tool's own figures of every saved stage, read afresh from the
saved databases (release-1.0.1-stages.csv, written by
``scripts/stage_table.py``). Setup is at the slow corner and hold at the
fast one, in ps. Placement times the clocks as ideal.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - stage
     - lane setup / hold
     - lane cells, area (um2)
     - top setup / hold
     - top cells, area (um2)
     - router violations
   * - placement
     - +8.2 / -4.9
     - 31,013, 4,365.4
     - +63.9 / -8.3
     - 31,830, 5,261.3
     - n/a
   * - clock tree
     - +37.7 / +8.0
     - 32,231, 4,507.1
     - +29.1 / +6.8
     - 33,599, 5,406.2
     - n/a
   * - global route, after repair
     - +17.0 / +11.6
     - 32,593, 4,541.5
     - +20.9 / +5.0
     - 41,881, 6,100.1
     - n/a
   * - detailed route
     - +25.3 / +10.2
     - 32,593, 4,541.5
     - +27.9 / +0.5
     - 41,881, 6,100.1
     - 0 and 0
   * - ECO stage
     - +25.3 / +10.2
     - 32,593, 4,541.5
     - +10.3 / +6.7
     - 42,908, 6,178.4
     - 0 and 0

The ECO revisions read as their bases (ECO 1 lane +25.3 / +10.2 ps, ECO 2
top +10.3 / +6.7 ps, no router violation), since each adds and removes as
many cells and neither touches a worst path. The top's ECO stage repairs
slew and load and then setup and hold to 5 ps (top-r4.rst), which leaves
its worst setup path at +10.3 ps in the tool's own timing. Sign-off reads
the final top at +15.7 ps.

Congestion at global route
--------------------------
The maps show the global router's tracks taken (wires and blockages) over
the tracks present in every gcell, one panel a routing layer (M2 to M6 in
the lane, M2 to M7 at the top, left to right and top to bottom). Blue to
green is under 70%, yellow under 90%, orange under 100%, brown exactly
100% (mostly blockage: macros, straps and the routing blockages over the
lanes) and red over 100%.

.. image:: release-1.0.1-congestion-top.png
   :width: 640

.. image:: release-1.0.1-congestion-lane.png
   :width: 640

At the top, the spine is the tightest region and its horizontal layers
bind. From 140 to 240 um, where the walker, the cache request ports and
the west end of the return crossbar are placed, M4 and M6 are 85 to 95% full on average
and 45 to 68% of their gcells stand at 90% or more, while M3, M5 and M7
stay at 57 to 68%. Nine of the 13 gcells over capacity after the repair
(M4 6, M6 7) lie between 160 and 225 um in the spine, three at 62 um
beside the spine's macros, and one on M6 at the die's north edge above
lane 0. The detailed router cleared them all. The channels between the
lanes of a row are 33 to 57% full on average, with no gcell over, so they
have room left.

The cache-port wires that cross the lanes do so on M7 alone, since M1 to M6
are closed over the lanes. Over the north lanes from 80 to 240 um, M7 is
76 to 79% full, against about 50% elsewhere over the lanes, which is the
supply straps' share; over the south lanes the same stretch is 54 to 58%.
The north crossing therefore takes about 28 points of M7 and has a fifth
of the layer left, so more cache-port wires on that side would need a
second layer over the lanes or a wider spine.

The lane has no overflow. Its bands between the end macros and the
multiplier columns are 31 to 38% full on average on every layer. Away
from the end macros, whose area reads about 80% full as blockage on M2 to
M4, the fullest place is the south port edge, where M2, M4 and M6 reach 70
to 80% under the pins at 50 um and from 100 to 130 um.
