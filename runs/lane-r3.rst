lane-r3: four columns in their own outline
==========================================

RTL of 73ce3dc, flow of 839c1d4, ``signoff run signoff/tfu_lane.toml
--record`` in 21 minutes. Excerpt: lane-r3-signoff.txt. Picture: lane-r3.png.

.. code-block:: text

   SIGNOFF OPEN tfu_lane (not signed off): 26 passed; open: coverage

.. list-table::
   :header-rows: 1

   * - figure
     - lane-r2
     - lane-r3
   * - outline
     - 174.96 x 87.48 um
     - 164.16 x 82.08 um
   * - utilization
     - 42.3%
     - 47.9%
   * - setup slack, slow corner
     - +55.0 ps
     - +30.7 ps
   * - hold slack, fast corner
     - +11.6 ps
     - +10.0 ps
   * - wire length
     - 211,460 um
     - 198,880 um
   * - VDD drop
     - 0.274%
     - 0.274%

The flow reached routing in 2 minutes 19 seconds on 6 threads with no
router violations. The one open check is branch coverage, 89.1% of 90%,
where the else arms in the accumulate and the lane's input stage are not
reached. Mutants passed at 90% (27 of 30) and 95% of control mutants.
