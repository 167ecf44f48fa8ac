lane-r1: first routed lane and whole sign-off
=============================================

RTL of a5dab5d (eight columns), flow of 525a0a1, ``signoff run
signoff/tfu_lane.toml`` in 33 minutes. Excerpt: lane-r1-signoff.txt.

The lane routed with no router or DRC violations, +35.6 ps setup at the
slow corner and +11.3 ps hold at the fast corner, a 220 ps clock tree with
13 ps of skew. Every layout and timing check passed except the static drop:

.. code-block:: text

   fail drop/VDD: 0.51343 % (at most 0.5), 3.59 mV at u_fifo.u_fifo_east.u_macro (170.78, 13.92)

The analysis feeds each SRAM's current in at its centre. The east FIFO's
centre lay about 1 um from the nearest M5 strap, and its current reached the
grid through the macro's thin M4 supply bars. The west-end macros stand at
x = 0, on the strap pattern. We moved the east-end macros back from the edge
to the nearest multiple of the 2.7 um strap pitch (d9bc541).

.. list-table::
   :header-rows: 1

   * - run
     - VDD drop
     - VSS drop
   * - lane-r1
     - 3.59 mV (0.513%)
     - 3.18 mV
   * - lane-r2
     - 1.92 mV (0.274%)
     - 1.77 mV
