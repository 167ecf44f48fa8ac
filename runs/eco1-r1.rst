eco1-r1: rounding to even on the frozen lane
============================================

ECO 1 was applied to the routed lane of lane-r5 by ``make eco1`` (the stage
flow/eco/functional.tcl, six threads) and signed off in a whole run of
``tfu_lane_eco1`` with ``--record``: SIGNOFF PASS, 29 checks, the goals of
outline and ECO size included (eco1-r1-signoff.txt).

The patched RTL was synthesized in full as the reference. The stage writes
the frozen database's netlist and simulates it on 4,096 patterns, with the
registers behind ``tfu_round`` set to cases with and without a sticky bit.
Timing repair had renamed and restructured the rounding gates of two
channels (``remap*`` cells), so the nets were found by function, not by
name. Each channel's round-up decision was on one net, and on a second net in
the complement for channel 2. The patch rebuilds the decision as
guard AND (sticky OR LSB), from two partial ORs of the sticky bits that
already exist and three bits that a cell already reads:

.. code-block:: text

   register and macro inputs compared: 4266; the base differs at 32, the patched database at 0
   round0: 2 new gates replace u_round/_400_/Y
   round1: 2 new gates replace u_round/_330_/Y
   round2: 2 new gates replace u_round/remap2867/Y, u_round/_284_/Y (inverted)
   round3: 2 new gates replace u_round/remap2866/Y
   eco: 9 cells added, 9 removed

The 32 register inputs that differ in the base are the four channels'
result bits that a tie can change. Each new gate took the site of the nearest
filler or decap cell at least as wide, 0.04 to 0.74 um from the mean of its
pins, so no other cell moved. The 39 nets whose pins changed were routed
again incrementally, and the detailed router ended with no violation.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - lane-r5 (base)
     - eco1-r1
   * - setup, slow (ps)
     - +30.7
     - +30.7
   * - hold, fast (ps)
     - +10.0
     - +10.0
   * - worst setup through the new gates, flow (ps)
     - n/a
     - +97.5
   * - cells added, removed, moved, resized
     - n/a
     - 9, 9, 0, 0
   * - nets rerouted (sign-off's count)
     - n/a
     - 49
   * - DRC markers beyond the stock rules
     - 0
     - 0
   * - static drop
     - 0.325%
     - 0.325%
   * - mutants, control mutants
     - 27 of 30, 19 of 20
     - 26 of 30, 19 of 20

equiv proved the ECO database equal to the patched RTL's synthesis and rtl
to the patched RTL. The abstract written from the ECO database by the top's
steps equals the frozen lane's (``make eco-abstract``), so the ECO 2 top
keeps it. The new mutant survivor is a bit of the lower saturation compare
in ``tfu_round`` that no value of the rounded sum can change. The earlier
runs with a draft patch (a net that shared its name with its new driver,
which stopped the netlist reader of the frozen check, and a filler
exception that matched no change) are not kept as records.
