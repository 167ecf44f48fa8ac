grade-g1: trial of the 1.2 GHz speed grade
==========================================

The trial built the released base RTL at a core clock of 0.833 ns with the
release's flow and settings, scan flops, clock gates, 5% OCV and the 28 ps
setup uncertainty (commit 340c46e, ``make grade-lane-eco`` and
``make grade-top-eco`` on six threads). Only the function-mode constraints
differ: the lane boundary is 416 ps a side, and the top keeps the
specification's port delays in ps. Both levels were taken through routing
and the ECO stage, since a whole level takes under ten minutes.

Synthesis
---------

The registers are those of the release, so no flop was added and the top's
scan room is untouched. The extra cells are faster and wider logic at the
shorter period, and SLVT rose from 6.6% to 12.2% of the lane's cells.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 20 18

   * - level
     - kit cells, release
     - kit cells, grade-g1
     - cell area (um2)
     - registers
   * - lane
     - 29,003
     - 30,553 (+5.3%)
     - 5,762 to 5,904
     - 3,802 in both
   * - top
     - 24,015
     - 24,435 (+1.7%)
     - 30,197 to 30,910
     - 7,954 in both

Worst path of each class
------------------------

Slack in ps at the slow corner from the path-class report
(flow/common/path_classes.tcl), with the Manhattan length of the data path
from the launching clock pin in um. Placement has ideal clocks. Global route
and the final database have propagated clocks, and the final one extracted
parasitics.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - lane class
     - placement
     - global route
     - final
   * - SRAM outputs to their registers
     - +345.8
     - +333.9
     - +313.9
   * - columns (2D weight times texel)
     - +26.7
     - +30.6
     - +32.8
   * - 2D weight
     - +32.4
     - +27.9
     - +38.8
   * - accumulate
     - +36.6
     - +23.7
     - +30.5
   * - reciprocal
     - +37.0
     - +19.3
     - +22.7
   * - normalization and rounding
     - +22.6
     - +20.3
     - +27.7
   * - sequencer
     - +48.6
     - +37.0
     - +39.6

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - top class
     - placement
     - global route
     - final (length)
   * - texel return port 0 to its queue
     - +73.7
     - +29.1
     - +54.7 (261 um)
   * - texel return port 1
     - +80.4
     - +33.2
     - +43.0 (125 um)
   * - texel return port 2
     - +91.1
     - +28.9
     - +49.4 (126 um)
   * - texel return port 3
     - +116.4
     - +32.8
     - +53.2 (115 um)
   * - gated handshake outputs
     - +70.3
     - +35.4
     - +57.7 (112 um)
   * - cache request outputs
     - +94.5
     - +79.0
     - +89.9 (134 um)
   * - result outputs
     - +63.5
     - +38.6
     - +64.1 (182 um)
   * - walker step with its credit check
     - +60.0
     - +39.8
     - +56.3 (105 um)
   * - crossbar to the lanes
     - +52.7
     - +70.3
     - +101.2 (156 um)

Every class met 0.833 ns. The whole levels ended at +22.7 ps setup and
+10.7 ps hold (lane) and +37.5 ps and +5.7 ps (top) in the flow's own
timing. The SRAM outputs are registered next to each macro already, so the
plan's register stage at the columns is not needed. The gated handshake
outputs pass with 58 ps, because every interface of the release already
takes its own copy of the gate's enable (``core_gate_open``) next to its
pins. The longest port path is port 0's texel return: its pins stand at
x = 92 um on the north edge, and the placer put its queue at x = 238 um,
east of port 3's pins, which is the distance the plan names.

Global routing left 7 gcells of overflow at the top (M2 1, M6 6), all in
the spine, against 13 in the released top, and none in the lane.

.. image:: grade-g1-top-place.png
   :width: 420

.. image:: grade-g1-congestion-top.png
   :width: 640

Found and not signed off
------------------------

The pin placer follows the netlist, and the grade's netlist is not the
release's, so 190 of the lane's pins and 126 of the top's west-edge pins
stood elsewhere than in the released layouts, which the floorplan check's
comparison with the released layout reports. The grade needs the released
pin places, so this run was not signed off. Its lane sign-off was started
and stopped. The next run takes every pin from the released floorplans
(grade-g2).
