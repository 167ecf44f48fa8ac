eco-room: timing and placement room for the ECOs
================================================

ECO 1 changes the rounding inside the lane's tfu_round, and ECO 2 changes
each lane's tfu_credit_check in the top's walker. Both are made on the
routed databases, so we measured, before either is started, the slack of
the paths through those modules and the free rows beside them. The
databases are those of the base runs, lane-r5 and top-r2, as sign-off
exported and extracted them (build/signoff/tfu_lane_release, and
build/signoff/ordesa_tfu_release from run top-r3, which timed the top-r2
layout). Nothing was changed in them.

``scripts/eco_room.tcl`` loads the sign-off database, the corner's Liberty
(and the lane's view at the top), the function-mode SDC and the corner's
SPEF in one session a corner, in the same order as sign-off, and prints
the design's worst path of the corner's check ahead of each group's. It
reproduces sign-off's worst slacks to the tenth of a picosecond:

.. list-table::
   :header-rows: 1

   * - design, corner
     - setup, this script
     - hold, this script
     - setup, sign-off
     - hold, sign-off
   * - lane, slow
     - +30.7 ps
     - +30.4 ps
     - +30.7 ps
     - +30.4 ps
   * - lane, fast
     - +306.5 ps
     - +10.0 ps
     - +306.5 ps
     - +10.0 ps
   * - top, slow
     - +9.8 ps
     - +21.8 ps
     - +9.8 ps
     - +21.8 ps
   * - top, fast
     - +210.7 ps
     - +1.6 ps
     - +210.7 ps
     - +1.6 ps

Groups
------

* round: the 279 cells under u_round in the lane, timed through their
  outputs.
* credit_check_0 to _3: the cells under u_walker.g_lane[k].u_credit_check
  in the top (13 to 19 cells each), timed through their outputs.
* walker_step: the walker's 46 issue registers (credits, active, pace and
  turn), timed from their clocks and to their inputs. The step's paths through
  the credit check, eligibility and round robin start here or at the
  context registers, whose pair count feeds the check.

The free area counts the rows that lie wholly within 20 um of the group's
bounding box. Fill and decap cells count as free and every other cell, taps
included, as taken. Both final layouts have every gap of their rows filled,
so the free area is exactly the fill and decap area in every window, and an
ECO must take those cells out of the window before it places and fill again
after.

Slack and room
--------------

.. list-table::
   :header-rows: 1

   * - group
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
     - cell box (um)
     - rows area
     - free
   * - round (lane)
     - +198.1 ps
     - +109.1 ps
     - +533.4 ps
     - +44.5 ps
     - 124.90 1.89 145.15 38.34
     - 2,670 um2
     - 1,534 um2 (57%)
   * - credit_check_0
     - +37.4 ps
     - +125.8 ps
     - +446.6 ps
     - +56.0 ps
     - 202.28 97.47 206.06 98.82
     - 1,560 um2
     - 696 um2 (45%)
   * - credit_check_1
     - +44.6 ps
     - +168.5 ps
     - +446.0 ps
     - +79.8 ps
     - 200.61 101.52 207.52 102.60
     - 1,824 um2
     - 788 um2 (43%)
   * - credit_check_2
     - +50.9 ps
     - +145.3 ps
     - +448.1 ps
     - +65.5 ps
     - 202.82 87.48 205.85 89.10
     - 1,115 um2
     - 502 um2 (45%)
   * - credit_check_3
     - +43.8 ps
     - +140.3 ps
     - +443.8 ps
     - +61.8 ps
     - 203.80 92.88 207.47 93.96
     - 1,344 um2
     - 594 um2 (44%)
   * - walker_step
     - +37.4 ps
     - +35.2 ps
     - +443.8 ps
     - +11.9 ps
     - 201.10 85.05 209.84 104.76
     - 1,895 um2
     - 817 um2 (43%)

The windows of the four credit checks and the walker step overlap, because
the placement put all four checks within 8 um of each other in the spine, 200 to 210 um from the west edge. Their rows do not reach over the
lanes, so the windows of credit_check_2 and the walker step are cut at the
spine's south edge.

The round module has 198 ps of setup room, about a fifth of the period. Its
worst path runs from the normalization register through the module's
carry chain to the result register:

.. code-block:: text

   u_normalize.norm[118]$_DFFE_PP_/CLK  223.1
   u_round/remap2842/Y (OR4x1_ASAP7_75t_R)  399.2
   ...
   u_round/remap3165/Y (AO21x1_ASAP7_75t_R)  855.9
   res_data[10]$_DFFE_PP_/D  899.5   required 1097.6   slack 198.1 (MET)

The credit check is on the top's second-worst setup path, 37.4 ps, from a
credit register through lane 0's check, the grant and the port's address
mux to a cache request register:

.. code-block:: text

   u_walker.credits[3]$_DFF_P_/CLK  394.3
   u_walker.g_lane[0].u_credit_check/_12_/Y (OR4x1_ASAP7_75t_SL)  556.2
   u_walker.g_lane[0].u_credit_check/remap12628/Y (AO22x2_ASAP7_75t_SL)  654.7
   ...
   g_creq[1].u_creq.creq_addr[24]$_DFFE_PP_/D  1215.4   required 1252.8   slack 37.4 (MET)

The check's own four cells take 141 ps of it. ECO 2 replaces the trimming
comparison with a test for four free credits, which drops the multiplexer
from the issued pair count, so the change is not expected to lengthen this
path. Any buffer the ECO adds on it, however, comes out of 37 ps.

The worst hold of the walker step at the fast corner, +11.9 ps, is a scan
path (u_walker.credits[24] to the scan input of u_walker.pace[9]), which
neither ECO touches.

Round nets shared outside the module
------------------------------------

The round module's worst hold at the fast corner, +44.5 ps, is a scan path
that passes through one of its cells. In the routed lane, 67 nets driven
inside u_round have loads outside it, most of them the channel bits into
the result registers' input logic. Two are inverted copies of normalized
bits inside the module that the layout's repairs have shared with logic
outside, the normalization registers' own hold logic and the lane's scan
chain:

.. code-block:: text

   u_round/_148_  driver u_round/_396_  loads u_round/remap3160 B, u_round/_422_ A,
                  _53476_ B1 -> u_normalize.norm[35] D,
                  _33222_ A -> u_normalize.partial[1][2][36] SI
   u_round/_069_  driver u_round/_285_  loads u_round/_287_ A3, u_round/_272_ A, u_round/remap2945 D,
                  _47128_ B1 -> u_normalize.norm[88] D,
                  _33146_ A -> u_round/_287_ B3

ECO 1 must keep u_round/_396_ and u_round/_285_ driving those outside
loads, or the normalization register and the lane's scan chain break. An ECO that
rewrites u_round's cells wholesale would have to reconnect them.

Commands
--------

.. code-block:: text

   LEVEL=tfu_lane CORNER=slow LAYOUT=build/signoff/tfu_lane_release/layout/final.odb \
   SPEF=build/signoff/tfu_lane_release/parasitics/SS.spef \
     taskset -c 14 openroad -no_init -no_splash -exit -threads 1 scripts/eco_room.tcl

   LEVEL=ordesa_tfu CORNER=slow LAYOUT=build/signoff/ordesa_tfu_release/layout/final.odb \
   SPEF=build/signoff/ordesa_tfu_release/parasitics/SS.spef \
   BLOCK_LIB=build/tfu_lane/views/tfu_lane_slow.lib \
     taskset -c 14 openroad -no_init -no_splash -exit -threads 1 scripts/eco_room.tcl

The fast corner takes CORNER=fast, FF.spef and tfu_lane_fast.lib. A lane
session took about 2.5 minutes and a top session about 12. Sign-off extracts
each level once with the kit's one rule set, so its SS and FF files are the
same. The corners differ only by their Liberty.

Not checked
-----------

* The room is placement area only. Routing room over the windows was not
  measured.
* The walker's step registers also drive the context registers and the
  request ports, and a path that only passes the walker's combinational
  grant, without starting or ending at one of the 46 registers, is not in
  the walker_step group. It is in the credit_check groups if it passes a
  check.
* The shift mode and the typical corner were not timed.
