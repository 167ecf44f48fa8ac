lp-eco1-m1: setup of the metal-only ECO 1 on spares alone
==========================================================

ECO 1 rebuilds each channel's round-up decision in the revision's lane from
spare cells, on run lp-s2's routed layout. As merged, the metal-only stage
misses setup at the slow corner at sign-off by 13.6 ps (12 endpoints,
-69.9 ps in all). We made three changes, each at a cause read from the
worst paths, with ``make lp-eco1`` on four cores and then
``signoff run signoff/tfu_lane_lp_eco1.toml --only frozen,equiv,slack,electrical,routing``.
None of them closed setup. The best figure is still the starting point's,
so the new options are off by default, and ``make lp-eco1`` gives the
starting point's final DEF byte for byte (SHA-256 0cab8b8f...). The
starting point was not signed off again. Its figures are those of the
earlier sign-off run of that same DEF.

Starting point
--------------

The worst path runs from a sticky bit's register through the existing
inverter of its QN, which now also drives a branch to a spare, and then
through four spares into the unchanged carry chain of ``tfu_round``:

.. code-block:: text

   0.0916  0.3291 v u_normalize.norm[6]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   0.0617  0.3908 ^ _33378_/Y (INVx1_ASAP7_75t_R)        6.46 fF, slew 102 ps
   0.0470  0.4378 v spare_c18_nor2_1/Y (NOR2xp33_ASAP7_75t_R)
   0.0369  0.4747 ^ spare_c18_nor2_0/Y (NOR2xp33_ASAP7_75t_R)
   0.0562  0.5309 ^ spare_c18_buf_1/Y (BUFx4_ASAP7_75t_R)
   0.0454  0.5763 ^ spare_c31_ao21/Y (AO21x1_ASAP7_75t_R)
   ...     1.0902   res_data[53]$_DFFE_PP_/D              slack -0.0136

The flow's timing reads about 32 ps worse than sign-off on every layout
below, so the flow's figures are used to compare channels and sign-off's to
judge.

Attempt 1: taps at the register
-------------------------------

The patch finder takes each signal from a net of the needed polarity, here
the output of an existing inverter. With ``--taps`` the metal-only patch
takes the net with the fewest buffer and inverter stages behind its
register (then the fewest loads), of either polarity, and the spare
synthesis reads an inverted tap through an inversion that it absorbs. Every
norm bit of ECO 1 is then taken at its register's QN. The release's patch
files, regenerated from the release's netlists, are byte for byte those of
build/tfu_lane_eco1 and build/ordesa_tfu_eco2.

The inverter left the path, but the setup slack fell to -41.1 ps:

- With active-low inputs the OR of the sticky bits needs one more level of
  two-input spares, and the synthesis for area strings the late partial ORs
  (``u_round/_282_``, 430 ps) through six spares.
- A register's x1 QN that drives a branch of 10 to 20 um takes 105 to
  107 ps, against 86 to 92 ps behind the inverter.

Attempt 2: synthesis timed by the base
--------------------------------------

A new step of the stage reads the base layout and writes the slow-corner
arrival at each net that the new logic reads and the required time at each
replaced net (eco/patches.sdc). The spare synthesis builds for speed
against them, which puts the late partial ORs two gates before each output
(five levels of NAND2 and NOR2 remain behind the registers). The slack fell
to -89.4 ps. The assignment still minimises wire, so channels 0 and 2 were
spread over clusters c25, c29 and c31, 13 to 20 um apart, and the 10 um
rule placed three spare buffers in series on the worst path:

.. code-block:: text

   0.1069  0.3450 v u_normalize.norm[88]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   0.0274  0.3724 ^ spare_c29_nand2_1/Y (NAND2xp5_ASAP7_75t_R)
   0.0300  0.4024 v spare_c29_nor2_0/Y (NOR2xp33_ASAP7_75t_R)
   0.0531  0.4555 v spare_c29_buf_1/Y (BUFx4_ASAP7_75t_R)
   0.0196  0.4751 ^ spare_c25_nand2_1/Y (NAND2xp5_ASAP7_75t_R)
   0.0262  0.5014 v spare_c25_nor2_1/Y (NOR2xp33_ASAP7_75t_R)
   0.0536  0.5549 v spare_c25_buf_0/Y (BUFx4_ASAP7_75t_R)
   0.0351  0.5900 ^ spare_c29_nor2_1/Y (NOR2xp33_ASAP7_75t_R)
   0.0552  0.6452 ^ spare_c29_buf_0/Y (BUFx4_ASAP7_75t_R)

Attempt 3: spares chosen by a delay model
-----------------------------------------

The assignment scores each choice by a slow-corner delay model: delay and
output slew of each spare kind as planes in load and input slew, fitted to
the kit's slow Liberty, 0.18 fF of wire per um, the constraints' late
derate, and the arrivals and required times of attempt 2. Moves and swaps
first lower the outputs' shortfall from a 30 ps margin and then wire, and a
spare buffer is kept only where it shortens the modelled path. On the
earlier layouts the model's arrivals at the replaced nets lay within 15 ps
of the flow's. The model's worst channel improved from -110 to -55 ps, but
the layout read -82.7 ps and sign-off -51.1 ps. On the placement that it
chose the model was 27 ps optimistic, 21 ps of it in the arrival at the
replaced net. Channel 0 still crosses three clusters, with two buffers on
its worst path:

.. code-block:: text

   gate      master     spare                x_um    y_um   wire (um)
   _32_      NAND2xp5   spare_c31_nand2_0    98.496  78.840  12.83
   _33_      NAND2xp5   spare_c25_nand2_0   105.084  71.550  13.61
   _34_      NOR2xp33   spare_c29_nor2_1    118.854  78.840  43.30
   _43_      INVx2      spare_c31_inv_1      97.362  78.840   9.87
   _44_      NAND2xp5   spare_c31_nand2_1    98.766  78.840  20.63
   _45_      NOR2xp33   spare_c31_nor2_0     99.036  78.840   3.71
   _46_      NOR2xp33   spare_c31_nor2_1     99.306  78.840   5.48
   09_weak_buffer BUFx4 spare_c25_buf_1     104.652  71.550  21.90
   10_weak_buffer BUFx4 spare_c29_buf_1     117.612  78.840  20.39

Figures
-------

Setup and hold are sign-off's, in the func mode. The shift mode has over
4.6 ns of setup slack and the same hold as func in every run.

.. list-table::
   :header-rows: 1
   :widths: 34 17 17 16 16

   * - figure
     - starting point
     - 1: taps
     - 2: timed synthesis
     - 3: delay model
   * - setup SS / TT / FF (ps)
     - -13.6 / +250.5 / +306.9
     - -41.1 / +247.3 / +307.0
     - -89.4 / +218.5 / +306.9
     - -51.1 / +247.5 / +307.0
   * - endpoints missing at SS, sum (ps)
     - 12, -69.9
     - 45, -769.9
     - 45, -1,668
     - 43, -1,076
   * - hold SS / TT / FF (ps)
     - +19.7 / +13.6 / +6.4
     - +19.7 / +13.6 / +6.4
     - +19.7 / +13.6 / +6.4
     - +19.7 / +13.6 / +6.4
   * - flow's slack at the replaced nets, channels 0 to 3 (ps)
     - -45.1, +38.0, -43.6, -14.1
     - -60.5, -59.0, -75.1, -28.3
     - -63.7, +40.6, -125.7, -70.8
     - -82.7, +40.8, -70.8, -68.9
   * - spares used (buffers among them)
     - 30 (2)
     - 28 (2)
     - 32 (5)
     - 31 (4)
   * - changed nets, nets rerouted by sign-off's count
     - 70, 70
     - 68, 68
     - 72, 72
     - 71, 71
   * - wire added (um)
     - 418.6
     - 304.4
     - 340.7
     - 349.8

In every run the frozen, equiv, electrical and routing checks passed, with
0 cells added, removed, moved or resized, no router violation and no change
from V4 up. Only slack failed, on setup at SS.

What limits it
--------------

- Channels 0 and 2 lie about 10 um apart and share the clusters within
  reach (c25, c29, c31), whose 6 NAND2 and 6 NOR2 the two channels use up.
  Each channel is therefore split over two or three clusters 13 to 20 um
  apart. By the model a hop of that length behind a NAND2xp5 or NOR2xp33
  costs 30 to 60 ps, and a spare buffer takes 47 to 55 ps at sign-off.
- At the slow corner the registers' QN arrive at about 330 ps and the base
  requires the replaced nets at 520 to 560 ps, which leaves about 200 ps
  for four or five levels of weak spares and for driving the old net's
  wire.
- Inverted taps make the sticky OR one level deeper in two-input spares, and
  the x1 register output then drives the branch.

ECO 2 on this lane
------------------

With the options off, ``make lp-eco1-views lp-eco2`` on the starting
point's lane gives lane views and a top final DEF (63189eba...) equal byte
for byte to the earlier ones. ``signoff run signoff/ordesa_tfu_lp_eco2.toml
--only slack`` fails as before, on the minimum period at the lanes' clock
pins, which the lane's slow view takes from the lane's own setup miss:

.. code-block:: text

   fail min_period/func/SS: -0.045252 ns (at least 0), u_lane0/clk; 4 of 4 endpoints miss, by 0.181 ns in all
   figures: period_ns=0.943 setup_slack_ns=0.032396 hold_slack_ns=0.003039

Setup at the top is +32.4, +149.3 and +211.1 ps at SS, TT and FF, and hold
+16.4, +12.3 and +3.0 ps. ECO 2 itself keeps +23.6 ps through its new
gates at the slow corner in the flow. The top stays open until ECO 1
closes in the lane.

Not tried, within the limit of three attempts: positive taps (the starting
point's inverters) with the model's assignment, and a mapping that uses the
AOI22, OAI22 and AO21 spares, which stay free in every cluster. The
options stay in the stage (``SPARE_TAPS=1``, ``SPARE_TIMING=1``).
