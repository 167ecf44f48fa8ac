lp-s3: the revision's layouts of record with spare cells
========================================================

The flow of lp-s2 (runs/lp-s2.rst) with two changes, both read from the
metal-only ECO runs on lp-s2:

* Two spare clusters beside each channel's rounding logic in the lane, in
  place of one (``LANE_SPARE_ANCHORS``). ECO 1 mapped on the spare kinds
  takes four NOR2 and two NAND2 a channel, and a cluster holds two of each.
  On lp-s2 channels 0 and 2 shared the clusters within reach, each channel's
  logic was spread over clusters 13 to 20 um apart, and ECO 1 missed setup
  at the slow corner by 13.6 ps in its best of four attempts
  (runs/lp-eco1-m1.rst).
* The top's ECO stage keeps the spare pins' M2 and M3 stubs through its
  detailed route, as the route stage does. Its incremental route had
  covered one stub (``spare_c34_aoi22/B1``) in the first build of lp-s3.
  The lane's ECO stage left every stub free and was not changed.

Six threads a level (``make lp-lane-eco lp-lane-gds lp-lane-views``, then
the same for the top). The stage DEFs are those of runs/lp-defs.sha256.

.. image:: lp-s3.png
   :width: 420

Spare maps (grid clusters blue, anchored clusters red, clusters with a
spare flip-flop ringed yellow):

.. image:: lp-s3-spares-lane.png
   :width: 420

.. image:: lp-s3-spares-top.png
   :width: 420

Spare tables
------------

From ``make lp-lane-spares lp-top-spares``. The distance is the straight
line from a cell's centre to the nearest spare of the kind.

.. code-block:: text

   tfu_lane_lp: 36 clusters, 513 spare cells, 32458 standard cells measured
   kind                      count  area um2  farthest cell um
   AO21x1_ASAP7_75t_R           36      3.15              15.7
   AOI22xp5_ASAP7_75t_R         36      3.15              15.7
   BUFx4_ASAP7_75t_R            72      7.35              15.4
   INVx2_ASAP7_75t_R            72      4.20              15.5
   NAND2xp5_ASAP7_75t_R         72      4.20              15.4
   NOR2xp33_ASAP7_75t_R         72      4.20              15.5
   OAI22xp5_ASAP7_75t_R         36      3.15              15.5
   SDFHx1_ASAP7_75t_R            9      3.28              51.8
   TIEHIx1_ASAP7_75t_R          36      1.57              15.5
   TIELOx1_ASAP7_75t_R          36      1.57              15.6
   XOR2xp5_ASAP7_75t_R          36      4.72              15.5
   all                         513     40.55

   ordesa_tfu_lp: 45 clusters, 642 spare cells, 34331 standard cells measured
   kind                      count  area um2  farthest cell um
   AO21x1_ASAP7_75t_R           45      3.94              39.6
   AOI22xp5_ASAP7_75t_R         45      3.94              38.3
   BUFx4_ASAP7_75t_R            90      9.19              36.4
   INVx2_ASAP7_75t_R            90      5.25              35.8
   NAND2xp5_ASAP7_75t_R         90      5.25              37.2
   NOR2xp33_ASAP7_75t_R         90      5.25              37.7
   OAI22xp5_ASAP7_75t_R         45      3.94              38.7
   SDFHx1_ASAP7_75t_R           12      4.37              40.5
   TIEHIx1_ASAP7_75t_R          45      1.97              35.6
   TIELOx1_ASAP7_75t_R          45      1.97              35.4
   XOR2xp5_ASAP7_75t_R          45      5.90              39.1
   all                         642     50.96

The lane keeps every cell within 15.7 um of each combinational kind. At the
top the farthest cells are the west ports' input buffers in the rows under
the descriptor FIFO macros, which lie within 2 um of the lanes' north edge
or of the FIFO macros, where no cluster stands. The spare check passed on
every saved stage of both levels, with 513 and 642 spares, and the access
screen found all 1,449 lane and 1,815 top spare pins with a free M2 stub and
an M3 stub above it. The macro clock gates stand as in lp-s2 (2.7 to 2.9 um
from their pins in a lane, 5.1 to 6.1 um at the top, and 20.9 and 21.0 um
for the FIFO high half's two).

Sign-off
--------

The lane's figures were recorded with
``signoff run signoff/tfu_lane_lp.toml --only placement,routing,power,slack,constrained,exceptions --record``
and the top's with two such runs (the second with power and goals once the
lane's release run existed). Then both levels were signed off with
``--release`` (runs/lp-s3-lane-signoff.txt, runs/lp-s3-top-signoff.txt: SIGNOFF PASS with 29 and 30 checks).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - figure
     - lane lp-r5
     - lane lp-s3
     - top lp-r5
     - top lp-s3
   * - setup slack, slow corner
     - +35.2 ps
     - +37.7 ps
     - +51.7 ps
     - +64.7 ps
   * - hold slack, fast corner
     - +5.7 ps
     - +7.5 ps
     - +4.3 ps
     - +2.4 ps
   * - power_mw (workload, typical; goals 23.0 and 113.0 mW)
     - 21.79 mW
     - 21.68 mW
     - 105.51 mW
     - 104.82 mW
   * - own cells' power (goal 12.0 mW)
     - n/a
     - n/a
     - 10.12 mW
     - 9.87 mW
   * - cell area (goals 4,600 and 5,800 um2)
     - 4,520.0 um2
     - 4,566.8 um2
     - 5,373.3 um2
     - 5,525.6 um2
   * - wire length
     - 210.0 mm
     - 205.9 mm
     - 426.7 mm
     - 429.0 mm
   * - static IR drop, worst rail
     - 0.178%
     - 0.178%
     - 0.654%
     - 0.650%
   * - mutants caught, all and control
     - 29/30, 20/20
     - 29/30, 20/20
     - 29/30, 20/20
     - 29/30, 20/20

The lane's cell area grew by 46.8 um2, of which the spares are 40.6 um2,
and stays 13 um2 under the 4,580 um2 at which the plan would thin the grid.
The top's grew by 152 um2, the spares 51 um2 of it. The top's worst setup
path at the slow corner runs inside the dispatcher (``u_dispatch.product[0]``
to ``u_dispatch.head[23]``), and its worst hold at the fast corner is a scan
shift path between two entries of a crossbar queue.

The power tables by class of both levels (``make lp-power-lane
lp-power-top``) are lp-s3-power-lane.rst and lp-s3-power-top.rst beside
this record. The project's own checks of the revision passed on lp-s3:
flat timing in both modes at both corners (function +31.0 ps setup at the
slow corner and +5.1 ps hold at the fast one), the SLVT share, the top's
channels, the floorplan and scan targets with every pin equal to the
released layouts and the spares left out of the scan check, scan shift
through all 22 chains, the four-state reset, the directed core reset case
on the RTL and final netlists, the error records case, and the spare,
scan and access checks' failing cases (``make signoff-steps`` with the
revision's steps, 17 passed, 0 failed).

Crosstalk
---------

The crosstalk screen (``make lp-top-crosstalk
XT_LAYOUT=build/ordesa_tfu_lp/6_final.def XT_OUT=build/ordesa_tfu_lp/crosstalk_s3``,
method in runs/xt-s1.rst), run on this top after its layout was recorded,
flags 2,238 of its 35,976 nets over 25% of the supply (157.5 mV at the slow
corner), against 2,426 on lp-s2 and 2,940 of 44,460 at the release. The
worst estimate is 328.3 mV (``net2746``, a BUFx4 repair buffer's net with
162 aggressors). Of the 1,960 nets into or over the lanes 285 are flagged
(163 of the 1,144 with a lane pin), and of the 785 nets that the release's
repair buffered there 194 (123 with a lane pin, 71 over a lane). For 71
flagged nets the estimate with no driver resistance at all is still over
the threshold. This layout carries no cure (runs/xt-s2.rst), and the item
stays open in signoff/pending. With timing windows (runs/xt-s3.rst) 1,560
nets stay over the threshold, 138 of them with a lane pin (1,318 and 43 at
the release). Excerpt of the summary::

    nets_screened 35976
    nets_over_threshold 2238
    worst_mv 328.3
    lane_nets_over_threshold 285
    release_nets_over_threshold 194
    nets_over_threshold_at_floor 71
    nets_over_20pct 3608
    nets_over_30pct 1199
