Slot mend and release 2.1
=========================

Release 2.0 left one case of the missed free slot. The age tick makes a slot
due, and the due finder offers it for the first time in the cycle in which a
response in P3 frees it. The free finder left out the due slot whenever pass
1 could start (an idle reissue entry and a due slot offered), although no
operation can start in the cycle after a request. The request two cycles
behind the response then found the credit that the response returned but
took a higher slot, or RETRY with the table full. From the next cycle on
the slot was free and no longer due.

The term is dropped from the free finder in b940b36 (review row TCC-R47).
Pass 1 starts at least two cycles after the previous start, so the free slot
found in the cycle in which it starts is never used by an operation in P2,
and from the next cycle on the slot's held state is in the flops. Replacing
the term with the hold that pass 1 really takes would also have served, but
it puts the scheduler's grant in front of the 256-slot finder. The slot
table gains an assertion that no request is allocated a slot in the held
state, and the slice's synthesis gives 26,994 cells against 27,216.

Tests
-----

The ``slots`` run has two new cases (86b7680), written from the interface's
outcome rules by an engineer who did not write the mend. Slot 0 of slice 3
falls due at the first tick of AGE_TICK 40 while the response to its request
is taken 37 to 45 edges after the write, with a request of the same
destination one edge before it, on its edge or one after. Slot 0 of a full
slice 0 alone falls due at the second tick of AGE_TICK 1,000, and a request
is taken 3 edges before to 3 edges after that tick with the response on the
next edge. On the RTL of bb195a1 both fail, in the simulator and in
Verilator::

    due slot 300 freed by a response 41 edges after the AGE_TICK write, request -1 edges after the response:
      host_tag 1615 took slot_id 301 with seq 9d0871, expected 300 and 9d0871
    due slot 000 freed by a response in a full table, request 0 edges after the second tick:
      host_tag 174c got RETRY after the OK completion of host_tag 164c freed slot 000

The first case failed with the response 41 edges after the write at each of
the three spacings, and the second at offset 0 alone. On b940b36 every round
of both passes. The slot table's new assertion was seen to fire on a copy of
b940b36's slot table whose free finder also took held slots, in the
simulator's ``slots`` run::

    ERROR: .../tcc_slot_table.sv:238: tcc_slot_table: held slot 115 allocated
    BENCH FAIL slot 373 freed during its reissue, request 20 cycles after the AGE_TICK write: ...

The slots run grows from 27,418 to 48,346 cycles. The sign-off's bench check
notes 52 s for all runs in Verilator at each level in the release 2.1 run
(53 to 59 s in CI and in runs beside others), over the 40 s that it advises
for gatesim and mutants.

Layouts on the mend
-------------------

The working build of b940b36 at 8 threads ran the steps of ``make
signoff``'s build in 909 s: synthesis and equivalence, the slice and its
views, the base top, the ECO revision and the hand-off views. The figures
were recorded with a whole sign-off run of the slice and, for the top and
the ECO revision, the checks that give the recorded figures, each with
``--record``::

    SIGNOFF PASS tcc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    tcc_slice:   synth_cells=26994 ... cell_area_um2=4079.9 ... power_mw=35.403 ... setup_slack_ns=0.13492 hold_slack_ns=0.015866
    tcc_top:     cell_area_um2=9175.8 ... power_mw=160.17 ... setup_slack_ns=0.17472 hold_slack_ns=0.00974
    tcc_top-eco: cell_area_um2=9185.5 ... power_mw=160.18 ... setup_slack_ns=0.15561 hold_slack_ns=0.009889
    tcc_top-eco: eco_changed_cells_pct=2.1022

=================================== =================== ===================
Figure                              Release 2.0         Slot mend
=================================== =================== ===================
Slice synthesis, cells              27,216              26,994
Slice routed utilization            58.6%               58.4%
Slice setup SS / hold FF            +0.157 / +0.014 ns  +0.135 / +0.016 ns
Slice power at the workload         35.43 mW            35.40 mW
Top setup SS / hold FF              +0.135 / +0.0049 ns +0.175 / +0.0097 ns
Top hold flat through the slices    +14.0 ps            +4.1 ps
clk through the hierarchy (SS)      517.0-562.9 ps      415.0-470.9 ps
csr_clk (SS)                        657.5-665.9 ps      564.5-579.8 ps
Hold buffers at the top             5,729               5,089
Power at the workload               160.65 mW           160.17 mW
ECO setup SS / hold FF              +0.108 / +0.0046 ns +0.156 / +0.0099 ns
ECO cells changed (sign-off)        2.08%               2.10%
ECO incremental route overflow      14                  19
Clock inverters on data nets        10 slice, 53 top    15 slice, 89 top
=================================== =================== ===================

The slice's worst setup path now runs from ``rst_n`` into the slot timers,
and its worst hold lies inside the slot table. The top's worst hold, at FF in
both modes, is the port path from ``fab_rsp_data[55]`` into the response
skid (+9.7 ps at sign-off). The own flat check reads the same path at
+4.1 ps, because it times the port against a register clock pin inside a
slice. Both stay under the aim of +10 ps and are listed.

The ECO stage's own final report reads setup +0.036 ns, where release 2.0's
read -0.107 ns on the reset-gated fabric outputs. The ECO's first incremental
global route left an overflow of 19, and the detailed route ended with no
router marker. The clock inverters on data nets were counted in the final
DEFs as CKINVDC cells whose output net has no clock pin, by the same count as
release 2.0's.

Fabric budget
-------------

The tool row ``check_eco_budget`` was tried a tenth time, with version
1.6d, on the ECO revision of this working build, with the ``fab_*`` entry of
0.65 ns in a copy of the configuration and the base's constraints given. The
``input_delay`` items passed again, so the row stays::

    signoff run eco_try.toml --only sdc -j 3 -D sdc=constraints/tcc_top.sdc
    PASS  sdc          20 of 20 items passed, 1158 s

Release run
-----------

``make signoff`` of 4088ee7 from a clean clone (``make-signoff.rst``,
release 2.1) rebuilt the three final DEFs byte for byte and gave SIGNOFF
PASS under the release bars at all three levels, with the record check
comparing each level's figures with those above. Every own check passed, and
the run took 9,603 s. Its mutation draws left survivor 30 of the slice (slot
69) and survivor 109 of the top's control draw, an MSHR's state without its
reset, which is equivalent at the ports by an argument from the RTL
(``mutants.rst``).

Not done: the metal revision on the new layout, and a flow change to keep the
clock inverters out of data repair, which the README lists as open.
