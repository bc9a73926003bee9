Transport Context Cache Specification
=====================================

The transport context cache (TCC) keeps the per-destination state of the
end-to-end reliability layer of a 400 Gb/s NIC. Host requests are hashed by
destination to one of four identical slices. A slice looks up the
destination's context, takes a request slot, stamps the next 24-bit sequence
number and issues the request to the fabric. Fabric responses retire their
slot out of order and return a completion to the host. A slot that gets no
response in time is reissued under a new sequence number and in the end
completes with TIMEOUT. Operations on a destination whose context is not
cached are parked at the top while the context is fetched over an AXI4 port.

The process is ASAP7 and the core clock runs at 800 MHz. What is seen at the
ports and registers, with every format and ordering rule, is given in the
Transport Context Cache Interface. This document describes the design behind
it, its floorplan and clocking, and the budgets derived from them.

Levels and sizes
----------------

============== ============== =============== ================ =================
Level          Module         Instances       Estimate         First synthesis
============== ============== =============== ================ =================
Top            ``tcc_top``    1               16,000 cells,    32,503 cells,
                                              2 SRAMs          15,749 flops
Slice          ``tcc_slice``  ``u_slice0`` to 26,000 cells,    25,016 cells,
(hardened)                    ``u_slice3``    6 SRAMs each     4,332 flops
============== ============== =============== ================ =================

The top's figures are its own logic, without the slices. The latest
synthesis gives 34,654 cells and 14,384 flops for the top and 26,634 cells
and 4,410 flops for the slice. With the changes listed under `RTL freeze`_,
``make synth-slice`` gives 26,994 cells and 4,486 flops for the slice.

The top came out at about twice its estimate. The estimate undercounted its
queues, the per-slice issue, completion and miss FIFOs, and the park-list
state. The park lists were the largest single item, and their links were
moved into the park SRAMs for that reason (see `Park lists and replay`_).

The slice has one parameter, ``SLOTS``, the request slots per slice. It
could be lowered to 128 if the slice outgrew its outline, but the first
synthesis came within 4% of the 26,000-cell estimate, so ``SLOTS`` stays at
256. Slot numbers at or above ``SLOTS`` are never allocated.

========================= ================= ======= ==========================
Memory                    Macro             Count   Wrapper
========================= ================= ======= ==========================
Slice tag SRAM            fakeram_256x64    4       ``tcc_sram_256x64``
Slice context SRAM, way   fakeram_256x64    16      ``tcc_sram_256x64``
Slice request table       fakeram_256x64    4       ``tcc_sram_256x64``
Park SRAMs ``u_park_req``  fakeram_256x128  2       ``tcc_sram_256x128``
and ``u_park_rsp``
========================= ================= ======= ==========================

The macros come with typical Liberty only (218 ps read, 50 ps setup and
hold). Timing is checked with a 10% derate on them, and every figure in this
document that rests on them is an estimate. Every macro is single-port, and
its wrapper asserts that no cycle both reads and writes.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

``clk`` is the core clock at 1.25 ns. ``csr_clk`` is ``clk`` divided by two in
``tcc_clock_divider``, a toggle flop, and passed through ``tcc_clock_mux``,
which selects ``clk`` when ``scan_mode`` is 1. The generated clock is declared
on the mux output. Both cells are placed at the clock root. ``csr_clk`` runs
the AXI4-Lite slave and the configuration registers, and is forwarded through
a buffer on ``s_axil_aclk``. The AXI4-Lite port delays count from that pin, so
an outside master always runs on the right phase.

The two domains are synchronous and their paths are timed. Only register
values cross between them. Anything that happens in a single ``clk`` cycle
stays on ``clk``: the event counters, the AXI error counters and the age tick
generator run on ``clk``, and the AXI4-Lite side only reads them. Because the
divider adds latency to ``csr_clk``, the ``clk`` to ``csr_clk`` paths need
about 100 ps of hold delay at the fast corner.

============ ============================== ==============================
Mode         Clocks                         Held by case analysis
============ ============================== ==============================
``func``     ``clk`` 1.25 ns,               ``scan_mode`` = 0,
             ``csr_clk`` 2.5 ns             ``scan_en`` = 0
``shift``    ``clk`` 10 ns in every domain  ``scan_mode`` = 1,
                                            ``scan_en`` = 1
============ ============================== ==============================

Transfers between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``func`` each rising edge of ``csr_clk`` is made by a ``clk`` edge, called
a shared edge below, and ``csr_clk`` falls on the ``clk`` edge in between. At
a shared edge the hardware takes the old value of a ``clk`` register into a
``csr_clk`` register, because ``csr_clk`` arrives later through the divider
flop and the mux and the paths are repaired for hold. A zero-delay simulation
updates the divider flop together with the other ``clk`` registers, so
``csr_clk`` rises after them and its registers take the new value. Synthesis
warns about this difference.

The table lists the values that cross, traced from the RTL. ``release_q``
and the divider's ``phase_q`` leave reset on the same edge, called edge 1
here (C1 in the Transport Context Cache Interface, section Resets). From then
on ``csr_clk`` rises on the odd edges. E1 is the first ``clk`` edge after
``csr_rst_n`` falls. The registered reset falls on E1, and ``release_q`` and
``phase_q`` are cleared on E2, where ``csr_clk`` falls or stays low.

.. list-table::
   :header-rows: 1
   :widths: 22 18 22 38

   * - Source
     - Changes on
     - Destination
     - Why it is safe
   * - ``low_q`` and ``high_q`` of each event counter (``event_count``)
     - Any ``clk`` edge with an event
     - ``r_data_q``, on the edge after the AR handshake
     - Harmless. Both halves move on the same edge, so either side of it
       gives a whole count, and the two differ by one at most. The Transport
       Context Cache Interface, section Registers, allows any value between
       the counts before the AR handshake and at the R handshake.
   * - ``count_q`` of each AXI error counter (``fill_error_count``,
       ``writeback_error_count``)
     - Any ``clk`` edge with an error
     - ``config_value_q``, on the AR handshake
     - Harmless, for the same reason.
   * - ``release_q[1]`` (``csr_port_release``)
     - Rises on edge 2 and clears on E2. ``csr_clk`` does not rise on
       either.
     - ``port_open_q``
     - Stable.
   * - ``release_q[3]`` (``csr_domain_rst_n``)
     - Rises on edge 4 and clears on E2. ``csr_clk`` does not rise on
       either.
     - Synchronous reset of the slave and the configuration registers, and
       the enables of their clock gates
     - Stable. Edges 1 and 3 see it low, so the domain is reset on C1 and
       C2.
   * - ``release_q[0]`` and the registered reset (``csr_port_gate_n``)
     - Opens on edge 1, a shared edge. Closes on E1 at either phase
     - No register of the block. It gates the ``s_axil_`` ready and valid
       outputs, which the master samples.
     - Harmless. The slave's handshakes use ``port_open_q`` alone. The gate
       is timed to the outputs over two ``clk`` periods with its hold check
       at the launching edge, so the master sees the gate closed at C1, and
       open at E1 if ``csr_clk`` rises there, as section Resets of the
       interface states.
   * - ``age_interval_q``, ``limits_q``, ``base_low_q`` and ``base_high_q``
       on ``csr_clk``
     - A shared edge, on a write and on C1 and C2
     - ``interval_q``, ``reload_q`` and ``changed_q`` of the age tick,
       ``core_limits``, the skid registers of the fetch and write-back
       engines, all on ``clk``
     - Harmless. A ``clk`` register samples before ``csr_clk`` rises, in
       simulation as in hardware, so both take the old value. One edge later
       would do no harm either. The interface gives AGE_TICK and LIMITS 4
       ``clk`` cycles to reach the core, and CTX_BASE is written only with
       no fetch or write-back outstanding, a rule that the metal revision
       enforces (section `Metal revision`_).
   * - ``base_in_use`` on ``clk``, in the metal revision only. It is the
       OR of ``record_valid_q`` and two registers of the miss handler.
     - Any ``clk`` edge
     - ``write_error_q`` and the enables of the clock gates of
       ``base_low_q`` and ``base_high_q``, at the ``csr_clk`` edge that
       completes a write
     - Synchronous. ``csr_clk`` is divided from ``clk`` and each of its
       rising edges is a ``clk`` edge, so the path is timed like the others
       in this table, with one ``clk`` period for setup from the edge
       between two shared edges and a hold check at the shared edge. The
       slave needs only the value of the cycle before a completing edge,
       which the hardware takes, so it misses nothing between its edges.
       Zero-delay simulation takes the new value into ``write_error_q``
       (section `Metal revision`_).

The other inputs of ``tcc_csr`` do not come from ``clk``. The master drives
the ``s_axil_`` inputs from ``s_axil_aclk``, and ``scan_en`` is 0 in
``func``. In ``shift`` the mux passes ``clk`` with no flop in the path, so the
difference does not arise.

Zero-delay simulation takes the new value at a shared edge where the hardware
takes the old one. In release 1.2 this changes only a counter read in traffic,
by one count, inside the block. The testbench results still stand because no
check depends on that count. The testbench compares the counters with its
model only on an idle block or while the core reset holds them at 0, and its
AXI4-Lite master samples the outputs on the falling ``clk`` edge before each
``s_axil_aclk`` edge, which gives the old value as in hardware. The metal
revision adds a second difference, in the response to a write of the context
table base (section `Metal revision`_).

Reset synchronizer
~~~~~~~~~~~~~~~~~~

``rst_n`` and ``csr_rst_n`` each pass through a ``tcc_reset_sync``. Its first
two flops are the non-scan DFFASRHQNx1, which assert at once and release
after two ``clk`` edges. A third plain flop registers the result, so that the
logic and the ports see the assertion on a clock edge. The wrapper's output
falls on E1, the first ``clk`` edge after the pin falls, and rises on R3, the
third edge after the pin rises. In scan mode the output is the pin. The
synchronizers are kept off the scan chains.

No ASAP7 scan flop has a reset pin, so every other flop uses the registered
reset as a synchronous reset. Each unit and each slice takes it through a copy
register of its own, because one register cannot drive the 13,000 flops of the
top and the slices at 1.25 ns, so the logic is cleared on E3 and released one
edge after R3. Every valid and ready
output of the block is ANDed with the registered reset of its domain and is
low from just after E1. A handshake that completes on E1 is lost with the
rest of the state, which is why the host must treat every request without a
completion as lost.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Both resets must be held low for at least 4 ``clk`` cycles (5 ns). The length
is the sum of what the reset must cover:

============================================================ ==========
Step                                                         Cycles
============================================================ ==========
The pin is seen on a ``clk`` edge whatever its phase (E1)    1
One ``csr_clk`` period, so the divider is held over a        2
would-be rising edge and a ``clk`` to ``csr_clk`` transfer
in flight ends inside the reset
One cycle of margin for the pin's own timing                 1
Total                                                        4
============================================================ ==========

The synchronizer and the copy registers delay the start and the end of the
reset alike, so they do not shorten it.

Core reset
~~~~~~~~~~

The core reset clears the slices, the top's datapath, queues and FIFOs, the
miss handler with its AXI4 engines, the event and error counters and the age
tick counter. It leaves ``csr_clk``, the AXI4-Lite slave and the
configuration registers running. ``rst_n`` is also the ARESETn of ``m_axi_``,
so the memory side must be reset with it.

After R3 each slice writes zero to its tag SRAM, one set per cycle, for 256
cycles, and then raises ``init_done``. The request and response dispatch
units keep ``host_req_ready`` and ``fab_rsp_ready`` low until all four slices
report ``init_done``. No operation starts in a slice before its walk ends.

AXI4-Lite reset
~~~~~~~~~~~~~~~

The registered AXI4-Lite reset clears the divider's phase flop
synchronously, so ``csr_clk`` stops low while ``csr_rst_n`` is asserted and
never has a short pulse. The configuration registers keep their old values
while the clock is stopped, and the core runs on with them.

An AXI4-Lite master sees the restart as follows. The configuration takes its
reset values on the first two rising edges of ``s_axil_aclk`` after the
divider restarts, and the ready and valid outputs of the port stay low
through those edges. The port accepts a transfer from the third rising edge
on. The edge numbers are given in the Transport Context Cache Interface,
section Resets.

Both resets
~~~~~~~~~~~

The two resets are independent, and together they act as each alone. At
power-up ``csr_rst_n`` must be released no later than ``rst_n``, so that the
core never runs on configuration registers that were never reset. The
release conditions that the system must meet for ``rst_n`` are given in the
Transport Context Cache Interface, section Resets.

Top units and data flow
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Place
     - Function
   * - Request dispatch
     - North band, centre
     - Input skid register on ``host_req_``, hash, a park reservation in
       ``u_park_req``, and a north queue of 2 entries per slice.
   * - Completion merge
     - North band, centre
     - A completion FIFO of 4 entries per slice, round-robin to the
       ``host_cpl_`` output register.
   * - Miss handler
     - West column
     - A miss FIFO of 4 entries per slice, park writer, 32 lists, replay
       engine, fetch and write-back engines, AXI4 master.
   * - Park SRAMs
     - West column
     - ``u_park_req`` and ``u_park_rsp``, 256 x 128 each.
   * - Response dispatch
     - South band
     - Input skid register on ``fab_rsp_``, a park reservation in
       ``u_park_rsp``, routing by slot_id slice bits, and a south queue of 2
       entries per slice.
   * - Issue merge
     - South band, centre
     - An issue FIFO of 4 entries per slice, round-robin to the ``fab_tx_``
       output register. It inserts the slice number as slot_id[9:8].
   * - CSR
     - West column
     - AXI4-Lite slave and configuration registers on ``csr_clk``, event and
       error counters and the age tick generator on ``clk``.
   * - Clocks and resets
     - North centre (root), west
     - ``tcc_clock_divider``, ``tcc_clock_mux`` and two ``tcc_reset_sync``.

A request enters the input skid register, is hashed, and moves to the north
queue of its slice once a ``u_park_req`` entry is reserved for it. The slice
takes it into its north port register and runs it through P0 to P3. An
issue goes to the slice's issue FIFO and from there, by round-robin, to
``fab_tx_``. A RETRY or FILL_ERROR goes to the completion FIFO and to
``host_cpl_``. A response takes the mirror path through the south band. A
miss record goes to the miss handler, which parks the operation, fetches the
context and sends the fill and then the parked operations back to the slice.

Every link port is registered next to its pin, with a skid buffer so that
ready is registered too. A port path is therefore one register and a buffer.
Empty queues and FIFOs are bypassed where the latency budget needs it.

Slice pipeline
--------------

A slice takes one operation every other cycle from five sources: its north
port (requests), its south port (responses), the fill port, the replay port
and its own reissue engine. All six SRAMs are read at the end of an
operation's first cycle (P0) and written at the end of its fourth (P3).

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - P0
     - Choose the operation. Drive the set address and a read to the tag
       SRAM and the four context SRAMs, and the slot address and a read to
       the request table.
   * - P1
     - Compare the tag on four ways, on the SRAM word or on the forwarded
       tag word, and select that word. Compare the row's dest_id and seq
       with the operation's, on the SRAM row or the forwarded row. Match
       the destination against the eight MSHRs and collect the pinned ways
       of the set. Read the slot flops. Register the tag word, the hit
       ways, all four contexts with their forward flags, and the compare
       results for P2.
   * - P2
     - Select each way's context, from the SRAM or forwarded. Choose the
       hit way and the victim, increment the 24-bit sequence number, check
       the credit, take the free slot, and decide the outcome. Update the
       MSHRs at the end of the cycle.
   * - P3
     - Write the tag word, the context of the way used and the request table
       row. Register the issue, completion, miss and event outputs, and give
       back the unused credits.

The per-way context select, the sequence increment and the credit check
stay together in P2, because two updates to one context can arrive two
cycles apart.

Start spacing
~~~~~~~~~~~~~

An operation that starts in cycle c reads on edge c+1 and writes on edge c+4.
The next operation starts in cycle c+2 or in cycle c+4 or later, never in
cycle c+3, because an operation started in c+3 would read on edge c+4, the
same edge as the previous write, and each SRAM has one port. A start in c+2
reads the old data on edge c+3 and gets the new data by forwarding. A start
in c+4 or later reads after the write. A fixed cadence of one start every
two cycles would avoid the collision too, but a request reaching an idle
slice in the wrong phase would wait a cycle, and the hit path would lose its
spare cycle.

Sources are chosen by priority: fill, replay, reissue pass 2, reissue pass
1, and then requests and responses in round-robin. Replays take strict
priority over new operations so that a stream of requests to one
destination cannot keep its MSHR alive for ever. No replay starts while a
fill waits in the fill port, whatever credits each holds. The top replays
an MSHR's list once the port has taken its fill, and a response replay
needs only a completion credit, so without the wait it could start ahead of
a fill that waits for an issue credit and miss.

A request starts only if it cannot need an MSHR or a way that may be
missing. That means a free MSHR and an unpinned way in its set, beyond what
the operations started one and two cycles earlier may take, because they
have not yet updated the MSHRs. The check is made a cycle ahead, on the
request at the head of the north port. If it fails, the request waits there
and every other source goes past it. It is never refused for lack of an
MSHR.

The request at the head also waits while an MSHR of its destination has its
fill or its error and is replaying held operations. A park takes 13 cycles
from its start to its replay, longer than the 8 cycles between the requests
of a steady stream to one destination. Without the wait each new request of
such a stream would park on the MSHR before the replays reached it, and the
MSHR would stay live for the whole stream. The check uses the MSHR state of
the cycle before, so a request that starts in the cycle of the fill parks.

An operation starts only if the slice holds a credit for every top FIFO it
may write (issue, completion, miss). The slice takes those credits at the
start and gives the unused ones back one cycle after the P2 decision. The
top returns a credit with a one-cycle pulse (``issue_credit``,
``cpl_credit``, ``miss_credit``) when an entry drains. Each counter resets to
4, the depth of each FIFO, so the slice pipeline never stalls after a start.

Free and due slots
~~~~~~~~~~~~~~~~~~

The lowest free slot and the lowest due slot are found a cycle ahead of
their use by two tree finders, and registered. The free finder works on the
state that the slot flops take on the coming edge, so a slot that the
operation in P3 frees (by a retire, a TIMEOUT or a FILL_ERROR) or allocates
is seen by the operation in P2 a cycle later. It leaves out the slots that
the reissue engine holds in the flops. The hold that pass 1 takes in the
same cycle is not applied. Pass 1 starts at least two cycles after the
previous start, so no operation is in P2 in the next cycle to use that
finding, and from then on the held slot is left out. An operation in P2
never meets another in P2 a cycle later, so its own allocation needs no
exclusion either.

The due finder works on the slot flops as they stand. When the operation in
P3 changes the slot that it found, no due slot is offered in the next cycle,
because that change can free the slot for the operation in P2 or end its
reissue. The two finders therefore never offer one slot as both free and
due. A slot that becomes due is offered a cycle later than it could be,
which only delays its reissue.

Forwarding
~~~~~~~~~~

The write registers of P3 hold the last operation's writes until the next
operation reaches P3. An operation started two cycles after the previous one
reads the SRAMs on the edge before that operation's write lands, and takes
from the registers instead:

* the tag word, when the set matches;
* the context of one way, when the set and the way match;
* the request table row, when the slot matches.

The registers are already loaded while the later operation is in P1, so the
tag compare on the forwarded word, the tag word select and the row's
dest_id and seq compare are made in P1. Only the per-way context select is
left to P2. An operation started four or more cycles after the previous one
reads after the write, and the registers then hold the same data as the
SRAMs, so forwarding needs no check of the start distance.

All four contexts of the set are carried from P1 to P2, so when forwarding
turns a hit into a miss, the victim's own context is there for its
write-back. The retire decision is taken on the forwarded row.

The slot flops are read in P1 with the change that the operation in P3
writes at the end of that cycle already applied. The MSHR flops are updated
at the end of P2, so the match in P1 sees every earlier operation, including
one started two cycles before. The match is therefore exact, and an
operation started two cycles after one that allocates an MSHR for the same
destination parks behind it.

Operations and outcomes
-----------------------

The outcomes below are those of the interface, with what the slice does
inside. A replay of MSHR k is processed as its kind and never parks on k.

Request
~~~~~~~

============================================== ================================
Condition in P2                                Outcome
============================================== ================================
Live MSHR for the destination, not a replay    Park: miss record with park,
of it                                          MSHR count + 1
Tag hit, refused flag set, resend clear        RETRY, flag stays. ev_retry
Tag hit, credits 0 or no free slot             RETRY, flag set. ev_retry
Tag hit otherwise                              Issue with the lowest free slot,
                                               seq = next_seq, next_seq + 1,
                                               credits - 1, flag cleared,
                                               slot valid with age 0 and retry
                                               0. ev_hit
Tag miss                                       Allocate an MSHR and pin the
                                               victim, park (count 1), fetch,
                                               write back the victim if valid
                                               and dirty. ev_miss
Replay of an MSHR in state ERROR               FILL_ERROR completion
============================================== ================================

Response
~~~~~~~~

============================================== ================================
Condition in P2                                Outcome
============================================== ================================
Live MSHR for the destination, not a replay    Park (count + 1), mark the slot
of it                                          parked if it is valid
Tag hit, slot valid, row seq and dest_id       Retire: completion, credits + 1
equal                                          (saturating), acked_seq = seq,
                                               slot freed
Tag hit otherwise                              Drop. ev_drop
Tag miss, slot valid, row dest_id equal, free  Allocate, park, fetch, write back
MSHR and unpinned way                          as for a request, mark the slot
                                               parked. ev_miss
Tag miss otherwise                             Drop at once. ev_drop
Replay of an MSHR in state ERROR               Drop. ev_drop
============================================== ================================

A response that misses allocates an MSHR only for a destination of this
slice. A slice rebuilds a victim's dest_id from its tag and the allocating
operation's index, so the victim's dest_id bits 9:8 come from that index and
are right only when the operation's destination hashes to this slice. A response is routed by its slot_id, and its dest_id is known to
belong here only when the slot is valid and its row holds the same dest_id.
Any other response that misses is dropped without a fetch.

A parked slot does not age. Its flag is cleared when a response for it is
replayed.

Fill
~~~~

A fill for MSHR k writes the victim way's tag as valid, clean and the new
tag, writes ``fill_context`` into that way, updates the pseudo-LRU and sets
the MSHR to FILLED. With ``fill_error`` set it writes nothing and sets the
MSHR to ERROR. An MSHR whose count is 0 is freed at once. Otherwise it is
freed by the replay that brings its count to 0. A freed MSHR unpins its way
and is reported with ``mshr_free`` and ``mshr_free_id``.

A good fill of an MSHR that a reissue pass allocated also finishes that pass
on the filled context (see `Reissue and timeout`_), unless the slot is
parked. A parked slot's own response is held on that MSHR, and its replay
retires the slot. If the replay drops the response, the MSHR's free makes the
slot due again. The fill takes an issue and a completion credit like any
operation that may write them. Only a response whose dest_id matches the
slot's row marks the slot parked or clears the mark.

Reissue and timeout
~~~~~~~~~~~~~~~~~~~

The age tick from the top advances the age of every valid slot that is not
parked, not due, not held by the reissue engine and not waiting for an
MSHR, saturating at 15. A tick that brings the age to ``cfg_age_limit`` or
beyond makes the slot due.

A reissue takes two operations. Pass 1 reads the slot's row. Pass 2 looks up
the context of the row's dest_id and reads the row again. The slot is not
reallocated between the passes, and pass 2 cancels itself unless the slot is
still valid with the seq read in pass 1.

The reissue engine holds two slots, so that pass 1 of one slot can run while
the other waits for its pass 2. An idle entry takes the lowest due slot.
With no fill or replay waiting, the passes run in the order pass 1, pass 1,
pass 2, pass 2, two cycles apart, and each entry takes a new slot in the
cycle after its pass 2 has been in P3. Reissues therefore come in pairs 2
cycles apart with 6 cycles from one pair to the next, one every four cycles
on average.

=============================================== ===============================
Condition in pass 2                             Outcome
=============================================== ===============================
Slot freed or seq changed since pass 1          Cancel. The slot leaves the
                                                engine.
Slot marked failed                              FILL_ERROR completion with the
                                                row seq, slot freed, credits
                                                unchanged
Hit, retry count below ``cfg_retry_limit``      Reissue with seq = next_seq,
                                                next_seq + 1, row seq updated,
                                                retry + 1, age 0. ev_reissue
Hit, retry count at the limit or above          TIMEOUT completion with the row
                                                seq, credits + 1 (saturating
                                                at 255), slot freed.
                                                ev_timeout
Miss, free MSHR and unpinned way                Allocate an MSHR and fetch,
                                                park nothing (count 0). The
                                                slot waits for the fill, which
                                                reissues it or times it out
                                                unless the slot is parked.
                                                ev_miss
Miss, no MSHR or way                            The slot waits for any MSHR to
                                                be freed
Live MSHR for the destination                   The slot waits for that MSHR
                                                to be freed
=============================================== ===============================

A waiting slot leaves the engine and stays out of arbitration on its own,
with the number of the MSHR it waits for kept in its timer. When that MSHR
(or, in the second case, any MSHR) is freed, the slot is due at once and
starts again with pass 1. Other due slots go on meanwhile.

The MSHR that pass 2 allocates records the slot. Its good fill finishes
that pass 2: the fill reads the slot's row, writes the context with the
reissue or timeout applied and sends the transmit word or completion, as
pass 2 would on a hit. The MSHR is freed at the fill as before, so its way is
pinned no longer than for any other fetch. If the slot instead started over
with pass 1 after the fill, as it once did, the refetched context could be
evicted by another due slot's fetch to the same set before the reissue used
it. With three ways pinned by such fetches, the filled way was the only
victim left, and the due slots of one set could evict each other's contexts
for ever.

If the MSHR that a slot waits for is freed in state ERROR, the slot is
marked failed instead of being made due: bit 3 of its timer is set while it
keeps the wait state. A failed slot counts as due, so the slots that waited
for one failed fetch are taken lowest first, and pass 2 completes each with
FILL_ERROR. The slot whose pass 2 allocated that MSHR waits like the others.

MSHRs
~~~~~

Each slice keeps eight MSHRs, each with a valid bit, a state (FETCH, FILLED
or ERROR), dest_id, set, victim way, a count of parked operations, and, for
an MSHR that a reissue pass allocated, that pass's slot.
Allocation takes the lowest free MSHR. The victim is chosen and pinned then:
the first invalid unpinned way, else the pseudo-LRU way if unpinned, else
the lowest unpinned way. The victim's tag is cleared in P3 of the allocating
operation, so later operations on the victim's destination miss. An MSHR is
allocated only while its set has an unpinned way, so every fill finds its
way, and the way stays pinned until the MSHR is freed, so every replay hits.

The pseudo-LRU is a three-bit tree. An access to way w sets bit 0 to 1 when
w is 0 or 1 and to 0 otherwise, and sets bit 1 (for ways 0 and 1) or bit 2
(for ways 2 and 3) to point at the other way of the pair. Bit 0 at 0 names
ways 0 and 1, and bit 1 or bit 2 at 1 names the higher way of its pair.
The three bits of a set are kept in its tag word (bits 50:48, above the four
ways), so the tag walk after a core reset sets them to 0.

Every operation that hits writes its context back with the way's dirty bit
set and updates the pseudo-LRU, a response dropped on a hit included. A park
writes no context. Only a fill writes a context clean. ``ev_miss`` counts
every MSHR allocation, those of reissue passes included, so it equals the
slice's fetches.

Park lists and replay
~~~~~~~~~~~~~~~~~~~~~

The top keeps one list per slice and MSHR, 32 in all, holding requests and
responses together in arrival order. An entry index has 9 bits, bit 8
selecting ``u_park_rsp``. The links of the lists are held in the park SRAMs
beside the payload:

=========== ===============================================================
Bits        Contents of a park SRAM entry
=========== ===============================================================
[77:0]      Payload, a request as ``replay_data`` or a response in [59:0]
[85:78]     Slot of the next entry if it is a request (``u_park_req``)
[93:86]     Slot of the next entry if it is a response (``u_park_rsp``)
[127:94]    Zero
=========== ===============================================================

Every list holds one spare slot in each SRAM at all times. An append writes
the operation into the list's spare of its own kind, with links to the
list's spares of both kinds after the append, so the slot of the next entry
is named whichever kind it turns out to be. The append takes a new spare of
its kind from the free slots, and it stays one SRAM write. One flop bit per
entry records the kind of its successor and is written a cycle after the
successor's append. Heads, last entries and spares are flops, and the free
slots of each SRAM are a 256-bit map, from which the lowest free slot is
taken a cycle ahead as the next spare. A replay reads the head entry, frees
its slot, and takes the next head from the entry's links and kind bit when
the data returns. Appends and replays share the SRAMs, one access a cycle,
and take turns when both wait.

The 32 spares leave 224 slots of each SRAM for parked entries. The links
were first held in flops, with a next pointer for each of the 512 entries.
That cost and its effect on the top's critical path are recorded in the
Transport Context Cache Design Review, TCC-R20.

A list opens with the miss record that allocates or parks on its MSHR and
closes on ``mshr_free``. Once the fill for that MSHR has been sent, the top
replays every entry appended to the open list, in list order, and replays of
one slice leave in order. The fill counts as sent when the slice's fill port
takes it, which can be before the slice processes it. The slice therefore
starts no replay while a fill waits in that port (section Start spacing), so
every replay runs after its MSHR's fill. Because the slice frees an MSHR
only when its count is back to 0, a park that arrives after the last replay
was sent keeps the list open and is replayed too.

Replays must reach a slice at its own rate of one operation every other cycle,
or a destination that gets a request every 8 cycles after a miss never drains
its list (TCC-R04). The replay engine therefore keeps up to three replays in
flight for each slice, and the slice edge unit holds them in a three-entry
queue whose head drives the slice's replay port.

Park space
~~~~~~~~~~

A request is moved to a north queue only with a ``u_park_req`` entry
reserved, and a response to a south queue only with a ``u_park_rsp`` entry
reserved. The reservation is released by ``done_req`` or ``done_rsp`` when
the operation finishes without parking, or when its parked entry is read out
for replay. Each dispatch unit holds at most 224 reservations, the slots
that the spares leave in its SRAM, so a park never finds its SRAM full.
Reissue passes never park.

Fetch and write-back
~~~~~~~~~~~~~~~~~~~~

A fetch takes a free entry of a 16-entry read table, whose index is the
``m_axi_arid``, and holds the slice and MSHR. A fetch is held while any
write-back of the same destination that the miss handler took earlier has
no B response. The R beat becomes a fill on the slice's ``fill_`` port, with
``fill_error`` set if ``m_axi_rresp`` is not OKAY. A write-back takes a free
entry of a 16-entry write table, whose index is the ``m_axi_awid``, and sends
AW and W. Its B response frees the entry, and an error response is counted.
Lane use and addresses are given in the Transport Context Cache Interface,
section AXI4 fill port.

Scan and clock gating
---------------------

Every flop except the divider and the reset synchronizers is a scan flop,
inserted after synthesis. Every register bank with a load enable, 8 bits
and wider, is clocked through ``tcc_clock_gate`` (ASAP7 ICG, test enable on
``scan_en``). Pipeline registers that load every cycle are not gated.

A chain holds at most 1,000 flops, and the chain counts are set from the
flop counts of the first synthesis (see `Levels and sizes`_). A slice has 5
chains of about 870 flops, and the top has 20 chains of about 790 for its
own logic. Both keep room for the growth seen in later builds.

The slice's scan ports are ``scan_in[4:0]`` and ``scan_out[4:0]``. The top's
ports are ``scan_in[39:0]`` and ``scan_out[39:0]`` on the east edge. Chains
5s to 5s + 4 run through slice s (s = 0 to 3), and chains 20 to 39 through
the top's own logic.

Floorplan
---------

Slice
~~~~~

The slice outline is a 3:2 rectangle at 56% utilization, counting cells and
macros over the core, placed upright (width 2, height 3). Its size follows
from the macros and the cell estimate:

================================================= ================
Item                                              Area (um2)
================================================= ================
6 fakeram_256x64, 16.72 x 42.0 um each            4,213
26,000 cells at about 0.16 um2 each               4,190
Total placed                                      8,403
Core at 56%                                       15,005
3:2 upright outline, W x 1.5 W                    100 x 150 um
================================================= ================

Three SRAMs are stacked on the west edge, mirrored so that their pins face
east, and three on the east edge with their pins facing west. The stack is
126 um of the 150 um height. The pipeline sits in the centre column between
the stacks, with a channel in front of each stack for pin access and hold
buffers. North port, fill, replay, completion and miss pins are on the north
edge, and the south port and issue pins on the south edge. The slice routes
on M1 to M6 and has its power pins on M6.

Top
~~~

The four slices are placed in a row, west to east, with 12 um channels that
hold only routing and buffers. The die is about 498 x 198 um:

================================================= ================
Item                                              Size (um)
================================================= ================
West column (miss handler, CSR, park SRAMs)       54
4 slices and 3 channels, 4 x 100 + 3 x 12         436
Width                                             490
South band, slices, north band, 16 + 149 + 31     198
================================================= ================

The north band holds request dispatch and completion merge, the south band
response dispatch and issue merge. The north band is sized by its wiring.
About 550 east-west nets cross it at the slice 0 cut, and 20 um gives about
416 tracks on M4 and 312 on M6, but the edge registers, the fill bus to every
slice and the hold buffers that the fast corner needs filled a 22 um band to
150% of its tracks at global route, with router violations at its west end.
At 30.78 um the band routes clean. The west column holds the miss handler and
the CSR, with the two park SRAMs (16.72 x 84.0 um) stacked along its east
side and their pins facing west towards the logic. The top routes signals on
M1 to M7, crosses the slices on M7 alone, and uses M8 and M9 for power.

Pin edges
~~~~~~~~~

=========================================== ===================================
Ports                                       Edge
=========================================== ===================================
``host_req_``, ``host_cpl_``                North, centre
``clk``, ``rst_n``                          North, centre
``m_axi_``                                  North, west end (west edge in the
                                            ECO revision, same pin order)
``fab_tx_``, ``fab_rsp_``                   South
``s_axil_``, ``s_axil_aclk``, ``csr_rst_n`` West
``scan_en``, ``scan_mode``, ``scan_in``,    East, within the north and south
``scan_out``                                bands
=========================================== ===================================

The AXI4 fill port sits next to the miss handler, so that moving it to the
west edge changes only short wires.

Clocking
--------

The clock root is at the north centre, next to the ``clk`` pin. The divider
and the clock mux sit beside the CSR in the west column, and their clock pins
are taken from an upper level of the tree, four buffer levels above a leaf.
The divider, mux and ``csr_clk`` tree together take about as long as those
four levels, so ``csr_clk`` arrives with ``clk`` and stays within its
insertion delay. On a leaf, the CSR registers arrived 210 ps after the
``clk`` registers (744 ps at SS). The tree runs along the north band to
a clock pin at the middle of each slice's north edge, and the slice's own
tree takes it from there. The top tree allows for each slice's recorded
insertion delay. ``csr_clk`` goes to the CSR in the west column and is
forwarded on ``s_axil_aclk`` at the west edge. SRAM clock pins are on the
register tree.

======================================== ==========
Target, ``clk`` port to each register    Limit
======================================== ==========
Skew                                     100 ps
Insertion delay, ``clk``                 595 ps
Insertion delay, ``csr_clk``             714 ps
======================================== ==========

Power
-----

Power comes in on an M9 and M8 mesh over the whole die, joined to the slices'
M6 power pins. The feed points are modelled as a bump array, whose pitch is
given in the Transport Context Cache Integration Notes. Each 16 um bump feeds
the M9 straps of its rail under it at points 4 um apart.

============ ========== ========== =================================
Layer        Width (um) Pitch (um) Joined to
============ ========== ========== =================================
M9, upright  1.6        5.4        bumps
M8           1.6        5.4        M9
M7, upright  0.544      10.8       M8, the slices' M6 pins, band M6
============ ========== ========== =================================

M7 to M9 have about 0.4 ohm a square, so most of the drop is spreading from
the bumps. With every layer at a 21.6 um pitch and one feed point a bump, the
first routed top dropped 5.5% on VDD and 7.8% on VSS. The static drop
limit of 3% per rail is shared out between the levels, because their drops
add: 2% for the top (14 mV at 0.7 V) and 1% inside each slice (7 mV). Each
SRAM macro counts as 3 mW, 78 mW for the 26 macros, which is an estimate.
The rest of the power comes from the activity of the workload run. SLVT
cells are at most 35% of all cells.

Budgets
-------

Latency
~~~~~~~

A hit request takes 9 edges from handshake to handshake and a response 8,
against a limit of 10 for each, on an idle block. Each row names where the
operation is after that edge.

====== ======================================= ===========================================
Edge   Hit request                             Response
====== ======================================= ===========================================
0      ``host_req_`` handshake, input register ``fab_rsp_`` handshake, input register
1      Hashed into the north queue             Routed into the south queue
2      Slice north port register               Slice south port register and P0, SRAM read
3      P0, SRAM read                           P1
4      P1                                      P2
5      P2                                      P3, completion output register
6      P3, issue output register               Completion FIFO, north band
7      Issue FIFO, south band                  ``host_cpl_`` output register
8      ``fab_tx_`` output register             ``host_cpl_`` handshake
9      ``fab_tx_`` handshake
====== ======================================= ===========================================

A request spends one cycle more in its port register, because its start is
checked a cycle ahead for a free MSHR and an unpinned way (section `Start
spacing`_). A response starts in the cycle after it reaches its port
register.

Two paths through the fill port are bounded as well. A miss to a set with a
free way must send its AR transfer within 40 cycles of the request's
handshake, even while the other ways are pinned by slow fetches, and a good
fill that finishes a reissue's pass 2 must send the transmit word within 12
cycles of its R transfer. The testbench measured 15 and 9 cycles
(``test=miss`` and ``test=reissue``). The bounds leave room for a busy
scheduler, but not for a wait on a pinned way or a restart with pass 1.

Throughput
~~~~~~~~~~

Each slice takes one operation every two cycles, so four slices take two per
cycle, one per input link. Under the workload of strict rotation the
testbench must measure at least 2,000 handshakes per 1,000 cycles.

With destinations drawn at random the rate is lower, and it is only
reported. The load alone would allow about 1,990 per 1,000 cycles, because
the busiest slice needs about 5,086 operation slots in 10,000 cycles against
5,000. The workload run measured 1,651.8 (``random_ops_per_kcycle``). The
rest is lost to head-of-line blocking at the request link: when the north
queue of one slice is full, the request at the head of the link waits for
it, and the link stops for every slice. This is a known limit of the design.

The north and south queues hold 2 entries per slice. A cycle model of the two
links and four slices, each slice taking one operation every two cycles from
its two queues in turn (``scripts/throughput_model.py``, 200,000 cycles),
gives the figures below. It leaves out the slice port registers, which act as
part of an extra entry, so it reads about 55 below the workload run at the
present depth.

=========== ==================================
Queue depth Model, operations per 1,000 cycles
=========== ==================================
2           1,595.5
4           1,752.2
8           1,863.1
16          1,928.9
=========== ==================================

Each doubling of the depth recovers about half of what is left, and every
entry of a north queue holds a ``u_park_req`` reservation as well as its
flops. A link that could pass a blocked head, with a queue per slice at
the link, would remove the blocking itself.

Port budgets
~~~~~~~~~~~~

A port path is one register and a buffer. The time it has inside the block
is the period less the outside delay, the setup uncertainty (30 ps) and half
the skew (50 ps). The AXI4-Lite port counts from ``s_axil_aclk`` at its pin
over a 2.5 ns period.

=============================== ============== ================
Port                            Outside delay  Inside budget
=============================== ============== ================
``host_req_``, ``host_cpl_``    560 ps         610 ps
``fab_tx_``, ``fab_rsp_``       500 ps         670 ps
Same, ECO revision              650 ps         520 ps
``m_axi_``                      625 ps         545 ps
``s_axil_``                     1,250 ps       1,170 ps
=============================== ============== ================

A register next to the pin with a buffer needs about 150 ps to 250 ps at the
slow corner, so the fabric ports keep about 270 ps even after the ECO takes
150 ps from their budget. No logic is allowed between a port register and
its pin.

Every slice input and output faces a register, queue or FIFO of the top.
The slice is closed with a delay of 40% of the ``clk`` period on every port,
counted from the mean arrival of ``clk`` at its registers. That share is the
top's, for the wire across the channel and the queue or FIFO logic behind
it. The slice keeps the rest less the setup uncertainty.

================================= ================ ================
Side of a slice port              Share            Time in ``func``
================================= ================ ================
Top, channel wire and queue logic 40% of 1,250 ps  500 ps
Slice, port register and logic    60% less 30 ps   720 ps
================================= ================ ================

The slice's inputs keep a minimum delay of 0 from the same mean arrival, so
the slice pads its own input paths for hold. A larger minimum delay would
have to follow from what the top launches into them. Each slice input is
driven by a top register, with at most a gate between, and the fastest of
these registers gives about 30 ps from clock to output at the fast corner.
Its clock edge can come before the slice's mean arrival by as much as the
skew through the hierarchy, whose budget is 100 ps (section Clocking), so the
earliest change can precede the mean arrival by 70 ps. No positive minimum
delay follows, and the constraint stays at 0. In the routed top of release
1.0 at the fast corner, the worst hold path of each input group still left
the data 8 ps (``replay_data``), 17 ps (``req_data``), 20 ps
(``fill_context``) and 21 ps (``rsp_data``) after the clock at the slice's
capturing register, but that is a property of one layout and not of the
budget.

Protocol model decisions
------------------------

The reissue, park and replay rules and the slice pipeline with its
forwarding are checked by two Murphi models, a message model and a pipeline
model, run with ``make model``. These decisions were taken with them:

* starts two cycles apart, or four or more, never three;
* contexts forwarded by set and way, with all four ways carried to P2;
* the forwarded tag word compared, and the MSHR match made against the
  MSHR state left by every earlier operation;
* the retire decision taken on the forwarded row;
* no reallocation of a slot between the reissue passes, and pass 2 cancelled
  on a changed seq;
* a reissue pass on a miss allocates an MSHR and parks nothing;
* a request that may need a missing MSHR or way waits instead of getting
  RETRY;
* the victim pinned at allocation and held until the MSHR is freed;
* a list kept open until the slice reports its MSHR free.

Protocol model results
~~~~~~~~~~~~~~~~~~~~~~

The results of the message model and the pipeline model are given in the
Transport Context Cache Protocol Models document.

Sign-off checks of the project
------------------------------

The sign-off command judges each level. The project's own checks cover what
it does not measure, and ``make signoff`` runs them on the final layouts.

======================== ==================================================
Check                    What it holds
======================== ==================================================
``check-scan-final``     Every chain shifts a pattern through, from
                         ``scan_in`` to ``scan_out``, in the final netlists
``check-reset-x-final``  No control output is unknown after reset, from an
                         all-X start, in the four-state simulator
``check-flat-timing``    Setup and hold at SS and FF in func and shift, with
                         each slice copy annotated by its instance path
``check-clock``          Skew at most 100 ps and insertion delay at most
                         595 ps (714 ps for ``csr_clk``) from ``clk`` to
                         every register through the hierarchy
``check-ir``             The top's drop at each slice plus the slice's own,
                         at most 3% a rail
``check-vt``             SLVT cells at most 35% over all levels
``check-floorplan-*``    Utilization, outline, channels, pin edges, scan
                         chains and routing layers
======================== ==================================================

The divider's register is part of the ``csr_clk`` tree, so the clock check
reports it apart from the skew of ``clk``. The drop check gives each level
its own power, with 3 mW for each SRAM and the timer's vectorless activity
for the logic, which is about 2 to 4 times the workload's logic power. It
solves the slice fed at its M6 pins and the top fed at the bump array with
each slice as one load of the slice's total power, and adds the slice's
worst drop to the top's worst drop at that slice's pins. This is a bound
from two analyses, not a flat solution. It uses the extraction rules'
resistance for M8 and M9 (8.4 and 8.9 mohm a square).

RTL freeze
----------

The RTL was first frozen at commit f9e9562, on which both levels passed a
whole sign-off run. After the freeze an RTL change needs a reason from a
report, a review or a failing test, and is listed here with it. The first two
changes below moved the freeze to commit 61b9667, the next three to commit
7fce5de, the next two to commit 2f3d61a, and the last to the next commit
that changed ``rtl/``, which is the last one. Coverage, mutants, equivalence
and every layout are run again on each.

============================================ =================================
Change after the freeze                      Reason
============================================ =================================
A due slot whose refetch fails completes     Interface change: a failing
FILL_ERROR and is freed (slot table, pass 2) destination held a slot, an MSHR
                                             and the fill port for ever
The fill of an MSHR that pass 2 allocated    ``test=reissue`` livelocked in
finishes that pass 2 (MSHR file, scheduler,  the evicted-context case with a
pipeline)                                    memory read latency of 9 or 20
                                             cycles (6 passes)
That fill leaves alone a slot whose own      Review rows TCC-R23 and R27:
response is held for the fetch, and only a   the request completed TIMEOUT
response of the slot's destination marks     though its response had come
the slot so (slot table, pipeline)
A request waits at the head of its queue     ``make bench-latency`` runs 1 to
while its destination's fetch is replaying   3 and 8: a stream every 8 cycles
held operations (MSHR file, scheduler)       parked every request and kept
                                             the MSHR live (TCC-R26, R28)
The age tick unit's retimed interval is 0    ``test=ordering`` in
in reset                                     ``make bench-latency`` runs 26 to
                                             33 never ticked after both resets
                                             (TCC-R25)
No replay starts while a fill waits in the   With ``fab_tx_`` stalled and the
fill port (scheduler)                        issue FIFO full, a response
                                             replay started before its MSHR's
                                             fill, missed and fetched its
                                             destination again (``test=miss``)
The free slot finder works on the state      A slot freed in P3 by a response
after the coming edge, and the due finder    or a TIMEOUT was missed by the
offers no slot that P3 changes (slot         request two cycles behind, which
table)                                       took a higher slot or got RETRY
                                             with the table full (``test=slots``)
The free slot finder leaves out held slots   A due slot that a response freed
as the flops hold them, without the hold     in P3 in the cycle it was first
that pass 1 may take in the same cycle       offered was missed by the request
(slot table)                                 two cycles behind, which took a
                                             higher slot or got RETRY with the
                                             table full (``test=slots``)
============================================ =================================

Metal revision
--------------

The metal revision (release 1.3) makes the hardware enforce the rule for
writing the context table base, and gives its number in the ID register. It is
built on the ECO revision's base layers as taped out, with a patch made of
spare cells that release 1.2 placed, connected in M1 to M5. Its RTL is the
frozen RTL with ``eco/metal_rtl.patch`` applied to a copy
(``make metal-rtl``). Its design file is ``designs/tcc_top_metal.json``, whose
testbench is built with the define ``TCC_METAL_REVISION``. The frozen RTL, the
design files of release 1.2 and their behaviour do not change. The patch adds
two registers, two copy registers in the write-back engine's ID pool and the
gates that section `Base in use`_ describes. What
software sees is given in the Transport Context Cache Interface, section
Registers.

Base in use
~~~~~~~~~~~

Cycle k of ``clk`` is the time between its rising edges k and k+1, and a
register's value in cycle k is the value it took at edge k. The base is in
use in cycle k when any of these terms holds:

.. list-table::
   :header-rows: 1
   :widths: 6 26 68

   * - Term
     - Source
     - Holds while
   * - 1
     - ``record_valid_q``
     - The miss handler's record register holds a record. With the block
       idle, the register takes a record on the fourth ``clk`` edge after
       the slice raises ``miss_valid``: the slice edge holds the first beat
       and sends the second, and the miss FIFO takes the record and hands
       it on.
   * - 2
     - Fetch queue
     - The fetch engine's queue holds a fetch.
   * - 3
     - Read IDs, ``id_busy``
     - A read ID is held, from the edge at which the fetch is issued into
       the AR skid register until the edge at which its read data leaves
       the R skid register for the slice's fill path. With the fill path
       free, that edge is one ``clk`` edge after the R handshake.
   * - 4
     - Write IDs, ``pending``
     - A write ID is held, from the edge at which the write-back engine
       accepts the write-back until one ``clk`` edge after its B handshake,
       when the registered response frees it. ``m_axi_bready`` is high
       whenever the core is out of reset.

Two registers of the miss handler on ``clk`` each take the OR of a group of
terms, so each holds in cycle k what its group held in cycle k-1. They have
no reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Takes the OR of
   * - ``fetches_in_use_q``
     - Terms 1 to 3, ``record_valid_q`` and the fetch engine's
       ``fetch_queued`` (``queue_valid``) and ``read_ids_held``
       (``id_busy``)
   * - ``writebacks_in_use_q``
     - Term 4, every bit of the write-back engine's ``ids_held``: its
       ``pending``, with IDs 11 and 12 read from two copy registers of the
       ID pool. Each copy takes the next state of its busy bit, reset
       included, so the two hold the same value in every cycle

The miss handler makes ``base_in_use`` for the CSR slave as the OR of
``record_valid_q`` and the two registers. It is therefore high in cycle k
when the record register holds a record in cycle k (term 1), or when any of
the four terms held in cycle k-1.

A record, and then its fetch and write-back, pass from one term to the next
on a single edge. Each term after the first therefore starts on the edge
where the term before it ends. In its first cycle the registers still count
the term before, and in its later cycles they count the term itself. A
window can thus start only with a record in the record register (term 1),
which counts in its own cycle, and it has no gap. The base stays in use
from the edge at which the record register takes a miss record until one
cycle after the last term of its fetch and write-back ends. The write-back
engine takes ``ctx_base`` into its skid register at the accept, at the
earliest on the edge after the record register takes the record, and the
fetch engine into its AR skid register at the issue, later still. Both are
inside the window, so every fetch and write-back uses one base. A base
write that completes before the record register takes the record is
accepted, and the miss's fetch and write-back then both use the new base. A
record waits in a miss FIFO only while the record register holds another
record, so the window is already open then. A park-only record, which has
no fetch or write-back of its own, is counted while it is in the record
register and for one cycle after. That is conservative.

A core reset clears every term on E3, because the miss handler and its
engines are reset with it (section
`Reset synchronizer`_). The two registers take the cleared terms on the
next ``clk`` edge, so ``base_in_use`` is low from that edge until the next
miss record. A base write that completes on the second ``clk`` edge after E3
or later is therefore accepted while the AXI4-Lite domain runs on. A base
write that completes earlier during the reset is judged like any other, by
the cycle before its edge. At power-up the registers start unknown, and the
first core reset clears them in the same way before the AXI4-Lite port
first opens.

The CSR slave takes ``base_in_use`` at the ``csr_clk`` edge that completes a
write, which is also a ``clk`` edge. For a write of CTX_BASE_LO or
CTX_BASE_HI with ``base_in_use`` high, it sets ``write_error_q``, so
``s_axil_bresp`` is SLVERR, and keeps the clock gate of ``base_low_q`` or
``base_high_q`` closed, whatever wstrb. A base write that completes on edge
k+1 is therefore refused exactly when, in cycle k, the record register holds
a record, or when in cycle k-1 any of the four terms held. The domain
reset still opens both gates, so an AXI4-Lite reset clears the base
as in release 1.2. The window that follows at the ports is given in the
Transport Context Cache Interface, section Registers.

The new path runs from the record register and the two registers to the
CSR, all in the west column, and is timed as a ``clk`` to ``csr_clk``
transfer (section `Transfers between the clocks`_).

The two registers and the two copies are spare flip-flops of the base
layers, wired in metal and clocked from leaves of the ``clk`` tree, and the
ORs are made of spare gates. The copies exist because every wire of busy
bits 11 and 12 of the write-back pool lies above M5 in the taped-out layout,
so the spare cells cannot tap them; each copy takes the busy bit's data
input instead. The registers give the wide ORs of the ID pools a whole ``clk`` cycle
of their own. Built from the spare cells, which are spread over the west
column, those ORs and the slave's gates together could not meet the one
``clk`` period of the ``csr_clk`` path. Only the record register must count
at once, because every window starts with a record in it. The window does
not open on the slice's own record. The records cross the die from the
slice edges to the west column on metal above M5, which the revision keeps
as taped out, and spare buffers in M1 to M5 could not carry a slice's
``miss_valid`` there within the ``csr_clk`` path.

A zero-delay simulation takes ``base_in_use`` of cycle k+1 into
``write_error_q`` at a shared edge k+1, as it does with every ``clk`` value
(section `Transfers between the clocks`_). A base write that completes on
an edge where ``base_in_use`` rises or falls then gets the opposite
response from the one the hardware gives. ``base_in_use`` rises only on the
edge where the record register takes a record into an empty window. It falls
only on the edge where the last of the two registers falls.
The case is recorded in the Transport Context Cache Design Review, TCC-R44.
