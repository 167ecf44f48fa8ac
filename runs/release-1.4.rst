release-1.4: all ten databases from a clean clone on a replaced machine
========================================================================

``make signoff`` ran in a fresh clone of commit 2b57a93 with build/ a link
to an empty folder on a machine whose build folders had all been lost since
release 1.3, from 06:32 to 08:46 (2 h 14 min wall clock). The commit
differs from release 1.3's in ECO 2's mended bench (commit 6bd6407), the
crosstalk screen's timing windows, the latency probe and the documents; no
RTL, constraint or layout script changed. It built all ten databases to
GDS and views, wrote their hand-off folders and stage tables, and ran the
sign-off command with ``--release`` and the project's own checks in five
groups side by side, as in release 1.3.

Every stage DEF was equal to its recorded checksum (49 of 49), so the
layouts are those of release 1.3: lane-r5, top-r4, eco1-r1 and eco2-r1
for the release, grade-g2 and grade-g3 for the grade, lp-s3 for the
revision and lp-eco1-m2 and lp-eco2-m2 for its metal-only ECO revisions.

One step failed. The five top sign-off runs overlap, and while they did,
the machine's 47 GB ran out: the kernel's out-of-memory killer ended the
router of the ECO 2 top's routing check (``openroad exited with -9`` in
``routing/tile17.log``), and that run ended SIGNOFF FAIL with 30 checks
passed and routing in error. The lowest free memory sampled was 4.1 GB, two
minutes before the kill. ``make signoff-eco2`` then ran that sign-off alone
in the same clone, from 08:19 to 09:30, and ended SIGNOFF PASS with 31
checks (runs/release-1.4-signoff.txt). The last line of ``make signoff``
read ``59 passed, 1 failed``, because its tally takes each group's last log
line and the ECO group's log ended with make's error line; counted by step
it was 68 passed and 1 failed. Since commit a6a6480 each group prints its
count as ``group: N passed, M failed`` and the last line adds up those. In
an earlier attempt at commit 6f2d74e, stopped once its lock check had
failed (below), the same killer had ended the base top's routing check.

Figures from the sign-off command's reports, equal to release 1.3's in
every column (setup at the slow corner and hold at the fast one, function
mode; power at the typical corner with the workload's activity):

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - database
     - period (ns)
     - verdict
     - setup (ps)
     - hold (ps)
     - power (mW)
     - cell area (um2)
   * - ``tfu_lane``
     - 0.943
     - PASS, 29
     - +30.7
     - +10.0
     - 34.29
     - 4,541.5
   * - ``ordesa_tfu``
     - 0.943
     - PASS, 30
     - +15.7
     - +6.4
     - 175.68
     - 6,178.4
   * - ``tfu_lane_eco1``
     - 0.943
     - PASS, 30
     - +30.7
     - +10.0
     - 34.29
     - 4,541.5
   * - ``ordesa_tfu_eco2``
     - 0.943
     - PASS, 31 (run alone)
     - +15.7
     - +6.4
     - 175.68
     - 6,178.4
   * - ``tfu_lane_1200``
     - 0.833
     - PASS, 29
     - +24.9
     - +10.9
     - 39.23
     - 4,722.1
   * - ``ordesa_tfu_1200``
     - 0.833
     - PASS, 30
     - +43.0
     - +6.3
     - 199.60
     - 6,089.6
   * - ``tfu_lane_lp``
     - 0.943
     - PASS, 29
     - +37.7
     - +7.5
     - 21.68
     - 4,566.8
   * - ``ordesa_tfu_lp``
     - 0.943
     - PASS, 30
     - +64.7
     - +2.4
     - 104.82
     - 5,525.6
   * - ``tfu_lane_lp_eco1``
     - 0.943
     - PASS, 30
     - +27.9
     - +7.5
     - 21.68
     - 4,566.8
   * - ``ordesa_tfu_lp_eco2``
     - 0.943
     - PASS, 31
     - +64.7
     - +2.4
     - 104.82
     - 5,525.6

Static drop at the worst rail: 0.325% (release lane and ECO 1 lane),
1.152% (release top and ECO 2 top), 0.369% and 1.308% (grade), 0.178%
(revision lane and its ECO 1) and 0.650% and 0.651% (revision top and its
ECO 2). The sign-off bench ran with ECO 2's mended credits case in both ECO
2 configurations. Every own check passed in the five groups: flat timing,
SLVT share, channels, floorplan and scan targets, scan shift through every
chain, the four-state reset check, the power tables, the ECO and metal-only
abstracts, the spare checks with their failing inputs and the directed
core reset and error records cases. Every hand-off folder was written with
its manifest and its abstract check (six checks a lane, nine a top).

The attempt at 6f2d74e
----------------------

A first run, at commit 6f2d74e, had a testbench whose latency run also
measured at cache latency 0. The testbench is a locked file, and the lock
check failed in every sign-off configuration (``1 of 12 locked files are
missing or changed: tb/tfu_tb.sv``). That run was stopped, the bench was
put back to its locked version (commit 2b57a93), and the worst latency is
measured by run lat-p1 instead. Its 49 stage DEFs had also been equal to
the recorded ones.

CI's 28 steps, which ``make signoff`` does not run, passed in a fresh clone
of a6a6480 with an empty HOME, from 09:12 to 09:44, beside the ECO 2 top's
sign-off run. Not run: the crosstalk screen and the probes of lat-p1,
ties-p1 and ports-p1. ``make signoff`` starts the five groups together, and
on this machine their tops' sign-off runs need more memory than it has.
