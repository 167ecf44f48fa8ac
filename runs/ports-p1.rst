ports-p1: ready rules, register answer time, credit resume, STATUS and stopped clocks
=====================================================================================

The interface specification said only that ``sreq_ready`` falls once the
descriptor FIFO is full, gave no bound on the time to ``cfg_ack`` or on the
ECO 2 walker's resume, and the register map gave ``STATUS`` a reset value
of 0. The integration notes did not say whether a clock may stop. This
probe measured each rule at the ports against the state behind them, in
simulation, before the documents stated it. The RTL is unchanged.

Method
------

Scratch copies of commit 7f36720 (RTL, bench and patches as in later
commits up to this record's) for five configurations: the base, ECO 1, ECO 2
with ECO 1's lanes, ECO 2's patches alone on the base, and the low-power
revision (``TFU_LOW_POWER``). A probe module bound into ``ordesa_tfu``
checked at every ``clk`` edge outside reset the rules below against the
descriptor FIFO's count, each return queue's count and input register, the
walker's credits and the register port. A directed run added to the copies'
bench read ``STATUS`` after power-up and after ``rst_n`` (also with
``ERROR`` set and 25 results outstanding), ran one lane out of credits by
delaying its returns, stopped ``cfg_clk`` 40 times for 7.3 to 438 ns between
accesses while samples flowed, and stopped ``clk`` for 300, 650 and
1,234.5 ns while ``IDLE`` read 1 and no access was in progress, the last
with ``cfg_clk`` stopped too. Each configuration ran the bench's 12 runs,
the directed run, and ECO 1's rounding run where it applies: 67 runs in the
simulator and the same 67 in the four-state simulator. The probe module,
the directed run and their scripts were scratch files and are not kept in
the repository.

Results
-------

Every run ended with the bench passing and no probe check failing.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - rule
     - result (base; other configurations alike)
   * - ``sreq_ready`` after an edge is high exactly when the FIFO then holds
       at most 126, or 127 if ready was low at that edge
     - held at 203,749 edges, with the FIFO full at 128; with 127 in the
       FIFO ready was high 578 times and low 585, each time as the rule
       says, so the simpler "at most 126" is only a guarantee
   * - ``cretN_ready`` after an edge is high exactly when the queue then
       holds at most four, or ready was low at that edge and the input
       register is then empty
     - held at 814,996 port-edges, 3,417 of them with a full queue. The
       looser draft (input register empty or queue below five) fails 443
       times, each with ready high at the edge, no return, a full queue and
       an empty input register: ready then falls
   * - ``cfg_ack`` after the edge that first samples ``cfg_req`` high
     - four ``cfg_clk`` edges in all 859 accesses in steady state, five in
       the 44 first accesses after a reset (both simulators, every
       configuration)
   * - ECO 2: from the ``crd_return`` pulse that frees a held lane's fourth
       credit to its next step on a cache request port, every
       ``creqN_ready`` high
     - 1,221 events in the ECO 2 configuration, 3 to 10 cycles (bench runs
       corner, throughput_10 and throughput_40, and the directed run); the
       bound of 12 from the RTL was not reached
   * - first ``STATUS`` read after power-up and after ``rst_n`` without a
       request before it
     - 0x0000_0002 in every case (0x3 after a reserved-mode request, as
       expected)
   * - stopped clocks
     - every result matched the model and every access was answered after
       each restart

The bound of 12 cycles counts two cycles from the pulse to the walker's
credit count, up to six more of the lane's step interval of eight (its
last step came at least two cycles before the count reached four), up to
three while the other three lanes, each eligible, take their turns, and
one in the request's output register. Its last two cycles need a credit
pulse in the cycle of the lane's previous step and three other lanes
eligible at once, which no run produced.

Each check failed once on a bad input: the FIFO bound set to 126, the
simpler rule checked at 127, the queue bound set to four, ``cfg_ack``
expected after five edges, the resume minimum set to 4 and its maximum to
9, ``STATUS`` expected as 0, and one expected result bit flipped after the
``clk`` restart. Moving the resume maximum to 11 does not fail, since 11
and 12 never occurred.

Not checked
-----------

Netlists, formal proofs, and clock ratios other than the rated periods.
The answer time of four edges needs three ``clk`` periods to fit in one
``cfg_clk`` period. While the directed run restarted ``clk``, the bench's
progress watch was reset before new samples were sent, because it counts
from the last transfer, thousands of cycles earlier.
