top-r1: first routed top
========================

RTL of 7f46490, flow of c660225, the lanes' views and GDS of run lane-r3.
``make top-synth`` to ``top-eco`` took about 6.5 minutes on 4 threads, 106 s
of it in detailed routing. Excerpt of the timing sign-off
(``--only slack,electrical,clocks``): top-r1-signoff.txt. Picture:
top-r1.png.

The die is 332.64 x 205.20 um around four lanes of 164.16 x 82.08 um and a
41.04 um spine. The clock runs along the spine through three trunk buffers
to a root at its centre, and the lanes are balanced by the insertion delay
in their timing views.

Routing
-------

Four causes stopped the first routes, each fixed at the floorplan or in the
lane's abstract:

.. list-table::
   :header-rows: 1

   * - cause
     - before
     - after
   * - edge pins under the M7 straps
     - global route 360 tracks over
     - 0
   * - register files off the M4 grid
     - 944 pins without access
     - 0
   * - lane abstract closed over its pins
     - 1,500 router violations at the lane edges
     - 0
   * - M8 and M9 straps 0.7 to 0.9 um apart
     - 261 wide-metal spacing markers
     - 0

Global route still ends 5 tracks over (at the ``cfg_clk`` south pin and at
the spine edge east of the register files), which the detailed router
clears. The top routes against its own abstract of the lane, which keeps the
lane's shapes within 1 um of its edges. The sign-off routing check on that
abstract reports about 460 end-of-line keep-out markers on M5 at the lanes'
pin ends, which the router does not flag. That is open in signoff/pending.

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow
     - hold, fast
   * - clock tree
     - +4.5 ps
     - +7.0 ps
   * - global route
     - +44.8 ps
     - +5.0 ps
   * - detailed route, extracted
     - +41.9 ps
     - +7.8 ps
   * - sign-off
     - +63.1 ps
     - +4.9 ps

Sign-off also reads 17.8 ps of clock skew, 8.3 ps of port skew and 25.5 ps
of clock-pin slew. 2,751 hold buffers went in over the clock tree and the
route stages. Flat timing across the hierarchy on the same layouts reads
+25.5 ps setup and +5.2 ps hold, the setup in the lane.

Not finished
------------

A whole sign-off run of the top was stopped with 89 of its DRC windows
checked. In it, the routed netlist failed the bench because the bench
checked ``scan_out``, which the stitched chains drive; that check is gone.
