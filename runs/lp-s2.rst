lp-s2: the low-power revision with spare cells
==============================================

The revision's layouts of record for both levels with spare cells, from
the flow of lp-r5 with three additions at the place and route stages
(flow/common/spares.tcl, flow/common/spare_access.tcl): each macro clock
gate locked beside its macro's clock pin before placement, spare clusters
locked after scan stitching, and a free M2 and M3 stub over every spare pin
through the detailed route. Six threads a level on cores 0 to 5
(``make lp-lane-eco lp-lane-gds lp-lane-views``, then the same for the top).
The stage DEFs are those of runs/lp-defs.sha256. The top's ECO stage, run
again after a change to its script that leaves the revision's path as it
was (the crosstalk cure block of xt-s2, off unless a cure list is given),
gave the same 6_final.def.

.. image:: lp-s2.png
   :width: 420

Spare maps (grid clusters blue, anchored clusters red, clusters with a
spare flip-flop ringed yellow):

.. image:: lp-s2-spares-lane.png
   :width: 420

.. image:: lp-s2-spares-top.png
   :width: 420

Trial lp-s1
-----------

The first build dropped every grid node that fell on a macro. The lane then
held 28 clusters, 24 on the grid, and a cell beside a weight bank lay
20.7 um from its nearest AO21. Taking the nearest free run for such nodes
instead gave 32 clusters and 15.6 um at most. lp-s1's access screen found
16 of the lane's 1,288 spare pins without a free M2 and M3 way in, all
outputs of two-input and AOI cells under the router's wiring, which led to
the stubs of lp-s2. No other figure moved by more than the runs' spread.

Spare tables
------------

From ``make lp-lane-spares lp-top-spares`` (scripts/spare_table.py). The
distance is the straight line from a cell's centre to the nearest spare of
the kind.

.. code-block:: text

   tfu_lane_lp: 32 clusters, 456 spare cells, 32364 standard cells measured
   kind                      count  area um2  farthest cell um
   AO21x1_ASAP7_75t_R           32      2.80              15.5
   AOI22xp5_ASAP7_75t_R         32      2.80              15.6
   BUFx4_ASAP7_75t_R            64      6.53              15.4
   INVx2_ASAP7_75t_R            64      3.73              15.5
   NAND2xp5_ASAP7_75t_R         64      3.73              15.5
   NOR2xp33_ASAP7_75t_R         64      3.73              15.5
   OAI22xp5_ASAP7_75t_R         32      2.80              15.6
   SDFHx1_ASAP7_75t_R            8      2.92              51.7
   TIEHIx1_ASAP7_75t_R          32      1.40              15.6
   TIELOx1_ASAP7_75t_R          32      1.40              15.6
   XOR2xp5_ASAP7_75t_R          32      4.20              15.5
   all                         456     36.04

   ordesa_tfu_lp: 45 clusters, 642 spare cells, 34347 standard cells measured
   kind                      count  area um2  farthest cell um
   AO21x1_ASAP7_75t_R           45      3.94              39.5
   AOI22xp5_ASAP7_75t_R         45      3.94              38.3
   BUFx4_ASAP7_75t_R            90      9.19              36.4
   INVx2_ASAP7_75t_R            90      5.25              35.8
   NAND2xp5_ASAP7_75t_R         90      5.25              37.2
   NOR2xp33_ASAP7_75t_R         90      5.25              37.7
   OAI22xp5_ASAP7_75t_R         45      3.94              38.7
   SDFHx1_ASAP7_75t_R           12      4.37              40.4
   TIEHIx1_ASAP7_75t_R          45      1.97              35.6
   TIELOx1_ASAP7_75t_R          45      1.97              35.4
   XOR2xp5_ASAP7_75t_R          45      5.90              39.1
   all                         642     50.96

The lane's grid keeps every cell within 15.6 um of each combinational kind.
At the top the farthest cells are the west ports' input buffers in the
rows under the descriptor FIFO macros, 36 to 40 um from a spare. Those rows
lie within 2 um of the lanes' north edge or of the FIFO macros, which the
clusters keep clear of.

The spare check passed on every saved stage of both levels (4_place,
5_cts, the routed stage and 6_final): 456 and 642 spares with their
masters, places, locks and tie nets. The access screen found all 1,288
lane and 1,815 top spare pins with a free M2 stub and an M3 stub above
it, and the router left no violation.

Macro clock gates
-----------------

Each macro clock gate is locked at the nearest free site to its clock pin.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - macro
     - lp-r5
     - lp-s2
   * - lane FIFO halves, weight banks (six gates)
     - 3.5 to 8.6 um
     - 2.7 to 2.9 um
   * - top reorder buffer, FIFO low half (four gates)
     - 3.5 to 8.6 um
     - 5.1 to 6.1 um
   * - top FIFO high half (two gates)
     - 21 um
     - 20.9 and 21.0 um

The FIFO high half's clock pins face the 5 um channel between the two FIFO
macros, which holds no rows, so the nearest site is east of the low half.

Sign-off
--------

Both levels were signed off with ``make lp-signoff-lane-lp`` and
``make lp-signoff-top-lp`` (``--release``). Every check passed on both but
the record of the figures that the spares moved (the lane's wire length by
2.4%, the top's cell area, own-cell power and setup slack), and the top's
levels check, which reads the lane's verdict. The figures below are those
runs'.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - figure
     - lane lp-r5
     - lane lp-s2
     - top lp-r5
     - top lp-s2
   * - setup slack, slow corner
     - +35.2 ps
     - +36.6 ps
     - +51.7 ps
     - +32.4 ps
   * - hold slack, fast corner
     - +5.7 ps
     - +6.4 ps
     - +4.3 ps
     - +3.0 ps
   * - power_mw (workload, typical)
     - 21.79 mW
     - 21.75 mW
     - 105.51 mW
     - 105.07 mW
   * - own cells' power (goal 12.0 mW)
     - n/a
     - n/a
     - 10.12 mW
     - 9.82 mW
   * - cell area (goals 4,600 and 5,800 um2)
     - 4,520.0 um2
     - 4,563.4 um2
     - 5,373.3 um2
     - 5,489.9 um2
   * - wire length
     - 210.0 mm
     - 204.9 mm
     - 426.7 mm
     - 421.3 mm
   * - static IR drop, worst rail
     - 0.178%
     - 0.178%
     - 0.654%
     - 0.653%
   * - mutants caught, all and control
     - 29/30, 20/20
     - 29/30, 20/20
     - 29/30, 20/20
     - 29/30, 20/20

The spares took 36 um2 of the lane's 43 um2 growth, and the placement
around the locked clusters the rest. At the top the spares are 51 um2 of
117 um2. The top's worst setup path at the slow corner now runs from the
``sres_ready`` port to the reorder buffer's output register
(``u_reorder.sres_data[47]``), with 32.4 ps to spare.

Crosstalk
---------

The crosstalk screen (``make top-crosstalk``, then ``make lp-top-crosstalk
XT_LAYOUT=build/ordesa_tfu_lp/6_final.def``; method in runs/xt-s1.rst)
flags 2,426 of this layout's 36,000 top nets over 25% of the supply,
against 2,940 of 44,460 at the release. Of the 1,960 nets into or over the
lanes 365 are flagged (212 at the release), and of the 791 nets that the
release's repair buffered there 234 (279 at the release). The cures of
xt-s2 did not bring the count down in two rounds on lp-s1, so this layout
carries none of them, and the item stays open in signoff/pending.
