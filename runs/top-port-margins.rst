top-port-margins: the thin input-port margins of top-r2
=======================================================

The top's worst setup (+9.8 ps at the slow corner) and worst hold (+1.6 ps
at the fast corner) both start at input ports. We read the two paths in the
sign-off timing reports of run top-r3, which timed the layout of top-r2
(build/signoff/ordesa_tfu_release/timing/func), timed them again on the
final database with the timer (``scripts/eco_room.tcl`` prints the worst
path of its corner), which gave the same paths, reference pins and slacks,
placed every pin of them with ``scripts/path_places.tcl``, and followed
them back through the flow's stage reports. Nothing was rerouted and no
flow file was changed.

Both budgets count from a reference register near the mean clock arrival,
which the SDC picks each time it is read. A port register clocked early
loses setup to that reference, and one clocked late needs more hold delay.

.. list-table::
   :header-rows: 1

   * - figure
     - setup, cret0_data[119]
     - hold, sreq_data[58]
   * - corner
     - slow
     - fast
   * - reference clock pin
     - u_reorder.g_lane[3].u_queue.g_entry[0].stored[31], 391.4 ps
     - u_crossbar.g_port[0].u_queue.g_entry[1].stored_data[68], 203.9 ps
   * - capture clock pin
     - u_crossbar.g_port[0].u_queue.data_in[119], 331.1 ps
     - u_request.data_in[58], 237.6 ps
   * - capture against reference
     - 60.3 ps early
     - 33.7 ps late
   * - port to register
     - 287.8 um, 8 buffers, 337.5 ps
     - 42.2 um, 3 buffers, 49.0 ps
   * - needed
     - at most 347.3 ps
     - at least 47.4 ps
   * - slack
     - +9.8 ps
     - +1.6 ps

Setup at cret0_data[119]
------------------------

Cache port 0's return pins stand on the north edge over the inner half of
lane 0 (x from 93 to 122 um), but all four return queues of the crossbar
were placed in the east half of the spine, centred 262 to 280 um from the
west edge. Port 0's input registers span x = 199 to 320 um, so the bit runs
83 um south over lane 0 on M7, where no buffer can stand, and then 196 um
east along the spine's north row:

.. code-block:: text

   cret0_data[119]                   in                  at 120.78 205.16 um
   load_slew14275/Y                  BUFx3_ASAP7_75t_SL  at 120.75 121.91 um   83.3 um from the last
   rebuffer3294/Y                    BUFx2_ASAP7_75t_SL  at 152.86 121.09 um   32.9 um
   ...
   max_length23880/Y                 BUFx3_ASAP7_75t_R   at 249.06 121.09 um   33.9 um
   load_slew15434/Y                  BUFx3_ASAP7_75t_SL  at 282.92 121.36 um   34.1 um
   u_crossbar.g_port[0].u_queue.data_in[119]$_DFF_P_/D   at 316.64 121.36 um   33.7 um
   path length 287.8 um (Manhattan, pin to pin)

The worst bit of each return port falls with the distance from its pins to
the queues, which confirms that the spine leg sets the margin:

.. list-table::
   :header-rows: 1

   * - port
     - return pins, x
     - input registers, centre x
     - worst setup
   * - 0
     - 93 to 122 um
     - 262 um
     - +9.8 ps
   * - 1
     - 134 to 164 um
     - 264 um
     - +59.5 ps
   * - 2
     - 177 to 206 um
     - 266 um
     - +75.4 ps
   * - 3
     - 219 to 248 um
     - 278 um
     - +88.1 ps

The ECO stage then took at least 45 ps off this path, by the flow's own
timing. After routing the path was not among the 20 worst endpoints of clk
at the slow corner, the last of which met at +47.7 ps, and after the ECO
stage it was the worst at +2.8 ps. The stage found 23 slew and load
violations on the routed top (with the scan enable's case analysis lifted),
and its electrical repair split the 68 um net after load_slew15170 with a
new buffer, max_length23880 (74 ps), and resized load_slew15170 from
BUFx6f_ASAP7_75t_SL to BUFx2_ASAP7_75t_L. The stage counts setup and hold
violations only before that repair, so no setup repair followed. The flow's
own reports show the step:

.. code-block:: text

   5_2_route_setup.rpt     20 worst clk endpoints, slow: +27.9 to +47.7 ps, none of them cret0_data
   6_eco.log               eco: 0 setup, 0 hold and 23 slew or load violations on the routed database
                           (the repair: one long wire, 51 buffers in 51 nets, 32 cells resized)
                           eco: 133 nets rerouted
   6_final_setup.rpt       worst clk endpoint, slow: cret0_data[119] -> u_crossbar.g_port[0].u_queue.data_in[119], +2.8 ps

Hold at sreq_data[58]
---------------------

The sample request pins stand on the west edge at the spine, and the
request's input registers sit just east of the descriptor FIFO macros. The
port wire runs 36 um straight over the macros on M6 (M4 in the gap between
them), and the two hold buffers and the input buffer stand within 2 um of
the register, so neither placement nor a detour costs the margin. The capture register is clocked 33.7 ps
after the reference, and the path must be at least 47.4 ps long with the
8 ps uncertainty and the hold time. Fourteen sreq bits and sres_ready end
below +5 ps at sign-off, and every endpoint below +5 ps starts at an input
port.

The route stage's hold repair (margin 5 ps on global-route wires) met the
path at +7.0 ps against a different reference. After detailed routing the
SDC, read again on extracted wires, chose another reference register, and
the gap to the capture clock grew by 5 ps:

.. list-table::
   :header-rows: 1

   * - stage
     - reference clock pin
     - reference
     - capture
     - gap
     - slack
   * - global route
     - u_request.u_dfifo_high.u_macro/rclk
     - 234.0 ps
     - 263.6 ps
     - 29.6 ps
     - +7.0 ps
   * - detailed route, extracted
     - u_crossbar.g_port[0].u_queue.data_in[23]/CLK
     - 202.2 ps
     - 236.8 ps
     - 34.6 ps
     - +0.5 ps
   * - sign-off (top-r3)
     - u_crossbar.g_port[0].u_queue.g_entry[1].stored_data[68]/CLK
     - 203.9 ps
     - 237.6 ps
     - 33.7 ps
     - +1.6 ps

The ECO stage repairs hold only where a path fails, so the +0.5 ps that
the flow read after routing stood.

Proposed fixes in the flow
--------------------------

None of these relaxes a constraint. They are not tried, because the top's
flow was not run for this record.

* Floorplan: place the four cache return ports (cret*_valid, cret*_ready,
  cret*_data, cret*_tag) on the north edge over the crossbar's queues, x
  from about 200 to 330 um over lane 1, in port order, and keep the request
  ports (creq*) over the walker's request registers, x from about 83 to
  218 um. That is about 560 return pins over 130 um, the pin density of the
  present split (0.23 um a pin). Port 0's spine leg would shrink from
  196 um to a few tens of microns. The delay saved is estimated from the
  278 ps that the present leg takes, not measured.
* ECO stage: after the electrical repair, count setup and hold again and
  repair what fails before the detailed route, so that a long-wire buffer
  or a downsized driver cannot leave a path worse than the routed top had
  it.
* ECO stage: count hold paths below the route stage's own 5 ps margin
  rather than below 0, and repair them with that margin on the extracted
  wires, where the reference lies within 2 ps of sign-off's (202.2 against
  203.9 ps). At sign-off, the fifteen endpoints of top-r2 below +5 ps are
  all port paths.
* Clock tree: the request registers stand at the spine's west end, about
  135 um from the root at the spine's centre, and their clock arrives 34 ps
  after the reference at the fast corner. Balancing them nearer the mean
  would ease hold at sreq and cost the same in setup on those inputs, whose
  worst slow-corner setup is +241.4 ps. We have not checked how far the
  tree builder's skew settings reach.

Commands
--------

.. code-block:: text

   LAYOUT=build/signoff/ordesa_tfu_release/layout/final.odb \
   REPORT=build/signoff/ordesa_tfu_release/timing/func/SS/setup.rpt START='cret0_data[119]' \
     taskset -c 5 openroad -no_init -no_splash -exit -threads 1 scripts/path_places.tcl
   (the same with FF/hold.rpt and START='sreq_data[58]')

The per-port worst slacks were read from the sign-off's endpoint table
(timing/func/SS/sta.tsv). The stage figures come from the flow's reports
and logs in build/ordesa_tfu (5_1_grt_hold.rpt, 5_2_route_hold.rpt,
5_2_route_setup.rpt, 6_eco.log, 6_final_setup.rpt) and the placements in
5_2_route.def and 6_final.def.
