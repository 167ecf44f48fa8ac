xt-s3: the crosstalk screen with timing windows, release and revision tops
=========================================================================

The screen of xt-s1 takes every aggressor of a net to switch at once. Most
nets of the top are launched by the same clock edge, but their arrivals
spread over the cycle, so that assumption counts together aggressors that
can never switch at the same instant. This run adds switching windows to
the screen (specification section "Crosstalk screen") and screens the
release's top (top-r4) and the revision's layout of record (lp-s3) with
them. The layouts are unchanged; this is an analysis, not a cure.

Method
------

The extraction session (flow/common/coupling.tcl) already times the top on
its coupled wires at the slow corner. It now also writes ``windows.tsv``:
for each net, the kind of its driver's arrivals and its earliest and latest
arrival in ps from the core clock's edge (``arrival_min_*`` and
``arrival_max_*`` of the driver pin). A net whose arrivals all come from
``clk``, outside the clock network, gets a window ("sync"); ports, clock
nets, nets with arrivals of ``cfg_clk`` or of several clocks, and nets with
no arrival count as switching at any time. The screen
(scripts/crosstalk_screen.py ``--windows``) keeps each aggressor's term of
the estimate as before, places it on the circle of one period (943 ps)
from its earliest arrival to its latest arrival plus its full ramp, and
takes the largest sum of terms whose windows meet, adding the terms of the
aggressors that may switch at any time. The victim stays sensitive at all
times. A window with its ramp as long as the period counts as any time.

The window sum was checked on five small cases in a Python session, not
kept as a test (two windows apart,
three overlapping, one aggressor at any time, a window across the period's
end, and a ramp longer than the period). ``make top-crosstalk-bad-inputs``
now also stops the screen on a windows file without a net of the SPEF and
on a line whose arrival cannot be read (six bad inputs, all stopped).

Results
-------

From ``summary.rpt`` of each run (``make top-crosstalk
XT_OUT=build/ordesa_tfu/crosstalk_w1`` and ``make lp-top-crosstalk
XT_LAYOUT=build/ordesa_tfu_lp/6_final.def
XT_OUT=build/ordesa_tfu_lp/crosstalk_w1``, the screen of commit
de0f537, six threads each). The estimates without windows equal those of xt-s1 and of
runs/lp-s3.rst.

.. list-table::
   :header-rows: 1

   * - figure
     - release top (top-r4)
     - revision top (lp-s3)
   * - nets screened
     - 44,460
     - 35,976
   * - nets with a window / switching at any time
     - 41,800 / 2,660
     - 33,176 / 2,800
   * - nets over 25% of VDD, all aggressors at once
     - 2,940
     - 2,238
   * - nets over 25% of VDD, with windows
     - 1,318
     - 1,560
   * - worst estimate with windows
     - 308.6 mV (port ``cret1_valid``)
     - 319.6 mV (``net7045``, a BUFx2 repair buffer's net)
   * - nets over 30% / 20% with windows
     - 399 / 3,236
     - 674 / 2,973
   * - nets into or over the lanes over 25% with windows
     - 168 (43 with a lane pin)
     - 260 (138 with a lane pin)

The windows take the release's count down by more than half and the
revision's by 30%. With windows the revision has more nets over the
threshold than the release (1,560 against 1,318), and more than three
times as many with a lane pin (138 against 43): the release's repair put
noise-cure buffers on 792 nets into or over the lanes, which the revision
leaves out (run lp-b1). Its worst nets are long nets of the placement's
repair buffers (``rebuffer*``) with 99 to 162 aggressors. Without windows
the revision looked better than the release; with them it does not.

The windows' spread: 33,206 of the revision's nets have a window in
the windows file (33,176 of them in the SPEF), from 364 ps (the earliest arrival after the clock tree's latency) to 1,569 ps;
half the windows are under 99 ps long and nine in ten under 555 ps.

What it means
-------------

The item in signoff/pending stays open, now with both figures. A cure for
the revision's top would start from the nets with a lane pin over the
threshold in windows (138), which the release's buffers had covered. The
screen still leaves out glitch propagation, the receiver's own sensitive
window and the lanes' internal wires, so neither figure is a sign-off
result.
