xt-s2: crosstalk cures on the revision's spare-cell layout
========================================================

We applied the crosstalk screen's cures to the nets that it flags on the
revision's new layout of record, the one with spare cells (run lp-s1,
6_final.def sha256 905e26c6), and screened the result again. The cures
work as a flow step, but they do not shrink the list. After one round the
screen flags 2,278 nets against 2,322, and after two rounds 2,284. A larger
driver takes its own net down and makes it a faster aggressor for its
neighbours, and most flagged nets are each other's neighbours.

How the cures are applied
-------------------------

The top's ECO stage reads a cure list when ``CROSSTALK_CURES`` names one.
After the port buffers and the electrical repair it goes through the list
in order:

- ``resize``: the driver is replaced by the listed cell of the same
  function and threshold voltage (``replace_cell``).
- ``buffer``: a buffer of the listed cell is inserted after the driver
  (``insert_buffer -net``). The flagged net keeps its name and is driven by
  the buffer, and the short net between driver and buffer is named
  ``crosstalk_net*``.
- ``spacing``: the net gets a non-default rule of double spacing on every
  layer (``create_ndr``, ``assign_ndr``).

The cured drivers and buffers are held with ``set_dont_touch`` through the
setup and hold repairs that follow, then released. Every net whose pins
changed or that got the rule is taken out and routed again with the rest of
the stage's incremental routing. The stage writes
``reports/6_eco_cures.tsv`` with one line an entry. An entry whose net or
driver the routed database lacks stops the stage, since the list names the
objects of one run and is stale once anything upstream changes.

Without the variable the stage runs as before. At three threads the ECO
stage without a list gave the recorded final DEFs of all three levels from
their routed databases:

.. list-table::
   :header-rows: 1

   * - level
     - 6_final.def sha256
     - recorded in
   * - release top
     - 85be0a17...
     - runs/release-1.0-defs.sha256
   * - 1.2 GHz grade top
     - 0787acf0...
     - runs/grade-defs.sha256
   * - revision top, run lp-s1
     - 905e26c6...
     - the snapshot of lp-s1

The cure list of record is ``flow/top/crosstalk_cures.tcl``, written by
``make lp-top-crosstalk-cures XT_LAYOUT=build/ordesa_tfu_lp/6_final.def
XT_RUN=lp-s1``, and holds round 1 below. Its first lines name the target,
the run and the checksum of the screened layout. When the screened
layout's ECO stage applied the same list, the target adds the nets that
are still flagged as a new round instead of starting over. A driver that
is resized again keeps its first entry with the new cell.

Screen results
--------------

Round 1 is the list from lp-s1's screen (2,006 larger drivers, 225 buffers,
91 spaced nets, 119.2 um2 by the screen's count). Round 2 adds the cures of
the nets that round 1's layout still flags (3,367 entries).

.. list-table::
   :header-rows: 1

   * - figure
     - lp-s1
     - round 1
     - round 2
   * - nets over 25% (157.5 mV)
     - 2,322
     - 2,278
     - 2,284
   * - nets over 20% / 30%
     - 3,630 / 1,354
     - 3,947 / 973
     - 4,198 / 740
   * - worst estimate
     - 334.5 mV (net988)
     - 317.7 mV (net2516)
     - 356.9 mV (net2516)
   * - nets with a lane pin, over 25%
     - 155 of 1,144
     - 153
     - 164
   * - nets into or over a lane, over 25%
     - 261 of 1,960
     - 253
     - 262
   * - nets of the release's repair, over 25%
     - 184 of 791
     - 177
     - 184
   * - of those with a lane pin / over a lane
     - 124 / 60
     - 121 / 56
     - 128 / 56
   * - flagged nets whose floor is over 25%
     - 46
     - 84
     - 187

The worst nets come down and the middle goes up. Of round 1's 2,322 nets,
718 ended under the threshold and 1,604 stayed over, and 674 nets that
were under it before rose over it, by a median of 43.8 mV:

.. list-table::
   :header-rows: 1

   * - cure in round 1
     - nets
     - still over
     - estimate planned (median)
     - estimate reached (median)
   * - larger driver
     - 2,006
     - 1,346
     - 146.3 mV
     - 172.8 mV
   * - buffer at the driver
     - 225
     - 171
     - 148.6 mV
     - 174.7 mV
   * - double spacing
     - 91
     - 87
     - not estimated
     - 229.0 mV (263.0 before)

Each cure was chosen to land just under the threshold with every
aggressor's slew as it was. The cured drivers' rising slews fell from a
median of 84 to 49 ps, and those nets are the flagged nets' own
aggressors, so the planned estimates were missed by about 25 mV. Double
spacing took the spaced nets' coupling from a median of 13.8 to 9.0 fF,
but their rerouted wires are longer and their wire resistance rose from
2.6 to 3.9 kohm, so the estimate fell by only 34 mV. Round 2 repeats the
pattern, so further rounds are not expected to converge.

The floor of a net is its estimate with no driver resistance at all. For
46 of lp-s1's flagged nets it is still over 25% (a median floor of 188 mV,
coupling 69% of the net's capacitance, 3.0 kohm of wire), so no driver at
the net's source can cure them. For the other nets a cure exists if the
neighbours keep their slews, which they do not when they are cured too.

We also tried a list in which each net's cure was chosen again with the
other flagged nets' slews scaled by their new drivers, until no cure
changed. That list gave 1,098 larger drivers, 197 buffers and 1,027 nets
with double spacing. The router could not close it (37,288 violations left,
36,345 nets in conflict), and the ECO stage saved the layout anyway, since
it does not check the router's result. That proposal is not kept in the
screen.

Timing, area and power
----------------------

The ECO stage's own figures on extracted wires, with the cell area (fill,
decap and tap cells left out) and a vectorless power estimate at the
typical corner from a separate session on each final database:

.. list-table::
   :header-rows: 1

   * - figure
     - lp-s1
     - round 1
     - round 2
   * - setup, slow corner (ps)
     - 55.8
     - 55.2
     - 45.0
   * - hold, fast corner (ps)
     - 5.1
     - 4.8
     - 3.0
   * - paths under the stage's 5 ps margin
     - 0
     - 4 hold
     - 11 hold
   * - slew or load violations, scan enable free
     - 0
     - 1 (u_lane2/scan_en, 310.32 against 310.23 ps)
     - 0
   * - top cell area (um2)
     - 5,470.1
     - 5,589.4
     - 5,718.5
   * - top power without the lanes (mW)
     - 59.7
     - 60.8
     - 62.5
   * - nets routed again by the stage
     - 126
     - 5,549
     - 7,628
   * - ECO stage wall time
     - 42 s
     - 3 min 11 s
     - 6 min 22 s

The router closed both rounds with no violation. Round 1 leaves one slew
violation on a lane's scan enable that sign-off's electrical check would
fail, and round 2 brings the top's cell area within 82 um2 of the
specification's 5,800 um2.

Conclusion
----------

The cure list is not set for the revision's layout of record. One round
costs 119 um2, 1.1 mW and 5,549 rerouted nets for 44 fewer flagged nets,
and the screen's picture does not improve with more rounds. Because every
aggressor is taken to switch at once, the first-order model ties the
flagged nets together, and curing them one by one moves the problem to
their neighbours. Timing windows or logical exclusion would separate the
many-aggressor nets. Without those, wider spacing on fewer, longer nets
or buffers placed along the route instead of at the driver are the
remaining options. Neither is estimated by the screen today.

Runs
----

Three threads on cores 10 to 12, in copies of the lp-s1 folders (top and
lanes), with the ECO stage of commit 0cfe171 and the list generator of
4084780:

::

    make top-repair-buffers TOP=build/ordesa_tfu TOP_STAGE_DIR=<release>/ordesa_tfu ...
    make top-crosstalk TOP=<release>/ordesa_tfu XT_OUT=build/ordesa_tfu/crosstalk \
      XT_AUDIT=build/ordesa_tfu/repair/nets.tsv ...
    make lp-top-crosstalk-cures XT_LAYOUT=build/ordesa_tfu_lp/6_final.def XT_RUN=lp-s1
    make lp GOALS="-o <copy>/5_2_route.odb <copy>/6_final.odb" LP_TOP=<copy> \
      CROSSTALK_CURES=<list>
    make lp-top-crosstalk LP_TOP=<copy> XT_LAYOUT=<copy>/6_final.def XT_OUT=<folder>

The release's screen gave its 2,940 flagged nets and the 792-net key file
as in xt-s1. Lines of round 1's ECO log:

::

    eco: 2322 crosstalk cures in flow/top/crosstalk_cures.tcl
    eco: crosstalk cures: 2006 drivers resized, 225 buffers, 91 nets spaced, 119.16 um2 added
    eco: 0 slew or load violations after the crosstalk cures
    eco: 0 setup and 59 hold paths under their margins after the electrical repair
    eco: 5549 nets rerouted
    eco: 0 setup and 4 hold paths under their margins, 1 slew or load violations, 0 ports without a buffer after the repair

Round 1 was run twice, once from the screen's own list and once from the
committed file, and both gave 6_final.def sha256 9abc76d1. Round 2's list
was made from round 1's screen and the ECO table of round 1,
and all 3,367 entries, including the cures of round 1's buffers by their
made names, were found in a fresh copy of the routed database.

``make lp-top-crosstalk-cures`` on round 1's layout wrote the same 3,367
entries as round 2's list. It refuses a layout whose ECO table does not
match the previous list. ``make lp-top-crosstalk-stale-cures`` runs the ECO
stage on copies of the routed top with the list's first net, and then its
driver, renamed to one that does not exist, and the stage stopped on both
(54 s):

::

    stale cures: missing_net: ... 1 crosstalk cures name a net or driver that this database lacks (first missing_net (_25049_/Y)); ...
    stale cures: missing_driver: ... 1 crosstalk cures name a net or driver that this database lacks (first net988 (missing_cell/Y)); ...

The spare check passed on the final DEFs of both rounds (642 spares in the
places file, none moved, resized or used).

Not checked
-----------

- Sign-off of either cured layout. The slew violation of round 1 and the
  hold paths under the stage's margin were seen only in the layout tool.
- The metal-only ECO levels on a cured layout. A cured layout moves cells
  beside the spares and reroutes thousands of nets, so ECO 1 and ECO 2
  would have to be redone on it.
- The stage DEF checksums of runs/lp-defs.sha256, which a cured layout no
  longer meets.
- Power from sign-off's activity. The power above is a vectorless estimate
  for comparing the three layouts only.
