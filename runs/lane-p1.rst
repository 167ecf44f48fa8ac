lane-p1: first placed lane and its power grid
=============================================

RTL of a0810a1 (eight columns), flow of a0810a1, ``make lane-place lane-ir``
on 6 threads. Synthesis gave 34,561 cells, 4,433 registers, 4,660 um2 of
cells and 1,870 um2 of SRAMs. The outline was sized from it for 48% after
scan, tree and repair: 174.96 x 87.48 um.

Static IR at placement
----------------------

The drop analysis ran on the placed lane with vectorless activity (about
92 mW, the SRAMs at 3.5 mW a 256x64 and 2.5 mW a 64x64), fed at the M6
supply pins. With the kit's stock grid (0.12 um M5 pairs every 5.4 um) the
worst drop was 8.5 mV, 1.2% of 0.7 V, against the lane's share of 0.5%.
The drop sat along thin M5 between the SRAM ends, so we widened the M5 pairs
to 0.216 um at 2.7 um and added an M6 strap every 2.7 um.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
   * - stock M5 pairs, 0.12 um every 5.4 um
     - 8.5 mV
     - not recorded
   * - 0.216 um pairs every 2.7 um, M6 every 2.7 um
     - 2.94 mV (0.42%)
     - 2.47 mV (0.35%)

Timing at placement
-------------------

Slow corner, 5% derates, 28 ps uncertainty, scan flops, ideal clock: WNS
+6.8 ps, TNS 0, utilization 46.6%, SLVT 8.2% of cells. Hold, shift mode and
the fast corner were not timed at this stage.
