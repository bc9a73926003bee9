Mutation runs
=============

The mutants were first run on commit f9e9562, once the eleven testbench runs
passed at both levels, and then on commit 4873ea2 with the better tests.

=====================  ==================  ==================
Bar                    First run           Second run
=====================  ==================  ==================
Top, all modules       25 of 30 (83.3%)    29 of 30 (96.7%)
Top, control logic     9 of 20 (45%)       16 of 20 (80%)
Slice, all modules     20 of 30 (66.7%)    28 of 30 (93.3%)
Slice, control logic   8 of 20 (40%)       15 of 20 (75%)
=====================  ==================  ==================

Most first-run survivors sat in the logic of single request slots above the
few that the runs kept busy, because slots are taken lowest first::

    survivor 0 (all): rtl/slice/tcc_slot_table.sv:89: 'tick && valid[slot]' stuck at 0
        in the logic of u_slice0.u_slot_table.g_slot[243].advance

Others sat in one write-back entry's destination register, a write ID compare,
the reset synchronizer's scan bypass (no run drove ``scan_mode`` high), the
register file's W ready while a write is held, and the MSHR state on reuse
after a fetch error. The second run adds ``test=slots``, which fills all 256
slots of every slice, ages, reissues, evicts and times all of them out and
refills them, and ends with a reset in scan mode; ``test=axi_errors`` holds
sixteen write responses against fetches of the same destinations and reuses
every MSHR after fetch errors; ``test=csr`` offers a second write behind a held
response.

Survivors of the second run, for the next tests: at the top a write ID compare
(rtl/top/tcc_id_pool.sv:35), a reissue hand-over between P3 and the reissue
engine (rtl/slice/tcc_slice_pipeline.sv:581), an MSHR state on allocation
(rtl/slice/tcc_mshr_file.sv:128) and two wake conditions of single slots; at
the slice a pin check of the MSHR file, the free-slot candidate of a slot being
written, and timer and wait-state bits of single slots. The write ID case is
caught only when the paired B response comes back first in some round, which
the testbench leaves to its random order.

Third run, make signoff run 5
-----------------------------

On the RTL frozen at 7fce5de, with the tests of commit 3485fba, inside the
whole sign-off runs of ``make signoff`` run 5 (commit 0436188).

=====================  ==================
Bar                    Third run
=====================  ==================
Top, all modules       28 of 30 (93.3%)
Top, control logic     14 of 20 (70%)
Slice, all modules     27 of 30 (90%), 2 proved equivalent
Slice, control logic   15 of 20 (75%)
=====================  ==================

Both levels pass their bars, the top's control bar with nothing to spare.
The draw changes with the RTL, so the survivors are new places. At the top:
a write-back entry's gate enable and a give-back ID compare
(rtl/top/tcc_writeback_engine.sv:82, rtl/top/tcc_id_pool.sv:35), the
WAIT_MSHR compare of the pending candidates (rtl/slice/tcc_slot_table.sv:155,
twice), the owner load of MSHR entry 0 (rtl/slice/tcc_mshr_file.sv:171), the
reissue engine entry handed from P2 to P3
(rtl/slice/tcc_slice_pipeline.sv:617), the wake of slot 130 stuck at 1 and
the MSHR state on allocation (rtl/slice/tcc_mshr_file.sv:147). At the slice:
a pinned-way bit of the MSHR file, the free-slot candidate of a slot being
written, a timer bit of slot 69 and five wake and wait-state conditions of
single slots (rtl/slice/tcc_slot_table.sv:91 to 111).

Commit 73f573f adds tests aimed at the third run's top survivors, each seen
to fail on a copy of the RTL with the mutant applied by hand (in the
simulator; 95 and 103 also in the sign-off's Verilator build) and to pass
without it. The mutation check then ran again in CI on that commit (the
sign-off command's own draw and simulator): top 29 of 30 (96.7%) and control
17 of 20 (85%), slice unchanged at 27 of 30 and 15 of 20. Of the top's
survivors, 3 and 98 still survive there, so the kills below that the
sign-off's run did not confirm are 3 and 98.

===========  ===================================================================
Survivor     Result
===========  ===================================================================
95, 103      killed in ``test=slots`` (slot 200 of slice 3): a FILL_ERROR for a
             request whose destination had no failed fetch
98           killed in ``test=reissue``: the new reissue-age check sees slot 0
             reissued 326 cycles after acceptance at AGE_TICK 200, limit 4
104          killed in ``test=reissue``: 16 reissues of slice 3 took 112
             cycles against at most 72
26           killed in ``test=axi_errors``: an AW reuses write ID 6 before its B
3            killed in ``test=axi_errors`` (fixed B order, round 3): a fetch
             issued while its write-back has no B
108          equivalent: ``MSHR_FETCH`` is 0, so the stuck-at-0 value is the
             value assigned
107          not killed: slot 130 of slice 2 waking at once only delays a
             reissue after a stale parked response is dropped, which needs
             slots 0 to 129 of slice 2 busy; no test yet
===========  ===================================================================

The slice draw's survivors have no new test yet. Survivor 2 only makes way 1
look pinned, so a request waits longer but is never wrong; a bound on the
hit latency with the other three ways pinned would catch it. Survivor 24
removes an exclusion between two allocations two cycles apart, which may be
equivalent because requests do not allocate that close together (not
shown). The other six sit in the wait and wake logic of single high slots.

Fourth run, tests of commit 0b4e4bc
-----------------------------------

The survivors of the third run each got a test in commit 0b4e4bc. A mutant
inside a generate loop changes one instance only (the slot named), so each
test brings the named slot into the state that the mutant spoils. Each new
check was seen to fail in the sign-off's mutated Verilator build with its
mutant switched on and to pass with none. The sign-off's own mutation check
was then run with ``--only mutants`` on that tree, one level at a time.

=====================  ==================
Bar                    Fourth run
=====================  ==================
Top, all modules       30 of 30 (100%)
Top, control logic     18 of 20 (90%)
Slice, all modules     29 of 30 (96.7%)
Slice, control logic   20 of 20 (100%)
=====================  ==================

==================  ==============================================================
Survivor            Test that kills it and its message with the mutant
==================  ==============================================================
top 3               ``axi_errors``, a walk over the write IDs that requests the
                    destination of one open write-back at a time: ``fetch of dest
                    01363 issued while its write-back has no B response``
top 98              ``reissue``, the fill that finishes pass 2 must reissue
                    within the specification's bound: ``slot 001 reissued 18
                    cycles after the R transfer of its fetch`` (9 without)
slice 2             ``miss``, three ways pinned by 300-cycle fetches and way 1
                    free: ``miss to the free way fetched 312 cycles after its
                    acceptance`` (15 without)
slice 24            ``slots``, requests sent to each slice in pairs, so that
                    slot 150 is taken two cycles after slot 149: ``slot 096
                    given out twice``
slice 92, 93, 103   ``slots``, high slots waiting for their own MSHRs while a
                    fetch on another MSHR fails: a FILL_ERROR for a request
                    whose destination had no failed fetch after its last issue
slice 102           ``slots``, slot 169 waiting for any MSHR: ``1 of 512
                    requests waiting for MSHRs have no completion``
slice 104           ``slots``, a fill at age limit 3 between two ticks of a
                    600-cycle AGE_TICK: slot 105 reissued 188 cycles after its
                    acceptance
==================  ==============================================================

Survivor 24 was first thought equivalent. A simulation of two slices side by
side, the original and the mutant, showed otherwise: slot 150 is given out
twice when two requests are started two cycles apart with slots 0 to 149
taken. The earlier ``slots`` test sent the requests over the four slices in
turn, so each slice started one only every four cycles.

Why 3 and 98 survived the sign-off's run after commit 73f573f: the sign-off
starts every run with ``+verilator+rand+reset+1``, so a register that the
mutant never loads holds a random value, not X. For 98 the stale owner of
MSHR 0 read as slot 255, and the fill then finished no pass 2; slot 1 was
reissued through a new pass 1 and pass 2, with the same outcome 9 cycles
later. For 3 the fetch behind write ID 11 reached the head of its queue 35
cycles after its own B, so the broken entry was never compared while its B
was open. The earlier kills in the other simulator came from X spreading.

Commit f514323 adds a test for top survivor 107 to ``test=slots``. Slots 0
to 129 of slice 2 are taken, slot 130 is reissued once and refetches on MSHR 1
behind a slow fetch on MSHR 0, and the response to its first issue arrives
during that refetch, is held and is dropped as stale at its replay. With aging
stopped only the MSHR's free can make the slot due. With the mutant the slot
loses its wait state but keeps the MSHR number in its timer::

    BENCH FAIL slot 282 not reissued within 201 cycles of its refetch's R transfer after a stale held response

Without it the slot is reissued 24 cycles after the R transfer. The sign-off's
mutation check on that tree gave top 30 of 30 (100%) and control 19 of 20
(95%), and the slice unchanged at 96.7% and 100%.

=====================  ==================
Bar                    Fifth run
=====================  ==================
Top, all modules       30 of 30 (100%)
Top, control logic     19 of 20 (95%)
Slice, all modules     29 of 30 (96.7%)
Slice, control logic   20 of 20 (100%)
=====================  ==================

Commit 79d83e4 makes the park space case of ``test=miss`` fill the request
park list to its limit, which the runs had reached only by chance. CI on that
commit (the sign-off command's bench, coverage and mutation checks with an
empty build) gave the same bars as the fifth run: slice 96.7% and 100%
(control), top 100% and 95% (control), with line and branch coverage of
100% and 96.1% at the slice and 100% and 97.8% at the top. Gate-level
simulation of both levels' routed netlists passed every run on those tests
(``--only gatesim``, 24 of 24 items at each level). CI on commit a3c31be,
which only rewrites two loops of the testbench, gave the same figures.

Two survivors are left, each without a test, for these reasons:

* Slice 31 (slot 69). The mutant clears bit 1 of the wait state when a
  response writes the slot without a wake, which matters only while the
  reissue engine holds the slot or while it waits for any MSHR. A response
  that retires a held slot then returns it to the free slots one or two
  cycles early. The scheduler starts no operation one or three cycles after
  another, and pass 2 wins over a request, so a request that takes the slot
  reaches P3 only after pass 1's cancel or pass 2 has written the slot, and no
  early reissue follows. At the ports the only change is which free slot one
  request gets, or an issue where RETRY was due with slot 69 the last free
  slot. The interface lets a matching response free its slot at once, so the
  choice is legal there, and telling the two apart needs the cycle at which
  pass 1 started. A parked or replayed response is rewritten by pass 2. For a
  slot that waits for any MSHR, a response can park in a race with an MSHR's
  free, and the mutant then makes the slot due a cycle or two earlier, which
  no bound in the documents separates. This is an argument from the RTL, not a
  proof.
* Top 108 (slice 2). The mutant takes away the reset of an MSHR's state, which
  then starts from its power-on value. Every read of an MSHR's state is
  qualified by its valid bit or by the replay of an MSHR that was allocated,
  and allocation writes the fetch state, so the value written in reset is
  never read. The sign-off's proof did not decide it within its time; this too
  is an argument from the RTL.

Release 2.0, slice draw
-----------------------

The sign-off's mutation check of release 2.0 left two survivors in the slice
draw::

    survivor 98 (control): rtl/slice/tcc_slot_table.sv:156: u_slot_table.update_held inverted in
        '(touch && update.write_timer) ? update_held : wait_state[slot] == WAIT_HELD',
        in the logic of u_slot_table.g_slot[253].held_next
    survivor 30 (all): rtl/slice/tcc_slot_table.sv:118: bit 1 of the timer and wait mux,
        in the logic of u_slot_table.g_slot[69].wait_next

Survivor 30 is the slot-69 wait-state case described above (slice 31), and
it still has no test.

The free slot finder works on the slot state after the coming edge. Survivor
98 makes slot 253 look held in the cycle in which the operation in P3 writes
its timer, as the TIMEOUT of pass 2 does when it frees the slot. Only a
request that reaches P2 in the next cycle, with slots 0 to 252 taken, gets a
different outcome. ``test=slots`` now ends its freed-slot cases with such a
TIMEOUT. Slice 0 is filled at age limit 15 with aging stopped, a response
frees slot 253, and a request A takes it at age limit 1 and retry limit 0.
AGE_TICK 40 is then written, and a request C of a destination with credits
is taken 42 to 52 cycles after the write, one spacing per round. C must be
issued on slot 253. Because the completions of a slice leave in processing
order, a RETRY of C is correct only before A's TIMEOUT.

On a copy of the RTL with mutant 98 applied by hand to slot 253, the run
failed in the simulator and in a Verilator build made with the sign-off's
options. The simulator's first error::

    BENCH FAIL slot 253 freed by a TIMEOUT in a full table, request 46 cycles after the AGE_TICK
        write: host_tag 157a got RETRY after the TIMEOUT of host_tag 1579 freed slot 0fd

==========  ==========================  ==========================
Spacing     RTL as it is                With mutant 98
==========  ==========================  ==========================
42 to 45    RETRY before the TIMEOUT,   the same
            then slot 253 when sent
            again
46 to 49    issued on slot 253          RETRY after the TIMEOUT
50 to 52    issued on slot 253          issued on slot 253
==========  ==========================  ==========================

In spacings 46 to 49, C waits behind pass 2 and reaches P2 one cycle after
the TIMEOUT's write. Without the mutant ``test=slots`` passed in both
simulators, and the sign-off's bench passed at both levels (``--only bench``,
15 of 15 items each). The case adds about 2,200 cycles to the run. The
sign-off's mutation check was not run again, so the kill of 98 is not yet
confirmed by its own draw.

Release 2.0, top draw
---------------------

The mutation check of the top left this survivor in its control draw::

    survivor 102 (control): rtl/slice/tcc_slot_table.sv:157: '!held_next' stuck at 1 in
        'assign free_candidates[slot] = !valid_next', in the logic of
        u_slice3.u_slot_table.free_candidates

In the mutated netlist it is slot 115 of slice 3. The mutant lets the free
slot finder give out a slot that a response has freed after pass 1 of its
reissue read the row and before pass 2 looked up the context. A request
cannot start in that gap, because pass 2 outranks it and needs the same
credits, and a response that frees the slot before pass 1's P1 makes pass 1
drop the slot at once. Only a replay, which outranks pass 2, can reach P2
there. ``test=slots`` now ends its freed-slot cases with such a replay.
Slots 0 to 114 of slice 3 are taken at age limit 15 with aging stopped, a
request A takes slot 115 at age limit 1 and retry limit 1, and AGE_TICK 40
is written. The response to A comes 44 cycles after the write, and a request
C to an uncached destination is taken 16 to 26 cycles after it, one spacing
per round. Where C takes slot 115 early, A's pass 2 finds C's row, leaves the
slot due at once and reissues C, which is the error the case checks for.

On a copy of the RTL with the mutant applied by hand to slot 115 of the slot
table (so in every slice of the copy), ``test=slots`` failed in the
simulator::

    BENCH FAIL slot 373 freed during its reissue, request 20 cycles after the AGE_TICK
        write: host_tag 1606 on slot_id 373 sent 2 times at age limit 15 with aging stopped

==========  ==========================  ==========================
Spacing     RTL as it is                With mutant 102
==========  ==========================  ==========================
16          C issued before A's         the same
            completion
17 to 19    A reissued                  the same
20 to 22    C on slot 116 after A's     C on slot 115, then
            completion                  reissued at once
23 and 24   A reissued                  the same
25 and 26   C on slot 115               the same
==========  ==========================  ==========================

Without the mutant ``test=slots`` passed in the simulator, also with the
plusargs of its line in the list of runs. The case adds about 2,500 cycles
to the run. The Verilator build of the sign-off and the mutation check
itself were not run again, so the kill of 102 is not yet confirmed by its
own draw.

Release 2.1
-----------

The release 2.1 run and CI on 4088ee7 drew the same mutants. The slice's
draws caught 29 of 30 (96.7%) and 20 of 20 in control logic, leaving survivor
30 (slot 69, above). The top's draws caught 30 of 30 and 19 of 20 in control
logic (95%), leaving one survivor::

    survivor 109 (control): rtl/slice/tcc_mshr_file.sv:147: 'state[entry] <= MSHR_FETCH' stuck at 0,
        in the logic of u_slice2.u_mshr_file.state

It is the reset of an MSHR's state, the same change as top survivor 108
above, and it has no test for the same reason: no read of the state reaches
the ports unless the MSHR was allocated since the reset, and allocation
writes the fetch state. The sign-off's own proof of it (``proofs/proof109``)
ended without an answer within its time. This is an argument from the RTL,
not a proof.
