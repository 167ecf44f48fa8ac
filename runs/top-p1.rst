top-p1: first placed top, scan budget and static IR at placement
================================================================

RTL of 4bb0b81 with the lanes' views from their first placement,
``make top-synth top-floorplan top-scan top-pdn top-place top-ir`` on 4
threads. The die was 354.24 x 215.19 um around lanes of 174.96 x 87.48 um.

Scan budget
-----------

Synthesis gave the top 8,195 flops on ``clk`` and 138 on ``cfg_clk``. The
scan plan allows five ``clk`` chains of at most 1,600 flops, 8,000 in all,
so the committed scan stage stopped. The return queues held 3,880 flops and
the reorder buffer with its result queues about 1,700. We took each return
queue to five entries behind its holding input register (006136a), which
keeps six returns a port as the review's finding R8 asks, and saves 548
flops. The walker's registered increments later added 153 back. The ``clk``
domain now holds 7,816 flops, in five chains of 1,563 and 1,564.

For this run only, a copy of the scan stage allowed 1,700 flops a chain, so
that placement could be judged: worst setup slack +42.7 ps at the slow
corner with scan flops, 5% derates and 28 ps uncertainty, ideal clocks.
The figure is not from committed scripts.

Static IR at placement
----------------------

The bump model puts VDD and VSS bumps on a 50 um pitch each, alternating
every 25 um, in columns over the seams between the lanes of a row, each bump
modelled as the M9 strap points under a 16 um pad. Lanes were loaded with
their placed power and the register files with 2.5 mW each.

.. list-table::
   :header-rows: 1

   * - grid change
     - lane power
     - VDD drop
     - VSS drop
   * - M9 and M7 straps every 10 um
     - 30 mW
     - not recorded
     - 1.8%
   * - M9 and M7 straps every 5 um (9732cda)
     - 30 mW
     - not recorded
     - 0.9%
   * - M5 every 2.16 um in the spine (210a4c4)
     - 30 mW
     - 0.98%
     - 0.97%
   * - a VDD bump row along the spine (c7a0f27)
     - 30 mW
     - 0.77%
     - 0.96%
   * - wider M7 stacks and lane M8 straps (ad1f692)
     - 123 mW
     - 1.8%
     - 1.4%
   * - same grid
     - 90 mW
     - 0.96%
     - 0.95%

The top's share of the drop is 1.5%. The lanes' power here is vectorless,
so the 123 mW case is pessimistic; the lane's sign-off power on the
workload is 34 mW (run lane-r3), for which the drop is well inside the
share. Each lane is one load at its centre in this analysis.
