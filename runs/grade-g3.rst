grade-g3: the grade's top with every port buffered
==================================================

The top's ECO stage now counts the signal ports that meet logic with no
buffer between, as sign-off's electrical check does, and buffers each of
them again before its other repairs (commit 095f0c9). It ran on the routed
top of grade-g2, with the lanes of grade-g2, on six threads:

.. code-block:: text

   eco: 0 setup and 0 hold paths under their margins, 0 slew or load violations, 1 ports without a buffer on the routed database
   eco: cfg_rst_n buffered by cfg_rst_n_buffer21173
   eco: 2 nets rerouted
   eco: 0 setup and 0 hold paths under their margins, 0 slew or load violations, 0 ports without a buffer after the repair

The released top has no unbuffered port, so its ECO stage still takes the
routed database over unchanged.

Sign-off
--------

``signoff run signoff/ordesa_tfu_1200.toml --record`` ended SIGNOFF PASS
with 29 checks (grade-g3-top-signoff.txt), the grade's lanes taken as
hardened blocks with their sign-off run of grade-g2:

.. code-block:: text

   setup/func/SS 0.042974 ns, cret2_data[56] to u_crossbar.g_port[2].u_queue.data_in[56]
   hold/func/SS 0.019475 ns, u_reorder.sres_data[57] to u_reorder.g_lane[2].u_queue.entry_in[34]
   min_period/func/SS 0.018868 ns, u_lane0/clk
   drop/VSS 1.3081 % (at most 1.5), at u_reorder.u_rob.u_macro
   SIGNOFF PASS ordesa_tfu_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - released top (top-r4)
     - grade top (grade-g3)
   * - period
     - 0.943 ns
     - 0.833 ns
   * - setup, slow (ps)
     - +15.7, ``cret0_data[119]``
     - +43.0, ``cret2_data[56]``
   * - hold, fast (ps)
     - +6.4
     - +6.3
   * - static drop, VSS
     - 1.15%
     - 1.31% (2.9 mW a register file)
   * - power (mW)
     - 175.7
     - 199.6
   * - mutants, all and control
     - 29/30, 20/20
     - 29/30, 20/20

The grade's top has more setup margin than the released one at the shorter
period. Synthesis and repair at 0.833 ns chose faster cells throughout
(14.9% SLVT in the routed top against 6.8% in the release), and port 0's
return path, the released top's worst, takes +54.5 ps here, although its
queue stands as far from its pins. The lane's timing view
sets a minimum period of 0.814 ns at the lane's clock pin, which leaves
18.9 ps at 0.833 ns.

Own checks
----------

The top's own checks ran again on this database (``make signoff-steps
STEPS="grade-flat-timing grade-vt-share grade-channels
grade-floorplan-final grade-scan-shift-top"``):

All five passed, with the same figures as on grade-g2 but for the one
buffer:

.. code-block:: text

   func  slow  setup WNS      19.9 ps  TNS         0.0 ps  PASS
   func  fast  hold  WNS       6.2 ps  TNS         0.0 ps  PASS
   ordesa_tfu      41816    30140     5425     6251   14.9%  50848 fill, decap and tap, 7 macros  PASS
   CHANNELS PASS: 6 channels at most 8.0 um wide, 8 abutting edges, 5 gaps with rows
   PASS  released_pins: 1062 pins, 0 differ from the released layout
   SCAN PASS: 22 chains

The lane's own checks and the four-state reset check of grade-g2 stand,
since the lane and the RTL did not change.
