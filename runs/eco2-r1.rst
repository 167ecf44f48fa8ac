eco2-r1: four free credits on the frozen top
============================================

ECO 2 was applied to the routed top of top-r4 by ``make eco2`` (the stage
flow/eco/functional.tcl, the top's six threads), with the lanes of eco1-r1
under the frozen lane abstract, timed by eco1-r1's views. The whole run of
``ordesa_tfu_eco2`` with ``--record`` ended SIGNOFF PASS with 30 checks,
the levels check on eco1-r1's report and the goals of outline and ECO size
included (eco2-r1-signoff.txt).

Each lane's ``tfu_credit_check`` drove the walker's issue decision, the OR of
the seven credit bits, from one gate. The patch drives that net from a new
two-input OR of the existing OR of bits 3 to 6 and bit 2, and removes the
old gate, which has no other load:

.. code-block:: text

   register and macro inputs compared: 9258; the base differs at 367, the patched database at 0
   credit0: 1 new gates replace u_walker.g_lane[0].u_credit_check/_13_/Y
   credit1: 1 new gates replace u_walker.g_lane[1].u_credit_check/_26_/Y
   credit2: 1 new gates replace u_walker.g_lane[2].u_credit_check/_12_/Y
   credit3: 1 new gates replace u_walker.g_lane[3].u_credit_check/_22_/Y
   eco: 4 cells added, 4 removed

The 367 register inputs that differ in the base are the walker's state, the
credit counters and the cache request registers that follow the issue
decision. The new gates took filler sites 0.13 to 0.69 um from the mean of
their pins, and the 20 nets whose pins changed routed with no violation.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top-r4 (base)
     - eco2-r1
   * - setup, slow (ps)
     - +15.7, ``cret0_data[119]``
     - +15.7, ``cret0_data[119]``
   * - hold, fast (ps)
     - +6.4, ``cfg_addr[9]``
     - +6.4, ``cfg_addr[9]``
   * - cells added, removed, moved, resized
     - n/a
     - 4, 4, 0, 0
   * - nets rerouted (sign-off's count)
     - n/a
     - 24
   * - DRC markers beyond the stock rules
     - 0
     - 0
   * - static drop, VSS
     - 1.15%
     - 1.15%
   * - mutants, control mutants
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - workload interval, latency (cycles)
     - 15.74, 22
     - 15.74, 22

equiv proved the ECO database equal to the patched RTL's synthesis, and rtl
to the patched RTL. The interval and latency are unchanged because no lane
comes near its last four credits in the workload and latency runs (at most
8 to 24 pairs in use, runs/eco2-bench.rst). The new mutant survivor is the
trim arm of ``pairs`` in the credit check, which the new rule never selects
while ``issue`` is high.
