top-r2: the top signed off
==========================

RTL of 73ce3dc, flow of 300f9a8, the lane's views and GDS of run lane-r5.
``make top-synth`` to ``top-eco`` and the views took about 8 minutes on 6
threads. ``signoff run signoff/ordesa_tfu.toml --record`` then ended
SIGNOFF PASS with 29 checks passed in about 19 minutes (excerpt:
top-r2-signoff.txt; picture: top-r2.png; figures in runs/signoff.csv).

.. code-block:: text

   SIGNOFF PASS ordesa_tfu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

What was open after top-r1
--------------------------

Each cause was read from the check's markers or paths, fixed in the flow,
and judged with ``signoff run --only`` on the rebuilt layout (runs in
build/signoff_top_pre, _pre3, _drc and _ir_*) before the whole run.

.. list-table::
   :header-rows: 1

   * - check
     - seen
     - cause
     - fix
     - after
   * - routing
     - 460 end-of-line keep-out markers on M5
     - the lane abstract's obstruction repeated each pin's rectangle, or the
       lane's wire running on from it, as no net's metal at the pin's end
     - metal that overlaps a signal pin is moved into that pin
       (flow/top/abstract_pins.py, 251 pins)
     - 0
   * - drc
     - 60 M4.W.3 markers in 89 windows
     - the lane's SRAM supply vias had M4 pads 0.096 um tall, four times
       the minimum width; the lane's own DRC leaves markers inside a black
       box's pins to its abstract, the top does not
     - single cut row with a minimum-width M4 pad (lane-r5)
     - 0
   * - drc
     - 17 V4 and 1 V5 spacing markers at the lanes' pins
     - the abstract has no cut layers, and with a pin's whole metal to land
       on, the top's router put its via beside the lane's
     - M2 and M4 beside each M3 pin, M4 and M6 beside each M5 pin, closed
       over the pin's footprint
     - 0
   * - ir
     - VSS 1.81% of 1.5% at the reorder buffer; two VDD source points off
       the straps' ends
     - one point a strap at each bump's centre; a VDD bump row on the
       spine's centre line, the nearest VSS bumps 25 um from the register
       files; the reorder buffer 24 um from the nearest bump column, each
       register file drawing 8.3 mW in the check
     - each pad as 11 points on every strap under it, clipped to the strap
       (1.60%); rows 12.5 um either side of the centre line, as the
       specification gives them (1.50% VDD, 1.51% VSS); the reorder buffer
       under the second column (review row C10)
     - VDD 1.09%, VSS 1.15%
   * - electrical
     - slew 0.317 ns at u_lane0/scan_en against 0.311
     - the function mode's case analysis on scan_en hid the tree's slews
       from the flow, and the route and ECO stages timed the top with no
       wire load (the extraction was not handed to timing)
     - extraction with -for_timing; the ECO stage counts and mends slew and
       load with scan_en free: 23 violations, 51 buffers, 133 nets rerouted
     - pass
   * - gatesim, power
     - not rerun after the bench fix of session one
     - the bench had checked scan_out, which the stitched chains drive
     - check removed in session one; rerun here
     - pass
   * - levels, record
     - not run against the lane's passing run
     - the lane's whole run was newer than the top's runs
     - the configuration names the lane's whole run (build/signoff/tfu_lane_release)
     - pass; figures written to runs/signoff.csv

Margins
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top-r1
     - top-r2
   * - setup, slow corner
     - +63.1 ps
     - +9.8 ps, input port cret0_data[119] to the crossbar queue
   * - hold, fast corner
     - +4.9 ps
     - +1.6 ps, input port sreq_data[58] to the request register
   * - flat setup / hold (own script)
     - +25.5 / +5.2 ps
     - +5.4 / +4.9 ps
   * - clock skew, latency
     - 17.8 ps, 371 ps
     - 18.7 ps, 363 ps
   * - static drop
     - 0.92% VSS at placement (flow's own model)
     - 1.15% VSS (sign-off)

The setup and hold margins are thin and both sit on input ports, whose
budgets count from the mean clock arrival at the port registers: the
cache-return bits cross 80 um from the north edge over the lanes to the
crossbar, and the request bits are held by hold buffers against a capture
register clocked 35 ps after the reference. The flow's final report names
the same two paths as the worst, at +2.8 ps and +0.5 ps, a few ps more
pessimistic than sign-off. The flat setup margin lies on the
path from a lane's result register into the reorder queue, which the top's
sign-off, timing the lane by its Liberty view, reads with more room.

The ECO stage had counted 144 to 424 hold violations on the routed top in
earlier runs, which neither its own repair nor sign-off saw: it timed the
routed top with no wire load. With the wires it finds none.

Not done in this run
--------------------

* The ECOs of the requirements (lane rounding, top credit check) are not
  started.
* Flat timing, SLVT share, channels, floorplan targets, scan shift and the
  four-state reset check were run on the same layouts by their make
  targets (see the excerpt); ``make signoff`` from a clean checkout is
  recorded separately in the README.
