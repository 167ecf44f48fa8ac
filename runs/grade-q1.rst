grade-q1: return queues under their pins
========================================

The plan asks that each texel return port's queue stand under its own pins,
in port order from west to east, with the crossbar's lane outputs carrying
the distance. In grade-g1 and grade-g2 the placer put port 0's queue at
x = 238 um, east of port 3's pins, and port 0's texel path was the longest
port path of the top (224 um at global route in grade-g2). This run held
each queue in a region of the spine under the x-span of its ``cret`` pins,
found in the database, at commit b51d3d2 on the grade's lanes of grade-g2,
through global route on three threads (``RETURN_QUEUE_REGIONS=1``).

The global placer keeps every other cell out of such a region, although the
region is inclusive. Regions over the whole spine height closed 45% of the
spine to the rest of the logic, which went to the east end, and the global
route gave up with an overflow of 121,879. The committed variant made each
region only as tall as its queue needs at the placement density (about
19 um), against the spine's north edge. All 4 x 838 queue cells stayed in
their regions through global route, with the repair buffers of their nets.

Slack in ps at the slow corner, and length of the data path in um, from the
path-class report at global route:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - class
     - grade-g2
     - grade-q1
     - change
   * - texel return port 0
     - +41.9, 224 um
     - +20.3, 151 um
     - shorter, slower
   * - texel return port 3
     - +44.5, 141 um
     - +18.2, 124 um
     - shorter, slower
   * - cache request outputs
     - +74.6, 124 um
     - +30.2, 337 um
     - longer
   * - result outputs
     - +12.6, 238 um
     - +36.4, 125 um
     - shorter
   * - sample request inputs
     - +106.0, 173 um
     - +57.4, 269 um
     - longer
   * - whole top, setup and hold
     - +22.7, +7.0
     - +26.3, +5.1
     -
   * - overflow, total
     - 4
     - 57
     -
   * - global-route wire length
     - 521,518 um
     - 585,111 um
     - +12%

Port 0's path lost slack although it is shorter. Repair put four buffers
ahead of its input buffer (218.5 ps of data path against 200.7), and the
clock offsets were the same in both runs. The regions pushed the cache
request registers of port 0 to x = 274 to 295 um, far from their pins at
x = 84 um, and moved the walker and the request unit east as well, which
lengthened the cache request and sample request paths, added 12% of wire
and raised the overflow from 4 to 57.

The regions were taken out again (commit 5249560). Every class meets
0.833 ns with free placement (grade-g2), and the regions would need further
regions for the cache request registers, which were not tried. No sign-off,
ECO stage or GDS was run on this layout.
