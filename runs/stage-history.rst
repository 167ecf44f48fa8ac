stage-history: overflow and slack by stage, from rebuilds
=========================================================

The records give the global-route overflow of top-r1 alone and most slacks
only at sign-off. We built every layout run again at the commits its record
names and read each stage's figures from the rebuild. They are in
runs/stage-history.csv, one row a run, level and stage, written by
``scripts/stage_history_csv.py``.

Rebuilds
--------

Each commit was cloned on its own, with build/ linked to an empty folder,
and the make targets of its record were run: ``make lane-place lane-ir``
for lane-p1, ``make lane-gds lane-views`` for lane-r1 to lane-r5, the same
and then ``make top-eco`` for top-r1, and ``make signoff-build`` (what
``make signoff`` builds before its checks) from 300f9a8 on. The sign-off
command itself was not run. The thread counts stayed at each commit's
defaults (6, and 4 for the top before 300f9a8, as top-r1 ran). Only the
cores were given (``CPUS`` and ``TOP_CPUS``), four of them for two rebuilds
side by side. The rebuild of abadbe5 on those cores wrote the release
build's DEFs byte for byte, so the cores move no result.

The figures of a stage come from its saved database where one exists, read
by the stage figures step (``flow/common/stage_figures.tcl`` of 1d3a4fd, run
in each rebuild's clone). The lane saved no database at global route before
that step, and a0810a1 has no corner setup for the step to load, so those
figures come from ``scripts/stage_history.py``. It reads the stage's logs,
summary and path reports, checks every file against the sha256 that the
stage logged when it wrote it, counts cells and their area in the stage's
DEF, and fails with the file and line on anything it cannot read. The CSV
keeps the logs' own slacks and overflow beside the database's.

Which rebuilds repeat
---------------------

Sign-off slacks were not compared, since sign-off was not run. A rebuild
repeats its run where the figures that its record or sign-off excerpt gives
of the layout itself come out the same, or where its DEFs equal those of a
rebuild that does.

.. list-table::
   :header-rows: 1
   :widths: 13 9 8 8 62

   * - run
     - commit
     - time
     - repeats
     - judged by
   * - lane-p1
     - a0810a1
     - 1.0 min
     - yes
     - 34,561 cells and 4,433 registers at synthesis, WNS +6.8 ps and
       46.6% at placement, SLVT 8.2%, drop 2.94 mV VDD and 2.47 mV VSS
   * - top-p1
     - 4bb0b81
     - n/a
     - not rebuilt
     - see below
   * - lane-r1
     - 525a0a1
     - 4.9 min
     - yes
     - 34,370 synthesized cells, 38,418 placed cells, 5,395.6 um2 and
       47.8% as in the excerpt; 239,655 um of wire against 2.3966e+05
   * - lane-r2
     - d9bc541
     - 3.3 min
     - yes
     - 29,003, 32,757 and 4,562.3 um2 as in the excerpt; 211,464 um of
       wire against 211,460
   * - lane-r3, lane-r4
     - 839c1d4
     - 4.8 min
     - yes
     - 29,003, 32,593 and 4,541.5 um2 as in the excerpt; 198,884 um of
       wire against 198,880
   * - lane-r5
     - e38d7d3
     - 3.1 min
     - yes
     - every stage DEF, the netlist and the nine views equal the release
       rebuild's, which the release record found equal to lane-r5's
   * - top-r1
     - c660225
     - 8.0 min
     - yes
     - the record's stage table: clock tree +4.5 / +7.0 ps, global route
       +44.8 / +5.0 ps, and "detailed route, extracted" +41.9 / +7.8 ps,
       which is the ECO stage's report; 5 tracks over after the first
       route; the lane's DEFs equal lane-r3's rebuild
   * - top-r2
     - 300f9a8
     - 8.2 min
     - yes
     - final report +2.8 / +0.5 ps; ECO stage 23 violations, 51 buffers,
       32 cells resized, 133 nets rerouted; 24,015 synthesized cells;
       455,092 um of wire against sign-off's 455,093
   * - lane-r6, top-r3
     - d69fce7
     - 8.7 min
     - yes
     - every stage DEF of both levels equals the lane-r5 and top-r2
       rebuilds
   * - clean clone
     - 570837f
     - 8.0 min
     - yes
     - every stage DEF of both levels equals the d69fce7 rebuild (the
       record gives no layout figure)
   * - top-r4, eco1-r1
     - 30cbafd
     - 12.0 min
     - yes
     - the four ECO lines of top-r4 (19 hold paths, 23 violations, 2230
       nets rerouted, none left) and the ECO 1 lines (32 of 4266 inputs,
       9 cells added and 9 removed, 39 nets) as recorded; routed DEFs equal
       top-r2's, final DEFs equal the release's; 6,178.4 um2 as in the
       excerpt
   * - eco1-t1
     - 5f8f31d
     - 9.9 min
     - no
     - the ECO stage stops (see below)
   * - eco2-r1, release-1.0
     - abadbe5
     - 16.9 min
     - yes
     - all 17 stage DEFs of the four databases byte for byte those of the
       release build; the ECO 2 lines (367 of 9258 inputs, 4 cells added
       and 4 removed, 20 nets) as recorded

Runs that could not be rebuilt
------------------------------

top-p1 names the RTL of 4bb0b81 with the lanes' views from their first
placement and a copy of the scan stage at 1,700 flops a chain. That commit
has no top placement script and no lane abstract script, and its lane RTL
is a shell without the rounding module that synthesis must keep, so the
lane's synthesis stops at once. The scan copy was never committed, and no
later commit holds the top RTL of 4bb0b81 together with the 174.96 x
87.48 um lane of the record.

eco1-t1 names a draft of the ECO 1 patch on 5f8f31d. That commit has no
eco/ folder (the patches came with the merge of the ECO branches), so the
ECO 1 source copy is the frozen RTL. The rebuild made the lane and the top
and then stopped in the ECO stage's own check:

.. code-block:: text

   register and macro inputs compared: 4266; the base differs at 0, the patched database at 32
   patch check failed: ['res_data[0]$_DFFE_PP_/D', 'res_data[1]$_DFFE_PP_/D', ...

Global-route overflow
---------------------

The top's route stage prints a per-layer table after the first full route
only. The incremental pass after the repair prints warnings and rewrites the
congestion report, whose entries name no layer. The database after the
repair gives the layers, and its total equals the sum of that report's
entries in every top rebuild.

.. list-table::
   :header-rows: 1
   :widths: 34 20 20 26

   * - runs
     - first route (log)
     - after repair (report)
     - after repair (database)
   * - lane-r1 to lane-r6, clean clone, release lane
     - 0
     - 0
     - no database saved
   * - top-r1
     - 5, M4
     - 26
     - 26: M2 9, M4 10, M6 7
   * - top-r2, top-r3, clean clone, top-r4, release top
     - 1, M6
     - 13
     - 13: M4 6, M6 7

The lane's route stage runs the global router without its table, and no
congestion report was written in either pass. A verbose first route on the
clock-tree database of each routed lane layout (525a0a1, d9bc541, 839c1d4,
abadbe5) ended with 0 on every layer, the fullest spot at 87% of what
detailed routing can fill at eight columns and 107 to 108% at four. The ECO
stages route incrementally from the saved global routes, and their passes
stored no congestion of their own. The detailed router left no violation in
any rebuilt run.

Readings that differ
--------------------

* At the top's global route the database reads setup 3.4 ps (top-r2 on)
  and 7.3 ps (top-r1) worse than the stage's own report, since the step
  estimates the wires of the saved routes afresh.
* top-r1's route and ECO stages timed the extracted top without its wire
  load (top-r2's record), so their own reports (+46.6 / +2.1 ps routed,
  +41.9 / +7.8 ps final) differ from the database's +52.4 / +4.7 ps.
* Hold at placement is given by the database step at the fast corner with
  ideal clocks (-0.5 to -8.3 ps). The flow times placement at the slow
  corner alone, and the logs give no hold figure there.
* The ECO 2 stage's summary takes the first path group (cfg_clk) at each
  corner and writes no path report, so its logs give no worst slack. The
  database reads +10.3 / +6.7 ps, as top-r4.

Not checked
-----------

* Sign-off was not run on any rebuild, so the records' sign-off slacks,
  drops and check verdicts were not repeated.
* The total setup slack of the logs is the flow's ``report_tns`` over all
  loaded corners. It is zero in every stage of every rebuild.
* The GDS files of the rebuilds were not compared with the recorded ones.
