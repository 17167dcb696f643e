Run 011: surviving mutants
==========================

Sign-off's mutant check (``--only mutants``, 6 jobs) on commit 0b18fa5 caught 26 of the 30
mutants drawn over all modules and 19 of the 20 drawn in control logic. Two new cases in the
backpressure run catch two of the five survivors. The other three can't change any output,
for the reasons given below.

=================  ====================  ====================
draw               before (0b18fa5)      after (74f9830)
=================  ====================  ====================
all                26 of 30, 86.7%       28 of 30, 93.3%
control            19 of 20, 95.0%       19 of 20, 95.0%
survivors          1, 20, 21, 27, 109    1, 21, 109 (now 108)
=================  ====================  ====================

The check's own lines after the change::

    PASS  mutants      2 of 2 items passed, 282 s
    93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)

Caught by new cases
-------------------

Mutant 20 sets bit 4 of ``127 - F`` to 0 in the guard test of lag 127 while m(128) is still
to come (``rtl/rre_peak.sv:119``, the third found responder). A responder 16 to 18 lags before
lag 127 then wrongly guards it, so the pass is decided on its lags up to 126 alone. Round 0 of
the backpressure case now has slots that find a weak responder at lag 127 in passes 2, 3 and
4, 16, 18 and 17 lags after the first, second and third responder, with no other candidate
above DETECT_THR. The mutant drops the further flag of slot 10's third record::

    BENCH FAIL record 17 mismatch: ... slot 10 responder 2 further 0 ...; expected ... further 1

Mutant 27 takes the record still owed by the pass being decided out of ``records_owed``
(``rtl/rre_sequencer.sv:267``) in the cycle in which a provisional result offers the next pass.
The engine can then start that pass while the record FIFO holds seven records and the pass
being decided owes an eighth. In
the new round slots 0 to 2 give exactly seven records, and slot 3's pass 2 finds a responder
while m(127) is above its peak and only m(128), from slot 4's responder at lag 0, rules lag 127
out. The bench holds ``m_res_tready`` low from the start of the run until 8,000 cycles after
the first record, so the FIFO is full when pass 3 could start. With the mutant, pass 3's
decision pushes a ninth record over the oldest::

    BENCH FAIL m_res data changed while waiting for ready: 040005a7000310aa, then 013000ef000380ea

A monitor in a copy of the RTL (in ``build/``, not committed) showed the unmutated engine
reach that point with seven records in the FIFO and the reader idle, for seeds 1 to 4.

Survivors that no input shows
-----------------------------

Mutant 1 inverts bit 2 of the 12-bit sum in ``carry = ({1'b0, a[10:0]} + {1'b0,
half_b[10:0]}) > 12'h7ff`` (``rtl/rre_peak.sv:150``). A 12-bit value exceeds 0x7FF exactly when
its bit 11 is set, and the inverted bit is not bit 11, so the carry and m(L) are the same for
every input.

Mutant 21 takes the reset off the ``edge_frac`` shadow (``rtl/rre_sequencer.sv:203``). The
shadow is read only by a timestamp job, at ``job_start``, which follows a pass. Every round
begins with a take, and the take loads the shadow from the committed set, so the reset value
is never read.

Mutant 108 (numbered 109 in this run; the reset-domain fix of commit 756cf61
changed the draw's numbering, and the sign-off run now reports it as 108 at the
same line) loads the timestamp unit's ``further`` register in every cycle without a resolve
instead of at the resolve (``rtl/rre_timestamp.sv:255``). The register reaches a record only
through ``resolve ? resolve_further : further``, that is on a push with ``waiting`` set, and
``waiting`` is set only by a resolve that comes before the job has reached DONE. A job starts
at the decision of pass p and takes at most 35 cycles (8 for the fraction, 1 for the
threshold, 17 for the walk, 1 for the set-up, 6 for the division and 2 for the time). The
resolve is the decision of pass p + 1, reported after its group holding lag 127, so at least
32 groups of 8 cycles after pass p + 1 starts. Pass p + 1 starts at the earliest one group
before the decision of pass p, when a provisional result starts it early. The job is
therefore always in DONE at the resolve, and the register's value never reaches an output.
The same monitor saw no push without a resolve in any of the twelve runs.

R15 in mid-traffic and counter reads
------------------------------------

Before the reset of each reset run the bench now notes STATUS, DROP_COUNT and ROUND_COUNT and
clears EVENTS. Twenty ``clk_cfg`` cycles after the release it reads them again. An EVENTS bit
must come with a drop or a finished round that the counters show (from zero after
``rst_core_n``), ``irq`` may not have risen without one, and no STATUS bit may rise::

    After rst_core_n in mid-traffic: EVENTS 0x0, STATUS 0x4 (0x5 before), 0 drops and 0 rounds since
    After rst_cfg_n in mid-traffic: EVENTS 0x0, STATUS 0x5 (0x5 before), 0 drops and 0 rounds since
    After rst_rx_n in mid-traffic: EVENTS 0x2, STATUS 0x5 (0x5 before), 1 drops and 0 rounds since

The register run reads DROP_COUNT back to back while one more round is dropped, at 15 counts
from 0x0FFF to 0xEFFF, so each change flips 13 bits or more. Every read must return the old or
the new count, never the old one after the new, and across the trials the old count may not be
seen later after the round's word than the new one by a ``clk_core`` cycle or more::

    DROP_COUNT reads: old count up to 66.1 ns after the word, new count from 74.7 ns

Each check was seen to fail on a copy of the RTL with a fault put in. ``ev_done`` set during
``rst_core_n`` gave ``EVENTS.done rose in mid-traffic from rst_core_n alone``, a done event one
cycle after the release of ``rst_cfg_n`` gave the same line for ``rst_cfg_n``, and the upper
byte of DROP_COUNT read from a copy one ``clk_cfg`` cycle late gave ``DROP_COUNT read
0x00005f00 while changing from 0x5fff to 0x6000``. The generator refuses a plan whose
conditions fail, for example slot 10 with a stronger responder at lag 127 (``another candidate
of pass 4 reaches 34089``).

All twelve runs pass in Verilator (sign-off's bench check, 13.4 s of run time together) and
in the four-state simulator.

Not checked
-----------

The ports don't show the ``clk_core`` edge on which a counter changes, so the counter read
checks that a read is never mixed or out of order, not that a read on that very edge returns
the old count. With an RTL monitor, 2 of the 15 trials (0x6FFF and 0x7FFF) sampled on the
changing edge and returned the old count. A design that returned the new count on that edge
would still pass. Gate-level runs and coverage were not repeated for these changes.
