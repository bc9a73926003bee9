Transport Context Cache Design Review
=====================================

The architecture was reviewed before design work by readers who had only the
requirements and the plan, and a second time later in the same way. Each row
below is a fault shown with a concrete case. TCC-R01 to TCC-R13 come from
the first review and TCC-R14 to TCC-R19 from the second. TCC-R20 and
TCC-R21 come from the first synthesis and the workload run, and TCC-R21 is
still open. TCC-R22 to TCC-R26 come from a review, in the same way, of the
change to refetch failures and to fills for reissue passes. TCC-R22 records
the change itself. TCC-R27 to TCC-R30 come from the review of the fixes for
TCC-R23, TCC-R25 and TCC-R26, and were fixed before that change was
committed. TCC-R31 comes from a synthesis warning. Testbench runs are named
by their ``test=`` plusarg, and the runs of the memory latency list by their
number in ``make bench-latency``. The Murphi models run with ``make model``.

TCC-R32 to TCC-R44 cover the metal revision (release 1.3), which refuses
writes of the context table base while the base is in use (Transport Context
Cache Specification, section Metal revision). TCC-R32 to TCC-R43 are traced
from its RTL change against the interface, and TCC-R44 comes from a
simulation of its CSR slave. The revision's testbench runs are the same runs
built with ``TCC_METAL_REVISION``, named for example testbench run csr
(revision). TCC-R40 to TCC-R42 are accepted limits, and TCC-R44 is open.

TCC-R45 and TCC-R46 are faults of the slice seen at the ports of release
1.3, both under back-pressure or on back-to-back operations, and mended in
release 2.0. TCC-R47 is a fault of the slice seen at the ports of release
2.0, mended in release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 7 33 7 29 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - TCC-R01
     - A response starts at edge 2 and writes at edge 6. A request started
       three cycles later reads at edge 6 on the same single-port SRAMs.
     - High
     - Starts are two cycles apart, or four or more, never three. A fixed
       cadence was rejected because it costs the hit path its spare cycle.
     - ``test=ordering`` (arrivals 1, 2, 3 and 4 cycles apart on one slice),
       the read-and-write assertion in the SRAM wrappers, the pipeline model.
   * - TCC-R02
     - A slot times out and is given to request A. The late response for the
       old issue reads the row before A's write, matches the old seq and
       completes the old host_tag a second time.
     - High
     - The row is forwarded by slot, the retire decision is taken on the
       forwarded row, and the tag is compared on the forwarded tag word.
     - ``test=reissue`` (timeout, reallocation, late response),
       ``test=ordering`` (reissue, then the original response as the next
       operation), the pipeline model.
   * - TCC-R03
     - Five destinations of one set miss. Four fills pin all four ways and
       the fifth has none. Nine response misses find no MSHR.
     - High
     - The victim is chosen and pinned when the MSHR is allocated, which
       happens only while the set has an unpinned way. A response that
       cannot allocate is dropped, counted and recovered by its reissue.
     - ``test=miss`` (five and nine misses on one set), the message model.
   * - TCC-R04
     - A destination that gets a request every 8 cycles after a miss always
       has one parked, so its MSHR never frees. A request that parks after
       the last replay was sent is never replayed.
     - High
     - Replays take strict priority in the slice. The slice frees an MSHR
       when its count returns to zero and reports it, and the top keeps the
       list open until then.
     - ``test=miss`` (a stream to one missing destination every 8 cycles,
       checking that the MSHR frees and later hits take at most 10 cycles),
       the message model.
   * - TCC-R05
     - Request A is refused for lack of credit, a response returns a credit,
       and a later request B issues first. A is resent and leaves after B.
     - Medium
     - A RETRY sets a refused flag in the context, and later requests get
       RETRY until one with the resend bit is issued.
     - ``test=retry``.
   * - TCC-R06
     - No port carries ``csr_clk`` or its phase, so an outside master that
       divides ``clk`` itself is on the wrong phase after about half of all
       resets.
     - High
     - ``csr_clk`` is forwarded on ``s_axil_aclk``, and the AXI4-Lite port
       delays count from it.
     - Sign-off timing of the ``s_axil_`` ports in ``func``. The testbench
       clocks its AXI4-Lite master from ``s_axil_aclk`` in ``test=csr``.
   * - TCC-R07
     - Both resets are asserted together at minimum length. The core reset
       stops ``csr_clk``, so the AXI4-Lite domain sees no edge and leaves
       reset in a random state.
     - High
     - The divider is held by the AXI4-Lite reset alone, and the domain's own
       reset lasts two ``csr_clk`` edges after the divider restarts. The core
       reset leaves ``csr_clk`` running.
     - ``test=reset_both`` at minimum length from a random start state, the
       four-state reset simulation.
   * - TCC-R08
     - ``rst_n`` falls just after an edge. A synchronizer that asserts two
       edges later lets up to three transfers be accepted and lost, and
       ``m_axi_`` VALIDs stay high in reset.
     - High
     - The synchronizers assert at once, and every ready and VALID output is
       gated by the registered reset.
     - ``test=reset_core`` and ``test=reset_csr`` (assertion in mid-traffic
       at every phase of a transfer, no handshake while in reset).
   * - TCC-R09
     - A fetch on ID 3 is accepted and ``rst_n`` pulses. A new miss after the
       tag walk uses ID 3 and takes the held R beat as its fill.
     - High
     - ``rst_n`` is the ARESETn of ``m_axi_``, and the memory side must be
       reset with it.
     - ``test=reset_core`` with fetches and write-backs outstanding and the
       memory model reset too.
   * - TCC-R10
     - Reissue pass 1 reads slot 17. A response retires it and another
       destination takes it. Pass 2 sends a duplicate and overwrites the new
       row.
     - High
     - The slot is not reallocated between the passes, and pass 2 cancels
       unless the slot is valid with the seq read in pass 1.
     - ``test=ordering``, the pipeline model.
   * - TCC-R11
     - An event pulse on ``clk`` falls between ``csr_clk`` edges and is
       never counted, and an age tick one ``csr_clk`` wide ages slots twice.
     - High
     - Event counters and the age tick generator run on ``clk``. Only
       register values cross.
     - ``test=csr`` (events on both ``clk`` phases, reissue time against the
       configured age).
   * - TCC-R12
     - With random destinations the busiest slice needs about 5,086 slots in
       10,000 cycles, so the rate comes out near 1,990 against 2,000.
     - Medium
     - The workload uses strict rotation over the slices and responses in
       issue order. The random figure is reported beside it.
     - ``test=workload`` (``FIGURE ops_per_kcycle`` and
       ``FIGURE random_ops_per_kcycle``).
   * - TCC-R13
     - The top's link registers, queues and list pointers alone come to about
       4,300 flops, more than four chains of 1,000 hold.
     - Medium
     - Chain counts are set from the first synthesis, at most 1,000 flops
       each. The first synthesis set 20 chains in the top and 5 in each
       slice.
     - First-synthesis cell and flop counts per level, the scan shift
       simulation through every chain.
   * - TCC-R14
     - Request A evicts dirty V0 from way 0. Request B for V0 starts two
       cycles later, hits way 0 in P1 and becomes a miss in P2. It evicts
       way 1, but only way 0's context reached P2, so V0's context is
       written back to V1's address.
     - High
     - All four ways' contexts are carried to P2 and forwarded by set and
       way, and the victim is chosen in P2.
     - ``test=ordering``, the pipeline model.
   * - TCC-R15
     - The context of a slot due for reissue has been evicted. Pass 2 misses
       and has no outcome: parking has no reserved space, replaying takes a
       second slot, and retrying for ever hangs the slice. TIMEOUT is the
       same.
     - High
     - Pass 2 on a miss allocates an MSHR and fetches, parks nothing, and
       the slot waits out of arbitration until the MSHR is freed.
     - ``test=reissue`` (context evicted before the reissue and before the
       timeout).
   * - TCC-R16
     - All eight MSHRs are busy. Request A to an uncached destination gets
       RETRY with no context to hold the refused flag, so B issues after a
       free and A is resent behind it.
     - Medium
     - A request that may need a missing MSHR or way waits at the head of
       its port instead of getting RETRY.
     - ``test=miss`` (A and B to an uncached destination with all MSHRs
       busy, and with all ways of the set pinned).
   * - TCC-R17
     - A and B are refused. The host resends both with the resend bit. A is
       refused again, a credit returns, and B issues ahead of A.
     - Medium
     - The interface requires the host to set resend only on the oldest
       refused request of a destination. The message model then found a
       request sent after the last resend overtaking an older refused one
       (MC-1), so the host also sends nothing new to a destination while one
       of its requests stands refused, and resends them in their first order.
     - ``test=retry`` (resends sent without waiting for outcomes, and MC-1).
   * - TCC-R18
     - ``csr_rst_n`` falls just before the divider's rising edge.
       ``csr_clk`` gets a runt pulse and the configuration is left half
       reset while the core runs on it. ``rst_n`` changes
       ``host_req_ready`` at any moment.
     - High
     - Assertion is synchronized as well as release, the divider stops only
       in its low phase, the ports are gated by the registered reset, and
       the minimum length is 4 cycles.
     - ``test=reset_csr`` and ``test=reset_both`` (assertion at every
       ``clk`` phase, every phase of ``s_axil_aclk`` at least one ``clk``
       period), the four-state reset simulation.
   * - TCC-R19
     - After a core reset alone a context in memory keeps credits for
       cleared slots and is refused for ever, or an old response matches a
       new request with the same slot and seq.
     - High
     - The interface states two conditions for releasing ``rst_n``: contexts
       rewritten with full credits, and no old response still on its way.
     - ``test=reset_core`` (the testbench meets both conditions and checks
       that traffic resumes).
   * - TCC-R20
     - The park lists kept next pointers for all 512 park entries, heads,
       tails and free lists in flops. At the first synthesis they took
       about 10,300 cells and 5,300 flops and held the top's critical path.
     - High
     - The links to the next request slot and the next response slot are
       stored in the park SRAMs with the payload, one flop bit per entry
       records its successor's kind, and the free lists are bitmaps. Each list always holds a spare slot in each SRAM, so an
       append is still one SRAM write, and at most 224 entries of each kind
       are parked, the reservation limit.
     - ``test=miss`` (the park stress of 192 requests behind 16 slow
       fetches).
   * - TCC-R21
     - With destinations at random the workload run falls well short of
       the rate that the load alone allows. One slice's full north queue
       stops the request link for every slice. The figures are in the
       Transport Context Cache Specification, section Throughput.
     - Medium
     - Open. Stated as a known limit of the design. The figure is reported
       and has no pass limit.
     - ``test=workload`` (``FIGURE random_ops_per_kcycle``).
   * - TCC-R22
     - A destination whose every fetch gets an AXI error has a due slot whose
       context is not cached. The slot stays due and refetches for ever, so it
       holds a slot, an MSHR and the fill port.
     - High
     - A due slot whose refetch fails completes FILL_ERROR with the seq of its
       last issue and is freed whatever its retry count, and its credit is not
       returned. The slots that wait for one failed fetch complete lowest
       first. A good fill of an MSHR that pass 2 allocated finishes that pass
       2 on the filled context, which also ends the livelock in which due
       slots of one set evicted each other's refetched contexts.
     - ``test=axi_errors`` (three due slots at retry count 0 and one at the
       retry limit complete FILL_ERROR after one failed refetch),
       ``test=reissue`` (bench-latency runs 12 to 22 pass).
   * - TCC-R23
     - A slot falls due with its context evicted, and pass 2 starts a fetch.
       The slot's own response arrives 10 cycles after the AR and is held for
       that fetch, which marks the slot parked. The fill finishes pass 2
       without looking at the parked flag. At the retry limit it completes
       TIMEOUT and returns the credit, and the held response is then dropped.
       Below the limit it reissues under a new seq, and the held response is
       dropped as superseded. With a read latency of 200 cycles and responses
       to later issues lost, the request completes TIMEOUT in both cases
       (retry limit 0: seq 0x000100 after one transmit word, retry limit 2:
       seq 0x000102 after three). The slice RTL before the change completes it
       OK with seq 0x000100.
     - High
     - The fill finishes pass 2 only for a slot that is not parked. A parked
       slot is retired by the replay of its own response, or falls due again
       at the MSHR free if the replay drops the response. The case is in the
       Ordering and collisions table of the interface.
     - ``test=reissue`` (own response held for the refetch of a due slot, at
       retry limits 0 and 2), and in every run the reference model, which
       fails a reissue or TIMEOUT of a slot whose response was taken during
       a good fetch of its destination.
   * - TCC-R24
     - ``test=axi_errors``, held response case, run outside the sign-off from
       an unknown and from a random start state. Request 0x0009 to dest
       0x0060D is issued at cycle 629 and its context is written back at 649.
       Its response reaches the slice while the four evicting fetches pin
       every way of the set, so it is dropped at once instead of being held.
       The one fetch error that the test sets then falls on the refetch of the
       due slot (AR at cycle 738), and under TCC-R22 the request completes
       FILL_ERROR (cycle 787) where the test expects OK. The sign-off bench
       runs the case one cycle later and passes.
     - Medium
     - The test now sets up the hold that the interface promises. It stops
       aging, waits until the four evicting requests have issued, holds
       their responses, checks that the destination was written back, sends
       the response and fails unless the response's own fetch follows within
       300 cycles. A test that accepted FILL_ERROR would pass without ever
       holding a response for a failing fetch.
     - ``test=axi_errors`` (held response case), also from random start
       states.
   * - TCC-R25
     - ``test=ordering`` from memory latency 20 (bench-latency runs 26 to 33),
       refetch after the eviction race. Request 0x0030 to dest 0x058A5 (slice
       2, slot 1) is issued at cycle 1573. Its response reaches P2 at cycle
       1599 after the context was evicted, with all four ways pinned, and is
       dropped as the interface allows. The slot is then never reissued,
       because no age tick reaches the slice in the whole run. The age tick
       counter is still unknown at cycle 1700. AGE_TICK holds its reset value
       0x400, which the test keeps, so no change of AGE_TICK reloads the
       counter. The same run with a random start state passes, and the failure
       is the same with the slice RTL before the change.
     - Medium
     - The retimed interval of the age tick unit is held at 0 in reset, so
       the first edge after the release sees a change and loads the counter.
       In the four-state simulation this needs the AGE_TICK reset value by
       the edge that releases the core reset, which the interface's release
       order gives.
     - ``test=ordering`` in bench-latency runs 26 to 33, ``test=reset_core``,
       ``test=reset_both``.
   * - TCC-R26
     - ``test=miss`` stream in bench-latency runs 1, 2, 3, 6, 7, 8, 10 and 11
       (memory latencies 1, 2, 5, 300 and 1 to 300). Requests go to one uncached
       destination every 8 cycles, and the fabric answers 20 cycles after each
       issue. Every one of the last 32 requests takes 11 to 28 cycles to its
       transmit word, so each is held and the MSHR of the destination never
       frees. At latency 1 the R beat comes at cycle 1710, requests that
       arrive at cycles 1711 and 1719 still leave at 1734 and 1742, and from
       cycle 1746 the responses of the first issues arrive on the live MSHR as
       well. At latency 1 the failure is the same with the slice RTL before the
       change. Runs 4, 5 and 9 (latencies 20 and 100) pass.
     - Medium
     - The request at the head of the north port waits while an MSHR of its
       destination has its fill or its error and replays held operations, so
       the stream's later requests hit once the replays end. At read latency
       300, and 1 to 300, the last 32 requests of the stream were still in
       the backlog of the fetch, so the test now sizes the stream by the
       fetch time and the drain rate, and fails a window that the backlog
       still reaches.
     - ``test=miss`` in bench-latency runs 1 to 11.
   * - TCC-R27
     - A response of another destination sets and clears the parked flag of
       a slot, so a fill can still finish pass 2 while the slot's own
       response is held. Request A (dest 0x00408) is retired in slot 0, and
       request B (dest 0x0047A) takes the slot and loses its responses. Pass
       2 refetches B's context (read latency 300) and B's response is held
       on that MSHR. A second copy of A's response is held on a fetch of A's
       context, and its replay drops it and clears the slot's flag. B's
       fill then finishes pass 2, and B completes TIMEOUT (seq 0xC4426C at
       retry limit 0, 0xC4426E after three transmit words at limit 2).
     - Medium
     - Only a response whose dest_id matches the slot's row sets the flag or
       clears it on its replay. A destination has at most one live MSHR, so
       at the fill the flag is set exactly when the slot's own response is
       held on that MSHR.
     - ``test=reissue`` (late response of the previous request held on
       another fetch, at retry limits 0 and 2), also failed there by the
       reference model.
   * - TCC-R28
     - The head hold covered only FILLED, so the livelock of TCC-R26 remained
       after a failed fetch. Read latency 1, the first fetch answered
       SLVERR, 64 requests 8 cycles apart to one destination: each parks on
       the ERROR MSHR before the replay of the previous one frees it, and
       all 64 complete FILL_ERROR after one AR transfer.
     - Medium
     - The head waits while the MSHR is in any state but FETCH. In the same
       case requests 0 to 2 complete FILL_ERROR and the other 61 complete OK
       after a second fetch.
     - ``test=axi_errors`` (stream behind a failed fetch, 32 requests at
       read latency 1).
   * - TCC-R29
     - A hold of the response head as well made ``fab_rsp_`` wait for
       ``fab_tx_``. With ``fab_tx_ready`` low, a FILLED MSHR keeps request
       replays, a response of that destination is held at slice 0, and the
       responses of slice 1 do not complete for 500 cycles while
       ``fab_rsp_ready`` stays low. A fabric that stops taking transmit words
       until its receive side drains would deadlock. The hold also missed a
       response that started in its first cycle at the head.
     - Medium
     - Responses are not held. With requests held, the responses that park
       on such an MSHR are bounded by the destination's outstanding issues.
     - ``test=miss`` (responses while replays wait for ``fab_tx_``, at most
       20 cycles after ``host_cpl_ready`` rises).
   * - TCC-R30
     - The specification still said that a good fill for pass 2 always
       finishes that pass, and did not list the hold among the reasons a
       request waits at the head.
     - Low
     - Sections Start spacing, Fill and Reissue and timeout of the
       specification updated with the RTL.
     - Reading of the documents against the RTL.
   * - TCC-R31
     - Synthesis warns that the divider flop clocks registers that read
       registers of the same edge. At a shared edge of ``clk`` and
       ``csr_clk``, a ``csr_clk`` register takes the new value of a ``clk``
       register in zero-delay simulation and the old one in hardware, where
       ``csr_clk`` arrives later. A value that must be stable across the edge
       would then act one ``clk`` cycle apart in the two, and a passing
       simulation would not show that the hardware works.
     - Medium
     - No RTL change. Each transfer between the clocks was traced to its
       source register and the phase it changes on (Transport Context Cache
       Specification, section Transfers between the clocks).
       ``csr_port_release`` and ``csr_domain_rst_n`` change only on ``clk``
       edges where ``csr_clk`` does not rise. A counter read can differ by
       one count, which the Transport Context Cache Interface allows for a
       read in traffic. ``csr_port_gate_n`` reaches no ``csr_clk`` register
       of the block.
     - An argument from the RTL, the constraints and the testbench, not a
       test. ``gate_opens_on_csr_edge`` and ``gate_closes_before_quiet_edge``
       check the gate's edges in simulation. No assertion checks that the
       release and the domain reset are stable on shared edges.
   * - TCC-R32
     - A base write completes on the ``clk`` edge at which a slice allocates
       an MSHR for a miss with a dirty victim, or on one of the next four
       edges, while the miss record crosses the slice edge and the miss
       FIFO. The fetch and the write-back of that miss must not use two
       tables.
     - High
     - Accepted, with the block idle. The window opens when the record
       register takes the record, on the fourth edge after the slice raises
       ``miss_valid``, because the records cross the die on metal above M5
       and spare cells in M1 to M5 could not carry ``miss_valid`` to the
       registers in one period. The write-back takes the base at its accept
       and the fetch at its issue, both after that edge, so both use the
       new base. The plan asked for the window to open at the allocation.
       That is not met and is listed as open in the sign-off records.
     - testbench run csr (revision).
   * - TCC-R33
     - A base write completes on the edge after the record register takes
       the record. The write-back engine can accept the write-back on that
       same edge.
     - High
     - Refused with SLVERR. The record register counts in its own cycle.
       Every later term starts on the edge where the one before it ends,
       and the two registers count each term for one cycle after it, so the
       window has no gap from the record register on.
     - testbench run csr (revision).
   * - TCC-R34
     - The last outstanding fetch has its R handshake on edge e, with the
       slice's fill path free. Base writes complete on edge e + 2 and on
       edge e + 3.
     - Medium
     - The read ID stays held until the data leaves the R skid register on
       e + 1, and ``fetches_in_use_q`` counts it for one more cycle. The write
       on e + 2 is refused and the write on e + 3 is accepted if nothing
       else is in use. ``s_axil_aclk`` rises on every
       other ``clk`` edge, so each phase reaches one of the two.
     - testbench run miss (revision).
   * - TCC-R35
     - The last outstanding write-back has its B handshake on edge b. Base
       writes complete on edge b + 2 and on edge b + 3.
     - Medium
     - The registered B response frees the write ID on b + 1, and
       ``writebacks_in_use_q`` counts it for one more cycle. The write on
       b + 2 is refused and the write on b + 3 is accepted if nothing else
       is in use.
     - testbench run miss (revision).
   * - TCC-R36
     - The R beat of the last fetch arrives while the fill path of its
       slice still holds an earlier fill, so the beat waits in the R skid
       register. Software that counts the window from the R handshake sees
       SLVERR later than it expects.
     - Low
     - The read ID is freed only when the data leaves the R skid register
       for the fill path. The last refused write completes one ``clk`` edge
       after that, and a write two edges after it is accepted if nothing
       else is in use. The interface states the longer window.
     - testbench run miss (revision).
   * - TCC-R37
     - A base write comes with AW before W, W before AW, or both on one
       edge. A check at the first handshake would judge the wrong cycle.
     - Medium
     - Only the completing edge, that of the later handshake, is judged, as
       for every other effect of a write.
     - testbench run csr (revision).
   * - TCC-R38
     - A base write with wstrb 0 changes nothing and returns OKAY in
       release 1.2. Judged by its strobes, it would return OKAY while the
       same write with data is refused.
     - Low
     - SLVERR while the base is in use whatever wstrb is, and OKAY when the
       base is not in use, as in release 1.2.
     - testbench run csr (revision).
   * - TCC-R39
     - A core reset is asserted while a fetch is outstanding. The memory
       side is reset too and never answers, so a read ID left held would
       refuse every base write after the reset.
     - High
     - The core reset clears the miss handler and its engines, which clears
       every term on E3. The two registers
       have no reset and take the cleared terms on the next ``clk`` edge.
       Base writes that complete from the second ``clk`` edge after E3 on
       are accepted, while the AXI4-Lite domain runs on.
     - testbench runs reset_core, reset_csr, reset_both (revision).
   * - TCC-R40
     - An AXI4-Lite reset is asserted while a fetch is outstanding. The base
       registers take 0 on C1 and C2 whatever is in use, so a fetch or
       write-back that takes the base after that uses the table at 0.
     - Medium
     - None. Accepted limit. The configuration registers are cleared by the
       AXI4-Lite reset alone, as in release 1.2, and the interface leaves
       the case to software.
     - testbench runs reset_core, reset_csr, reset_both (revision).
   * - TCC-R41
     - A request parks behind a fetch already in flight. Its record has no
       fetch or write-back of its own, yet a base write is refused while the
       record is in the record register.
     - Low
     - None. Accepted limit. The refusal is conservative and lasts until one
       cycle after the record leaves the record register.
     - testbench run miss (revision).
   * - TCC-R42
     - A context stays cached across a base change. It was fetched from the
       old table, and its write-back at eviction goes to the new one.
     - Medium
     - None. Accepted limit, stated in the interface. The guard covers the
       fetches and write-backs in flight only, and software writes the base
       before traffic or after a core reset, as in release 1.2.
     - No test. A rule of software.
   * - TCC-R43
     - Software cannot tell the metal revision from release 1.2, and may
       rely on a guard that the block does not have.
     - Low
     - ID[7:0] holds the metal revision, 0x00 for the base layers as taped
       out and 0x01 for the metal revision, so ID reads 0x7CC0_0101 in the
       revision and 0x7CC0_0100 in release 1.2.
     - testbench run csr (revision), and ``test=csr`` for release 1.2.
   * - TCC-R44
     - At a shared edge a zero-delay simulation takes the new value of a
       ``clk`` register into a ``csr_clk`` register (TCC-R31), and
       ``write_error_q`` takes ``base_in_use`` of the cycle that starts at
       the completing edge. A simulation of the revision's CSR slave and
       clock unit alone, with ``base_in_use`` from a ``clk`` register, gave
       SLVERR with the base changed for a write completing on the edge where
       ``base_in_use`` rose, and OKAY with the base unchanged on the edge
       where it fell. The clock gates kept the value of the cycle before, as
       the hardware does.
     - Medium
     - Open. The hardware gives OKAY and SLVERR on those edges, as the
       interface states. ``base_in_use`` rises on the edge where the record
       register takes a record into an empty window (TCC-R32). It falls on
       the edge where the last of the two registers falls, which is e + 2
       in TCC-R34 and b + 2 in TCC-R35. The simulation differs on those
       edges.
     - No test checks the hardware's response on those edges.
   * - TCC-R45
     - ``fab_tx_ready`` is held low and the slice's issue FIFO is full. A
       response to an evicted destination misses and allocates an MSHR, and
       its fill enters the slice's fill port, where it waits for an issue
       credit. The top counts the fill as sent and replays the response,
       which needs only a completion credit, starts first, misses in P2 and
       allocates a second MSHR: two fetches of the destination and the
       slice's assertions fire.
     - High
     - No replay starts while a fill waits in the fill port (Transport
       Context Cache Specification, section Start spacing).
     - ``test=miss`` (fills held by ``fab_tx_``, with the MSHR allocated by a
       response and by pass 2 of a reissue)
   * - TCC-R46
     - The operation in P3 frees a slot by a retire or a TIMEOUT. The
       request two cycles behind finds the credit that the same operation
       returned, but not the slot: it takes a higher slot, or RETRY when
       the slice has no other free slot.
     - Medium
     - The free slot finder works on the slot state after the coming edge,
       and the due finder offers no slot that the P3 operation changes
       (specification, section Free and due slots).
     - ``test=slots`` (slot 0 freed by a response 2 edges before to 2 edges
       after a request, slot 14 of a full slice, and a slot freed by a
       TIMEOUT at AGE_TICK 1, 2, 3 and 6)
   * - TCC-R47
     - The age tick makes a slot due, and the due finder first offers it in
       the cycle in which a response in P3 frees it. No operation can start
       in that cycle, but the free finder still leaves the slot out as one
       that pass 1 might take. The request two cycles behind finds the
       credit but takes a higher slot, or RETRY with the table full.
     - Medium
     - The free slot finder leaves out only the held slots in the flops,
       not the hold that pass 1 may take in the same cycle (specification,
       section Free and due slots).
     - ``test=slots`` (response and request around the tick on slot 0 of
       slice 3, and a full slice 0 whose slot 0 alone falls due)
