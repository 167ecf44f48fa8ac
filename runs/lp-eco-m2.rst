lp-eco1-m2 and lp-eco2-m2: ECO 1 and ECO 2 in metal alone on lp-s3
===================================================================

ECO 1 (rounding to even) and ECO 2 (four free credits before an issue)
were made again on the revision's layouts of record, run lp-s3, with the
release's RTL patches and the define ``TFU_LOW_POWER``
(``make lp-eco1-synth lp-eco1 lp-eco1-gds lp-eco1-views``, then the same for
ECO 2 with ``lp-eco2-abstract``; six threads). The stage is the one of
runs/lp-eco1-m1.rst with its timing-driven options off. On lp-s2 that stage
missed ECO 1's setup by 13.6 ps at the slow corner, and lp-s3 adds a second
spare cluster beside each channel's rounding logic.

Patch and mapping
-----------------

The patch finder compared every register and macro input of the base's
netlist with the patched RTL's synthesis on 4,096 patterns. The lane's base
differs at 32 inputs (the four channels' result bits that a tie can
change), the top's at 367, and both patched databases at none.

.. code-block:: text

   round0: 2 new gates replace u_round/_419_/Y
   round1: 2 new gates replace u_round/_351_/Y
   round2: 2 new gates replace u_round/_283_/Y
   round3: 2 new gates replace u_round/_215_/Y
   credit0: 1 new gates replace u_walker.g_lane[0].u_credit_check/_26_/Y
   credit1: 1 new gates replace u_walker.g_lane[1].u_credit_check/_24_/Y
   credit2: 1 new gates replace u_walker.g_lane[2].u_credit_check/_26_/Y
   credit3: 1 new gates replace u_walker.g_lane[3].u_credit_check/_22_/Y

Synthesis onto the spare kinds alone gave ECO 1 28 gates, seven a channel
(an inverter, four NOR2, a NAND2 and an AO21), and ECO 2 eight, a NOR2 and
an inverter a lane, as design review E8 expected. The old drivers stay in
place with their outputs opened.

Spare assignment
----------------

Gate by gate, from ``reports/6_eco_spares.rpt`` of each stage. The wire is
the added branch length and half perimeter of each new net.

.. code-block:: text

   ECO 1 (lane)
   gate                 master                 spare                  x_um      y_um   wire (um)
   _25_                 INVx2_ASAP7_75t_R      spare_c29_inv_1       129.330    77.760      9.86
   _26_                 NOR2xp33_ASAP7_75t_R   spare_c28_nor2_1      130.572    78.030     12.53
   _27_                 NOR2xp33_ASAP7_75t_R   spare_c31_nor2_1      118.854    78.300     11.43
   _28_                 NOR2xp33_ASAP7_75t_R   spare_c31_nor2_0      118.584    78.300     14.48
   _29_                 NAND2xp5_ASAP7_75t_R   spare_c31_nand2_1     118.314    78.300      3.04
   _30_                 NOR2xp33_ASAP7_75t_R   spare_c28_nor2_0      130.302    78.030      2.10
   _31_                 AO21x1_ASAP7_75t_R     spare_c31_ao21        120.420    78.300     25.89
   _32_                 INVx2_ASAP7_75t_R      spare_c25_inv_1       103.950    71.550     11.95
   _33_                 NOR2xp33_ASAP7_75t_R   spare_c25_nor2_1      105.894    71.550     15.39
   _34_                 NOR2xp33_ASAP7_75t_R   spare_c34_nor2_1       99.306    78.840     12.76
   _35_                 NOR2xp33_ASAP7_75t_R   spare_c34_nor2_0       99.036    78.840      5.86
   _36_                 NAND2xp5_ASAP7_75t_R   spare_c34_nand2_1      98.766    78.840      3.04
   _37_                 NOR2xp33_ASAP7_75t_R   spare_c25_nor2_0      105.624    71.550      2.97
   _38_                 AO21x1_ASAP7_75t_R     spare_c34_ao21        100.872    78.840     23.83
   _39_                 INVx2_ASAP7_75t_R      spare_c33_inv_1        77.274    79.110     10.46
   _40_                 NOR2xp33_ASAP7_75t_R   spare_c32_nor2_0       78.246    78.840     16.46
   _41_                 NOR2xp33_ASAP7_75t_R   spare_c33_nor2_1       79.218    79.110     12.33
   _42_                 NOR2xp33_ASAP7_75t_R   spare_c33_nor2_0       78.948    79.110     12.10
   _43_                 NAND2xp5_ASAP7_75t_R   spare_c33_nand2_1      78.678    79.110      2.61
   _44_                 NOR2xp33_ASAP7_75t_R   spare_c32_nor2_1       78.516    78.840      3.32
   _45_                 AO21x1_ASAP7_75t_R     spare_c32_ao21         80.082    78.840     20.39
   _46_                 INVx2_ASAP7_75t_R      spare_c30_inv_1       116.910    78.840     17.51
   _47_                 NOR2xp33_ASAP7_75t_R   spare_c30_nor2_1      118.854    78.840     12.99
   _48_                 NOR2xp33_ASAP7_75t_R   spare_c35_nor2_1       99.306    79.110     26.38
   _49_                 NOR2xp33_ASAP7_75t_R   spare_c35_nor2_0       99.036    79.110     22.82
   _50_                 NAND2xp5_ASAP7_75t_R   spare_c35_nand2_1      98.766    79.110      3.04
   _51_                 NOR2xp33_ASAP7_75t_R   spare_c30_nor2_0      118.584    78.840      2.97
   _52_                 AO21x1_ASAP7_75t_R     spare_c35_ao21        100.872    79.110     42.12
   06_weak_buffer       BUFx4_ASAP7_75t_R      spare_c29_buf_1       130.032    77.760     10.84
   12_weak_buffer       BUFx4_ASAP7_75t_R      spare_c25_buf_1       104.652    71.550     12.19
   24_weak_buffer       BUFx4_ASAP7_75t_R      spare_c30_buf_1       117.612    78.840     18.16
   31 gates on spares, 3 of them buffers on long wires, 296.36 um of wire by branch and half perimeter in all

   ECO 2 (top)
   gate                 master                 spare                  x_um      y_um   wire (um)
   _05_                 NOR2xp33_ASAP7_75t_R   spare_c10_nor2_0      166.428    92.880     21.66
   _06_                 INVx2_ASAP7_75t_R      spare_c10_inv_0       164.484    92.880     11.49
   _07_                 NOR2xp33_ASAP7_75t_R   spare_c09_nor2_0      150.606    92.610      9.18
   _08_                 INVx2_ASAP7_75t_R      spare_c09_inv_1       148.932    92.610      9.49
   _09_                 NOR2xp33_ASAP7_75t_R   spare_c10_nor2_1      166.698    92.880     22.14
   _10_                 INVx2_ASAP7_75t_R      spare_c10_inv_1       164.754    92.880     13.94
   _11_                 NOR2xp33_ASAP7_75t_R   spare_c42_nor2_1      147.852    92.340     21.51
   _12_                 INVx2_ASAP7_75t_R      spare_c09_inv_0       148.662    92.610      9.87
   8 gates on spares, 0 of them buffers on long wires, 112.44 um of wire by branch and half perimeter in all

ECO 1's gates sit in the eight clusters beside the rounding logic (c28 to
c35), but for three gates and a buffer in the grid cluster c25 just below
them, and three spare buffers drive new wires over 10 um. ECO 2 takes two grid
clusters of the spine beside the credit checks and one NOR2 of the three
clusters at the credit check, so two of those clusters and their inverter
pairs stay free for the walker step.

Wiring
------

From ``reports/6_eco_wiring.rpt``, which compares the base's DEF with the
final one. The spare tie nets that lost a pin lost only the stub to it
(``reports/6_eco_stubs.rpt``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - lp-eco1-m2
     - lp-eco2-m2
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - changed nets, rerouted nets
     - 72, 72
     - 19, 19
   * - rerouted nets that are not changed nets
     - 0
     - 0
   * - wire pieces above M4 lost or gained
     - 0
     - 0
   * - special wiring
     - unchanged
     - unchanged
   * - wire added
     - 302.9 um
     - 119.5 um
   * - router violations after the splice
     - 0
     - 0
   * - masks that differ from the base GDS
     - M2 V1 V2 M3 V3 M4
     - M2 V1 V2 M3 V3 M4 (the top's own wiring, lanes by outline)

The mask lists come from ``make lp-eco1-masks lp-eco2-masks``
(scripts/mask_diff.py), which passed both with changes on M1 to M4 only.
M1 did not change in either. The spare checks passed with 31 and 8 spares
named as used, and ECO 1's lane abstract equals the revision's
(``make lp-eco-abstract``).

Timing
------

The stage's own timing through the new gates after extraction:

.. code-block:: text

   ECO 1
   slow  setup worst slack through the new gates 6.023803 spare_c34_nor2_0/Y
   fast  setup worst slack through the new gates 446.755493 spare_c34_nor2_0/Y
   slow  hold  worst slack through the new gates 183.730773 spare_c31_ao21/Y
   fast  hold  worst slack through the new gates 87.908126 spare_c31_ao21/Y
   ECO 2
   slow  setup worst slack through the new gates 103.422241 spare_c42_nor2_1/Y
   fast  setup worst slack through the new gates 480.855773 spare_c42_nor2_1/Y
   slow  hold  worst slack through the new gates 277.077819 spare_c09_nor2_0/Y
   fast  hold  worst slack through the new gates 139.391036 spare_c09_nor2_0/Y

Sign-off
--------

ECO 1's lane was recorded in a whole run with ``--record`` (SIGNOFF PASS,
29 checks) and signed off with ``--release`` (runs/lp-eco1-m2-signoff.txt).
ECO 2's top was recorded with three runs of some checks each (``--only ... --record``), whose figures together cover every recorded figure, and signed off with ``--release`` (runs/lp-eco2-m2-signoff.txt), with ECO 1's lane report of its release run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - tfu_lane_lp_eco1
     - ordesa_tfu_lp_eco2
   * - verdict with ``--release``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - setup slack, slow corner
     - +27.9 ps (base +37.7)
     - +64.7 ps (base +64.7); lane clock pin's minimum period +5.4 ps
   * - hold slack, fast corner
     - +7.5 ps
     - +2.4 ps
   * - frozen: ports, clock tree, base layers, pins, pin order, outline
     - no change
     - no change
   * - frozen: layers from V4 up
     - V4, M5, V5, M6 unchanged
     - V4 to M9 unchanged
   * - cells added, removed, resized, moved (goals of 0)
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted (sign-off's count)
     - 72, the changed nets
     - 19, the changed nets
   * - power_mw
     - 21.68 mW
     - 104.82 mW
   * - mutants caught, all and control
     - 28/30, 20/20
     - 28/30, 20/20

The frozen check compared each final DEF with its base's, and the
equivalence checks proved each netlist equal to its patched RTL's
synthesis and to the patched RTL. ECO 1's two surviving mutants are the
release's ECO 1 survivor (bit 11 of the rounded sum held at 1 in the lower
saturation compare) and the revision's (a record's error flag held at 0),
both listed in the README. ECO 2's two are the revision top's (a record
gate's clock inverted) and one in the credit check's trim arm
(``free_credits[1]`` held at 0 in the arm that is taken only when a step
holds more pairs than the lane has credits), which, as in the release's ECO
2, is never selected while ``issue`` is high. The top's minimum period at
the lanes' clock pins, which comes from ECO 1's lane view, is met with
5.4 ps at the slow corner. On lp-s2's ECO 1 lane it failed by 45.3 ps.

Own checks
----------

The project's checks of the release's ECO revisions ran on ECO 1's lanes
under ECO 2's top (``make signoff-steps`` with the metal-only revisions'
steps, 15 passed, 0 failed): the top's power table, the spare checks with
the used spares named, both mask lists, ECO 1's lane abstract against the
revision's, ECO 1's and ECO 2's twelve runs each (rounding cases, credits
case and credit monitor) with the revision's core reset and error records
cases on the patched RTL, flat timing in both modes at both corners
(function +18.5 ps setup at the slow corner and +5.1 ps hold at the fast
one, against +31.0 and +5.1 on lp-s3's own levels), the SLVT share, the
top's channels, the floorplan and scan targets with every pin equal to
the released layouts, scan shift through all 22 chains and the four-state
reset. The netlist benches of tools/sim.mk (``make lp-eco1-bench-gates
lp-eco2-bench-gates``) were not run on these netlists. Sign-off's
gate-level check ran each bench on the final netlists and passed.
