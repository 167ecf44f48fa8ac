handoff-h1: the top's abstract, the abstract check and the manifests on the release databases
=============================================================================================

Chip integration places the top as a block, but the top's hand-off folders
had no abstract of it. We wrote one from each routed top by the steps that
write the lane's abstract, read every folder's abstract back against its
Liberty and die, and added a SHA-256 manifest to every folder. The four
databases are those of release 1.0 (lane-r5, top-r4, eco1-r1, eco2-r1),
copied from an earlier build. Only steps that read them ran, and their
DEFs and databases have the release's SHA-256 checksums before and after.

The pin step of the lane's abstract assumed the lane's pins, on M3 and M5
at the south edge. It closed M2, M4 and M6 from a fixed table, widened each
footprint in x and cut it below a supply strap. The top's pins are on M4
and M6 at the west edge and on M7 at the north and south edges, which that
table left without footprints. The step now finds each pin's edge from the
macro's size, widens the footprint across the pin's run, cuts it on the
block's inside of a strap, and closes the metals one above and one below.
The lane's abstract written by the new step is byte for byte the release's,
and ECO 1's equals it.

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - signal pins
     - 286, M3 and M5, south
     - 1060, M4 and M6 west, M7 north and south
   * - pins given their own metal
     - 251
     - 1017
   * - footprints closed
     - M2 148, M4 286, M6 138
     - M3 121, M5 206, M6 854, M7 85, M8 854
   * - abstract check
     - 6 of 6 in both lane folders
     - 6 of 6 in both top folders
   * - size, macro and die
     - 164.16 x 82.08 um
     - 332.64 x 205.2 um

The abstracts of the base top and of ECO 2 are identical. ``make handoff``
took 11 s on two cores, and ``sha256sum -c`` passed on the 11 files of each
folder. The GDS files equal those of release-1.0 except in 1,434 bytes (a
lane) and 1,692 bytes (a top), all inside BGNLIB and BGNSTR records, which
hold dates.

The check was run on three bad copies of the top's abstract, and each
failed with exit 1. The first, put in place of the base top's built
abstract, and the second, in place of ECO 2's, also stopped
``make handoff`` (exit 2) and left the folder without a manifest.

.. code-block:: text

   FAIL  Liberty ports: ports of ordesa_tfu without a pin in the macro: 1 (sreq_data[0])
   FAIL  size: macro 332.64 x 205.0 um, die 332.64 x 205.2 um
   FAIL  directions: pins whose direction differs: 1 (cfg_ack macro input Liberty output)

Not checked: no router has used the top's abstract, so the footprints at
its pins are unproven at the chip. Its supply pins are only where the grid
reaches an edge (M1, M2, M6, M8), and the M9 straps under the bumps are
closed and are not pins.
