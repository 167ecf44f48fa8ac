top-r4: margins at the top's ECO stage
======================================

The top's thinnest margins in top-r2 and top-r3 were on input ports
(top-port-margins.rst). Two of their causes lay in the ECO stage of the
top's flow: its electrical repair inserted and resized buffers on the path
from ``cret0_data[119]`` and took at least 45 ps from it, with no setup
repair after it, since setup had been counted before the repair; and hold
was repaired only where it failed, so the 5 ps margin of the route stage was
lost when the port budgets' reference register moved after detailed routing.

The stage now counts setup and hold paths below a margin of 5 ps at the
slow and fast corners, and counts again after the electrical repair. It
started again from the routed database of top-r2 (the floorplan, placement,
tree and routing are unchanged) with the same six threads:

.. code-block:: text

   eco: 0 setup and 19 hold paths under their margins, 23 slew or load violations on the routed database
   eco: 0 setup and 19 hold paths under their margins after the electrical repair
   eco: 2230 nets rerouted
   eco: 0 setup and 0 hold paths under their margins, 0 slew or load violations after the repair

The whole sign-off run of ``ordesa_tfu`` with ``--record`` ended SIGNOFF
PASS with 29 checks, DRC and routing included (top-r4-signoff.txt).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top-r2 / top-r3
     - top-r4
   * - setup, slow (ps)
     - +9.8, ``cret0_data[119]``
     - +15.7, ``cret0_data[119]``
   * - hold, fast (ps)
     - +1.6, ``sreq_data[58]``
     - +6.4, ``cfg_addr[9]``
   * - flat setup and hold, ECO 2 revision (ps)
     - +5.4 and +4.9 (base)
     - +13.0 and +7.5
   * - static drop, VSS
     - 1.15%
     - 1.15%
   * - power (mW)
     - 175.65
     - 175.68
   * - DRC markers beyond the stock rules
     - 0
     - 0

The worst setup path is still cache port 0's return bit, whose pins stand
on the north edge about 200 um west of the crossbar's port 0 queue. Moving
those pins east of the other ports' would break the plan's order of the
cache ports from west to east under the texture cache, so the pin placement
is kept, and the margin is listed in the README. The flat figures are those
of the ECO revision's own checks on top-r4's layout, since the base's flat
timing was not repeated on its own before the release run.

Congestion at global route
--------------------------

top-r4 started from top-r2's global routes, so its congestion is theirs.
The rebuild of release-1.0.1 read it from the saved global-route database
(release-1.0.1.rst, with the map). The spine's horizontal layers bind:
between 140 and 240 um, M4 and M6 are 85 to 95% full, and 12 of the 13
gcells over capacity after the repair lie in the spine. The channels
between the lanes are at most 57% full on average. The cache-port wires
cross the north lanes on M7, which is 76 to 79% full there against about
50% (the straps) elsewhere over the lanes.
