Transport context cache interface
=================================

The transport context cache (``tcc_top``) is seen from outside through four
valid/ready links, an AXI4 master that fetches and writes back contexts, an
AXI4-Lite slave for configuration and counters, two resets and the scan
ports. This document gives what you can observe at those ports. It is the
reference for the testbench and its model. The design behind the ports is
described in the Transport Context Cache Specification.

Every signal except the ``s_axil_`` port is sampled and driven on the rising
edge of ``clk``. The ``s_axil_`` port is sampled and driven on the rising edge
of ``s_axil_aclk``, which the block drives. All link and AXI handshakes follow
the usual rule: a transfer takes place on a clock edge at which valid and
ready are both high, and a sender that has raised valid keeps it and its data
stable until that edge. The block keeps this rule on every output it drives
and relies on it at every input. How to drive the inputs in a zero-delay
simulation is given in the Transport Context Cache Integration Notes,
section Simulation.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 1.25 ns (800 MHz). In scan shift, 10 ns.
   * - ``rst_n``
     - in
     - 1
     - Core reset, asynchronous, active low. Also the ARESETn of ``m_axi_``.
   * - ``csr_rst_n``
     - in
     - 1
     - AXI4-Lite domain reset, asynchronous, active low.
   * - ``host_req_valid``
     - in
     - 1
     - Request descriptor offered.
   * - ``host_req_ready``
     - out
     - 1
     - Request accepted. Driven from a register.
   * - ``host_req_data``
     - in
     - 96
     - Request descriptor.
   * - ``host_cpl_valid``
     - out
     - 1
     - Completion offered.
   * - ``host_cpl_ready``
     - in
     - 1
     - Completion accepted.
   * - ``host_cpl_data``
     - out
     - 64
     - Completion.
   * - ``fab_tx_valid``
     - out
     - 1
     - Transmit word offered.
   * - ``fab_tx_ready``
     - in
     - 1
     - Transmit word accepted.
   * - ``fab_tx_data``
     - out
     - 112
     - Transmit word.
   * - ``fab_rsp_valid``
     - in
     - 1
     - Fabric response offered.
   * - ``fab_rsp_ready``
     - out
     - 1
     - Fabric response accepted. Driven from a register.
   * - ``fab_rsp_data``
     - in
     - 64
     - Fabric response.
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - 1
     - Read address handshake.
   * - ``m_axi_araddr``
     - out
     - 40
     - Byte address of the context to fetch.
   * - ``m_axi_arid``
     - out
     - 4
     - Read ID.
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - 1
     - Read data handshake.
   * - ``m_axi_rdata``
     - in
     - 128
     - Read data.
   * - ``m_axi_rid``
     - in
     - 4
     - Read ID of the beat.
   * - ``m_axi_rresp``
     - in
     - 2
     - Read response.
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - out, in
     - 1
     - Write address handshake.
   * - ``m_axi_awaddr``
     - out
     - 40
     - Byte address of the context written back.
   * - ``m_axi_awid``
     - out
     - 4
     - Write ID.
   * - ``m_axi_wvalid``, ``m_axi_wready``
     - out, in
     - 1
     - Write data handshake.
   * - ``m_axi_wdata``
     - out
     - 128
     - Write data.
   * - ``m_axi_wstrb``
     - out
     - 16
     - Write byte strobes.
   * - ``m_axi_bvalid``, ``m_axi_bready``
     - in, out
     - 1
     - Write response handshake.
   * - ``m_axi_bid``
     - in
     - 4
     - Write ID of the response.
   * - ``m_axi_bresp``
     - in
     - 2
     - Write response.
   * - ``s_axil_aclk``
     - out
     - 1
     - AXI4-Lite clock, 2.5 ns, the block's ``csr_clk`` forwarded. The
       AXI4-Lite master must run on this clock.
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - Write address handshake.
   * - ``s_axil_awaddr``
     - in
     - 12
     - Write byte address.
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - Write data handshake.
   * - ``s_axil_wdata``
     - in
     - 32
     - Write data.
   * - ``s_axil_wstrb``
     - in
     - 4
     - Write byte strobes.
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - Write response handshake.
   * - ``s_axil_bresp``
     - out
     - 2
     - Write response.
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - Read address handshake.
   * - ``s_axil_araddr``
     - in
     - 12
     - Read byte address.
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - Read data handshake.
   * - ``s_axil_rdata``
     - out
     - 32
     - Read data.
   * - ``s_axil_rresp``
     - out
     - 2
     - Read response.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held at 0 in functional operation.
   * - ``scan_mode``
     - in
     - 1
     - Test mode. Held at 0 in functional operation.
   * - ``scan_in``
     - in
     - 40
     - One bit per scan chain.
   * - ``scan_out``
     - out
     - 40
     - One bit per scan chain. Driven low in the RTL, where no chain exists
       yet.

Data outputs (``host_cpl_data``, ``fab_tx_data``, ``m_axi_araddr``,
``m_axi_arid``, ``m_axi_awaddr``, ``m_axi_awid``, ``m_axi_wdata``,
``m_axi_wstrb``, ``s_axil_bresp``, ``s_axil_rdata``, ``s_axil_rresp``) are not
reset and have no meaning while their valid is low. They can be unknown in a
four-state simulation at that time. With both resets asserted, every valid
and ready output is known from the first ``clk`` edge and ``s_axil_aclk``
from the second.

Link formats
------------

Fields are listed from the most significant bit. Reserved input bits are
ignored.

Request descriptor (``host_req_data``, 96 bits):

=========== ============ ===================================================
Bits        Field        Meaning
=========== ============ ===================================================
[95:76]     dest_id      Destination
[75:72]     opcode       Carried to the transmit word, not interpreted
[71:56]     host_tag     Host reference, returned in the completion
[55:19]     msg_info     Carried to the transmit word, not interpreted
[18]        resend       Set on the oldest refused request of the
                         destination when the host sends it again
[17:0]      reserved     Ignored
=========== ============ ===================================================

Transmit word (``fab_tx_data``, 112 bits):

=========== ============ ===================================================
Bits        Field        Meaning
=========== ============ ===================================================
[111:92]    dest_id      Destination
[91:88]     opcode       From the request
[87:72]     host_tag     From the request
[71:35]     msg_info     From the request, zero in a reissue
[34:11]     seq          Sequence number of this issue
[10:1]      slot_id      Slice in [10:9], slot in [8:1]
[0]         reissue      1 for a reissue of an outstanding request
=========== ============ ===================================================

A reissue carries msg_info as zero because the host fetches the message again
by host_tag.

Fabric response (``fab_rsp_data``, 64 bits):

=========== ============ ===================================================
Bits        Field        Meaning
=========== ============ ===================================================
[63:44]     dest_id      Destination
[43:34]     slot_id      Slice in [43:42], slot in [41:34]
[33:10]     seq          Sequence number of the issue answered
[9:2]       status       Fabric status, 0 for success
[1:0]       reserved     Ignored
=========== ============ ===================================================

Completion (``host_cpl_data``, 64 bits):

=========== ============ ===================================================
Bits        Field        Meaning
=========== ============ ===================================================
[63:48]     host_tag     From the request
[47:28]     dest_id      From the request
[27:4]      seq          Sequence number of the issue answered, or 0
[3:0]       status       Completion status, below
=========== ============ ===================================================

Completion status:

====== ============== =====================================================
Code   Name           Meaning and seq field
====== ============== =====================================================
0      OK             Retired by a response with fabric status 0. seq is
                       the response's seq.
1      FABRIC_ERROR   Retired by a response with a nonzero fabric status.
                       seq is the response's seq.
2      RETRY          Refused. Nothing was sent. seq is 0.
3      TIMEOUT        No response retired the slot within the configured
                       number of reissues. A response dropped under
                       `Response outcomes`_ counts as none. seq is that of
                       the last issue.
4      FILL_ERROR     The context fetch got an AXI error. For a request
                       that was not sent, seq is 0. For a due slot whose
                       context could not be fetched, seq is that of the
                       last issue.
5-15   (none)         Never produced.
====== ============== =====================================================

Every request accepted on ``host_req_`` gets exactly one completion, except
across a core reset (see `Resets`_) and while aging is stopped (AGE_TICK 0),
when a request whose response is lost or dropped gets none. A request that
is issued gets no completion until its slot is retired, times out or fails
its refetch (FILL_ERROR).

Context word (64 bits, as held in memory at the address given under
`AXI4 fill port`_):

=========== ============ ===================================================
Bits        Field        Meaning
=========== ============ ===================================================
[63:40]     next_seq     Sequence number of the next issue to the destination
[39:16]     acked_seq    seq of the last retired response
[15:8]      credits      Requests that can still be outstanding
[7:1]       flags        Zero
[0]         refused      Set by a RETRY, cleared by an issue
=========== ============ ===================================================

Destination hash
----------------

The hash maps dest_id to a slice, a set and a tag, and is a bijection. With
``t = dest_id[19:10]``::

   fold(t)     = {t[4:0], t[9:5]}
   index[9:0]  = dest_id[9:0] ^ fold(t)
   slice       = index[9:8]
   set         = index[7:0]
   tag         = t

Examples:

=========== ======= ====== =====
dest_id     slice   set    tag
=========== ======= ====== =====
0x00001     0       0x01   0
0x00400     0       0x20   1
0xABCDE     1       0x2B   687
0xFFFFF     0       0x00   1023
=========== ======= ====== =====

Destinations with one index share a slice and a set. For a chosen index the
destinations of tags 0, 1, 2, 3 and 4 are ``(t << 10) | (index ^ fold(t))``,
which for index 0x123 gives 0x00123, 0x00503, 0x00963, 0x00D43 and 0x011A3.

A request goes to the slice of its dest_id. A response goes to the slice
in its slot_id, whatever its dest_id.

Request outcomes
----------------

Each request has one of the outcomes below. A request to a destination whose
context is not cached is held inside the block while the context is fetched,
and then has one of the same outcomes, or FILL_ERROR if the fetch failed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Condition when the request is processed
     - Outcome at the ports
   * - refused flag set and resend clear
     - Completion RETRY. The flag stays set.
   * - credits 0, or no free slot in the slice (a slot freed during its
       reissue counts as taken, see `Reissue and timeout`_)
     - Completion RETRY. The refused flag is set.
   * - otherwise
     - Transmit word with seq = next_seq, reissue 0 and the lowest free slot
       of the slice, counted the same way. next_seq is incremented (24-bit
       wrap), credits are decremented, and the refused flag is cleared.
   * - the fetch of the context got an AXI error
     - Completion FILL_ERROR.

The resend bit of a request that finds the flag clear has no effect. The
block never refuses a request for lack of an MSHR or of a free way in its
set. Such a request waits in the block instead (see `Ordering and
collisions`_).

Response outcomes
-----------------

A response matches when its slot is valid, its seq equals the seq of the
slot's last issue, and its dest_id equals the dest_id of the slot's request.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - Outcome at the ports
   * - matches
     - Completion with the request's host_tag, dest_id and seq, status OK if
       the fabric status is 0, else FABRIC_ERROR. The slot is freed, credits
       are incremented (saturating at 255) and acked_seq takes seq.
   * - does not match (slot free, superseded seq, other dest_id, or a slot
       number of SLOTS or more)
     - Dropped without a completion and counted as a drop.
   * - context not cached, and the slot is not valid or holds a request of
       another dest_id
     - Dropped and counted at once, without a fetch.
   * - context not cached and no MSHR, or no free way in its set
     - Dropped and counted. The slot is recovered by its reissue.
   * - context not cached, fetch failed
     - Dropped and counted.

A response to a context that is not cached otherwise waits for the fetch and
then has one of the first two outcomes. A response that is dropped while its
context is cached still marks the context modified, so the context is
written back when it is evicted.

Reissue and timeout
-------------------

Every valid slot has an age in ticks. The age tick is produced every
AGE_TICK ``clk`` cycles (`Registers`_). A tick advances the age of every valid
slot except a slot whose response is held for a fetch and a slot already
waiting for reissue. The age is set to 0 when the slot is issued or reissued.
When a tick brings the age to the age limit or beyond, the slot is due. An
age limit of 0 therefore acts as 1.

A due slot whose retry count is below the retry limit is reissued: a
transmit word with the request's dest_id, opcode and host_tag, msg_info 0,
seq = next_seq of the context, the same slot_id and reissue 1. next_seq is
incremented, the credits are unchanged, and the slot's seq becomes the new
seq. A response to any earlier issue of the slot is then dropped.

A reissue reads the slot's row and later looks up its context. A response
that frees the slot in between leaves it out of allocation until the lookup,
which waits while the slice's issue, completion or miss FIFO is full (for
example while ``fab_tx_`` is held not ready). Until then the slot counts as
taken. A request gets the lowest other free slot, or RETRY if there is none.

A due slot whose retry count has reached the retry limit completes with
TIMEOUT, its credit is returned to the context (saturating at 255) and the
slot is freed. With the reset limits (age 8, retry 2) a request that never
gets a response is sent three times and completes TIMEOUT at its third
age-out.

If the context of a due slot is not cached, the block fetches it (one AR
transfer) and reissues or times out the slot after the fill. No completion
and no transmit word comes from the fetch itself. If that fetch fails, the
slot completes with FILL_ERROR and is freed, whatever its retry count. Its
credit is not returned, because the context is not cached. The context in
memory therefore keeps one credit fewer until software rewrites it. Due
slots that wait for one failed fetch complete lowest slot first.

With one due slot on an otherwise idle slice whose context is cached, the
reissue leaves ``fab_tx_`` within 20 cycles of the tick. The first reissue of
such a request therefore comes between ``(limit - 1) * AGE_TICK`` and
``limit * AGE_TICK + 20`` cycles after its issue, for a limit of at least 1.
Slots that fall due on one tick are reissued one after another, lowest slot
first. A slice with no fill or replay waiting makes one reissue every four
cycles on average, in pairs 2 cycles apart with 6 cycles from one pair to
the next.

Sequence rule
-------------

For one destination, the transmit words on ``fab_tx_`` (issues and
reissues together) carry seq values that increase by exactly 1 from each word
to the next, modulo 2^24, starting from next_seq in the context as fetched.
The rule holds across eviction and refetch of the context, because the
write-back carries next_seq, and across a failed fetch, which changes nothing.
It is broken only by a core reset, a context rewritten by software, or a
write-back error.

AXI4 fill port
--------------

Every transfer is a single beat of 8 bytes. ARLEN and AWLEN are 0, ARSIZE and
AWSIZE are 3, the burst type is INCR, WLAST is 1 and RLAST is ignored. These
are tied off outside the block.

The context of destination D is at byte address
``{ctx_base[39:23], D[19:0], 3'b000}``, which is an 8 MB table with 8-byte
stride. ctx_base comes from CTX_BASE_HI and CTX_BASE_LO. The context sits on
the 64-bit lane that address bit 3 selects.

============= ==============================================================
Signal        Use
============= ==============================================================
araddr        Context address of the destination fetched
arid          Index of a free entry of a 16-entry read table
rdata         Context taken from [127:64] if araddr[3] is 1, else [63:0]
rresp         OKAY (2'b00) fills the context. Any other value is a fetch
              error.
awaddr        Context address of the destination written back
awid          Index of a free entry of a 16-entry write table
wdata         ``{context, context}``
wstrb         16'hFF00 if awaddr[3] is 1, else 16'h00FF
bresp         OKAY frees the entry. Any other value also frees it and is
              counted as a write-back error.
============= ==============================================================

The block sends one AR transfer per fetch and one AW and one W transfer per
write-back of a modified context. A context is modified when any operation
has hit it since its fill, and it is written back when it is evicted. The W
transfer is offered in the cycle of its AW or later, and W transfers follow
AW order. ``m_axi_bready`` is high whenever the block is out of reset.
``m_axi_rready`` can be low. It falls while the fill register of the slice
that owns the next R beat is full, and the memory must then hold the beat.

R and B transfers may return in any order across IDs. An ID is not used
again until its R (or B) transfer has been taken. An R or B with an ID that
has no transfer outstanding is an error of the memory side, and the block
does not define its effect.

A fetch of a destination whose write-back has no B transfer yet is held until
that B transfer, because AXI4 does not order a read after a write. At most one
write-back per address is outstanding, and a write-back never overlaps a
fetch of the same address.

Outcome of an error response:

* A fetch error (rresp not OKAY) writes nothing into the cache. Requests held
  for that fetch complete FILL_ERROR in their arrival order, responses held
  for it are dropped and counted, and a due slot waiting for it completes
  FILL_ERROR (`Reissue and timeout`_). The
  destination stays uncached, so the next operation to it fetches again. A
  request that still waits for an MSHR in its slice's queue when the last
  operation held for the failed fetch has been replayed is not held for
  that fetch, and it fetches again. The fill error counter in AXI_ERRORS is
  incremented.
* A write-back error (bresp not OKAY) leaves the memory at that address
  undefined. The block does not retry the write. It increments the
  write-back error counter in AXI_ERRORS, and nothing else changes inside
  it. The destination's state is lost. Before the destination is used
  again, software must meet for it the two conditions for releasing
  ``rst_n`` given under `Resets`_, rewriting its context and making sure
  that no response to an earlier request of it can still arrive. Until
  then the outcomes of its requests and responses are undefined.

Registers
---------

The registers are on the ``s_axil_`` port, with 12-bit byte addresses and
32-bit data. Address bits [1:0] are ignored. Reserved bits read as 0 and
ignore writes. The metal revision (release 1.3) differs from release 1.2
only in the value of ID and in the guard on CTX_BASE_LO and CTX_BASE_HI
given below.

.. list-table::
   :header-rows: 1
   :widths: 20 14 7 14 45

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x7CC0_0100, metal revision 0x7CC0_0101
     - [31:8] block identifier and version (0x7CC001), [7:0] metal
       revision (0x00 for the base layers as taped out, 0x01 for the metal
       revision).
   * - 0x004
     - AGE_TICK
     - RW
     - 0x0000_0400
     - [19:0] ``clk`` cycles between age ticks. 0 stops aging, and a
       request whose response is lost or dropped then gets no completion.
   * - 0x008
     - LIMITS
     - RW
     - 0x0000_0028
     - [3:0] age limit (8), [5:4] retry limit (2). With AGE_TICK times
       the age limit shorter than a context fetch, a request can complete
       TIMEOUT though every issue was answered, because the responses that
       are dropped when no MSHR or way is free (`Response outcomes`_) count
       as none.
   * - 0x00C
     - CTX_BASE_LO
     - RW
     - 0x0000_0000
     - [31:23] context table base address bits 31:23.
   * - 0x010
     - CTX_BASE_HI
     - RW
     - 0x0000_0000
     - [7:0] context table base address bits 39:32.
   * - 0x014
     - AXI_ERRORS
     - RO
     - 0x0000_0000
     - [15:0] fetch errors, [31:16] write-back errors. Each saturates at
       0xFFFF.
   * - 0x100 + 0x20 * s + 4 * e
     - EVENTS
     - RO
     - 0x0000_0000
     - 32-bit count of event e of slice s (s = 0 to 3), wrapping.

Events counted per slice:

===== ========= ==========================================================
e     Event     Counted once for each
===== ========= ==========================================================
0     hit       transmit word with reissue 0
1     miss      MSHR allocation, which is one fetch (equal to the
                slice's AR transfers)
2     retry     RETRY completion
3     drop      dropped response
4     reissue   transmit word with reissue 1
5     timeout   TIMEOUT completion
===== ========= ==========================================================

The mapped addresses are 0x000 to 0x014 and, for each slice, the six event
counters (for slice 0, 0x100 to 0x114). Everything else is unmapped,
including 0x118 and 0x11C of each slice.

Access rules:

* A read of a mapped address returns its value with OKAY. A read of an
  unmapped address returns 0 with SLVERR (2'b10).
* A write to an RW register changes exactly the bytes whose wstrb bit is set
  and returns OKAY. A write with wstrb 0 changes nothing and returns OKAY.
* A write to an RO register or to an unmapped address changes nothing and
  returns SLVERR, whatever wstrb is.
* The slave holds one read and one write at a time. AW and W can arrive in
  either order or together. ``s_axil_awready`` and ``s_axil_wready`` are high
  while no write is held, and ``s_axil_arready`` is high while no read is
  held.
* A write takes effect on the ``s_axil_aclk`` edge that completes the later of
  its AW and W handshakes, and ``s_axil_bvalid`` rises on the next edge.
  ``s_axil_rvalid`` rises on the edge after the AR handshake.
* The counters are cleared by the core reset only. The configuration
  registers are cleared by the AXI4-Lite reset only.
* A change of AGE_TICK or LIMITS reaches the core within 4 ``clk`` cycles of
  its write. The age tick counter restarts from 0 on a change of AGE_TICK.
* In release 1.2, CTX_BASE_LO and CTX_BASE_HI must be written only while no
  fetch or write-back is outstanding (in practice, before traffic after a
  core reset). A context can otherwise be fetched from one table and written
  back to another.
* In the metal revision the block enforces that rule for the fetches and
  write-backs in flight. A write of CTX_BASE_LO or CTX_BASE_HI that
  completes while the base is in use changes nothing and returns SLVERR,
  whatever its wstrb. A base write while the base is not in use, every
  other write and every read behave as in release 1.2.

Counter values are sampled on ``clk`` while the read is held. With the block
idle for 16 cycles before the read, a counter returns the exact count of its
events. In traffic, a read returns a value between the counts before the AR
handshake and at the R handshake.

The base is in use from the ``clk`` edge at which the block's record
register takes a slice's miss record until one ``clk`` cycle after the block has
finished with the fetch and write-back of the miss, and a base write is
judged by the ``clk`` cycle before the edge that completes it. The
Transport Context Cache Specification, section Metal revision, gives the
exact terms. Counted at the ports, a base write in the metal revision has
these outcomes:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Base write completes on
     - Outcome
   * - The edge at which a slice raises ``miss_valid`` for a miss record,
       or one of the next four ``clk`` edges, with the block idle
     - Accepted. The fetch and write-back of that miss use the new base.
   * - The fifth ``clk`` edge after the slice raises ``miss_valid``
     - First refused
   * - Two ``clk`` edges after the R handshake of the last fetch, with the
       slice's fill path free
     - Last refused for that fetch
   * - Three ``clk`` edges after that R handshake
     - Accepted if nothing else is in use
   * - Two ``clk`` edges after the B handshake of the last write-back
     - Last refused for that write-back
   * - Three ``clk`` edges after that B handshake
     - Accepted if nothing else is in use

``s_axil_aclk`` rises on every other ``clk`` edge, so the phase decides
which of two neighbouring edges in the table a write can complete on. An R
beat whose slice's fill path is busy waits inside the block, and the last
refused write then completes one ``clk`` edge after the beat moves on to the
slice. An operation that parks on a fetch already in flight also puts the
base in use, from the edge at which the record register takes its record
until one ``clk`` cycle after the record leaves it, though it starts no
transfer. The window opens on the record register and not on the slice's
record, because the records cross the die to the register on metal that the
revision keeps, and the base is first used on the edge after the register
takes a record. A core reset ends the window, and a base write
that completes on the second ``clk`` edge after E3 (see `Resets`_) or later
is accepted until the next miss.

Two cases stay with software in the metal revision, as in release 1.2. A
context that stays cached across a change of the base is written back to
the new table when it is evicted, so write the base before traffic or after
a core reset. An AXI4-Lite reset clears the base to 0 on C1 and C2 whatever
is in use, and a fetch or write-back that takes the base after that uses the
table at 0.

Ordering and collisions
-----------------------

Operations of one slice are processed one at a time in the order the slice
starts them. Each has exactly the outcome it would have if every earlier
operation of that slice had finished before it started, whatever their
spacing, set, way or slot. The rules below say which orders are fixed and
which are free.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Meeting on
     - Rule
   * - One destination, requests
     - Requests are processed in their ``host_req_`` order. Their transmit
       words leave ``fab_tx_`` in that order, and their RETRY and FILL_ERROR
       completions leave ``host_cpl_`` in that order. A request that arrives
       while an earlier request of the same destination is held for a fetch
       is held behind it, even if the context is cached by then.
   * - One destination, refused requests
     - After a RETRY, every later request to the destination gets RETRY until
       a request with resend set is issued. A request counts as refused from
       its RETRY until it completes with another status. While a destination
       has a refused request, the host must send no new request to it. It
       must send the refused requests again in rounds, each begun only when
       every request to the destination has completed, oldest first and
       with resend set on the first. A request refused again waits for the
       next round. A transmit word on ``fab_tx_`` does not end the refusal,
       because ``fab_tx_`` is not ordered with ``host_cpl_`` and a RETRY of
       a younger request can still be on its way. With these rules the
       refused requests and the new requests behind them are issued in their
       original order.
   * - One destination, a request and a response
     - The order in which a slice takes a request and a response is free. The
       completions of one slice leave ``host_cpl_`` in processing order, so
       the credits a request found are the credits fetched, less the earlier
       issues of the destination, plus the OK, FABRIC_ERROR and TIMEOUT
       completions of the destination that left before its own completion.
       A RETRY of a request that found the refused flag clear, or had resend
       set, is correct only when that count is 0 or the slice had no free
       slot.
   * - One destination, operations held for a fetch
     - Requests and responses held for one fetch are processed after the
       fill, in their arrival order at the slice, before any later operation
       of the destination. A request of the destination that reaches the head
       of its slice's queue while the held operations are replayed, after a
       fill or a failed fetch, waits there until the last of them is
       processed, and the slice's later requests wait behind it.
   * - One destination, sequence numbers
     - See `Sequence rule`_.
   * - One slot, a response and a reissue
     - A response that retires the slot before the reissue is processed
       cancels the reissue, so no transmit word is sent for it. A response
       processed after the reissue carries the old seq and is dropped, and
       the reissue's own response retires the slot. A request gets at most
       one completion in every case.
   * - One slot, a reissue's fetch and the slot's response
     - A due slot whose context is not cached fetches it before the reissue.
       A response for the slot's current seq that arrives during that fetch
       is held for it, and after the fill it retires the slot with its own
       status, so no reissue is sent. If the held response no longer matches
       when it is processed, it is dropped, and the slot falls due again once
       every operation held for the fetch has been processed.
   * - One slot, retire or timeout then reallocation
     - A freed slot can be allocated to the next request at once, except a
       slot that a response freed during its reissue, which waits for the
       reissue's lookup (see `Reissue and timeout`_). A late response for
       the old request does not match (seq or dest_id differs) and is
       dropped.
   * - One slot, two responses with the same seq
     - The first retires the slot. The second is dropped.
   * - One set, misses
     - Up to four destinations of one set can be fetched at once, because
       each fetch holds one way. While all four ways are held, a request to
       that set waits at the head of its slice's queue, and the slice's
       later requests wait behind it. Responses, fills, replays and reissues
       go past it. A response that needs a fifth way is dropped.
   * - One slice, MSHRs
     - Up to eight fetches per slice are outstanding. While all eight are in
       use, every request of that slice waits as above, and a response that
       misses is dropped. A waiting request can also be one that would hit.
       Once the slice's queue is full, ``host_req_ready`` falls and the
       request link stops for every slice until the request can start.
   * - One park list
     - Entries are replayed in the order they were held, requests and
       responses together. A list holds operations of one destination only.
   * - One AXI ID
     - An ID is reused only after its R or B transfer. A fetch waits for a
       free read ID and a write-back for a free write ID.
   * - One context address
     - A fetch waits for the B transfer of a write-back to the same address.
       The order of transfers to different addresses is free.
   * - Different slices
     - The order between slices on ``fab_tx_`` and ``host_cpl_`` is free.
       The order within one slice is kept on both links.
   * - CSR read and write together
     - A read returns the value before the ``s_axil_aclk`` edge of its AR
       handshake. If a write takes effect on that edge, the read returns the
       old value.

Latency and throughput
----------------------

Latency is counted in rising ``clk`` edges between handshakes, on an idle
block whose output links are ready.

============================================== =========== ===========
Path                                           Design      Limit
============================================== =========== ===========
``host_req_`` to ``fab_tx_``, cached context   9 edges     10 edges
``fab_rsp_`` to ``host_cpl_``, cached context  8 edges     10 edges
============================================== =========== ===========

The block takes one request per cycle on ``host_req_`` and one response per
cycle on ``fab_rsp_`` when the work is spread evenly over the slices. Each
slice processes one operation every other cycle. Under the workload of the
testbench (all hits, destinations in strict rotation over the slices,
responses returned in issue order after a fixed delay, ``fab_tx_`` and
``host_cpl_`` always ready) the block completes at least 2,000 handshakes on
``host_req_`` and ``fab_rsp_`` together per 1,000 cycles.

Resets
------

Both resets are asynchronous at the pin and synchronized on ``clk`` inside
the block. Each must be held low for at least 4 ``clk`` cycles. In the
description below, E1 is the first ``clk`` edge after the pin falls and R3 is
the third ``clk`` edge after it rises.

Core reset (``rst_n``) alone:

* From just after E1, ``host_req_ready``, ``fab_rsp_ready``,
  ``host_cpl_valid``, ``fab_tx_valid``, ``m_axi_arvalid``, ``m_axi_awvalid``,
  ``m_axi_wvalid``, ``m_axi_rready`` and ``m_axi_bready`` are low. A
  handshake that completes on E1 itself is lost with the rest of the state.
* The logic is cleared on E3 and stays cleared through R4. Held requests,
  slots, MSHRs, fetches, write-backs, the event counters, AXI_ERRORS and the
  age tick counter are lost or cleared.
* ``s_axil_aclk``, the AXI4-Lite slave and the configuration registers run
  on. A counter read whose AR handshake comes after E3 returns 0 until the
  counter counts again. One on E3 or earlier can return the count from
  before the reset.
* After R4 the slices clear their tag SRAMs, one set per cycle for 256
  cycles. No handshake takes place on ``host_req_`` or ``fab_rsp_`` before
  edge R3 + 258, and on an idle block both readies are high by edge
  R3 + 265. The output links and
  ``m_axi_`` stay idle until traffic arrives. Every context is uncached.
* The memory side of ``m_axi_`` must be reset by the same ``rst_n``. It must
  drop every transfer it accepted and every R or B transfer it had not
  delivered, and present nothing from before the reset after R3.

AXI4-Lite reset (``csr_rst_n``) alone:

* From just after E1, ``s_axil_awready``, ``s_axil_wready``,
  ``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` are low. A
  transfer still open is lost.
* ``s_axil_aclk`` has its last rising edge at E1 or before, and is low from
  E2 on. It stops only in its low phase, so it never has a short pulse.
* The core runs on with the configuration it had. The configuration
  registers take their reset values when the clock restarts (below), and
  the core uses them from then on.
* ``s_axil_aclk`` restarts with a rising edge at R3 + 1. Call its rising
  edges C1, C2 and so on. The configuration takes its reset values on C1 and
  C2, and the ready and valid outputs stay low through both edges. The port
  accepts a transfer from C3 on, so a master can raise valid in the cycle
  after C2. A read then returns reset values.

Both resets together behave as each alone, in either order of assertion and
release. At power-up both must be asserted, and ``csr_rst_n`` must be
released no later than ``rst_n``, so that the core never runs on
configuration registers that were never reset.

Before you release ``rst_n`` after a reset in operation, the system must
meet two conditions:

* Every context in the table that the block had in use is rewritten in
  memory by software, with credits at the destination's full allowance, the
  refused flag clear, and sequence fields agreed with the remote end. The
  stored copy can otherwise hold credits for requests whose slots were
  cleared, and the destination is then refused forever.
* No response to a request sent before the reset can still arrive on
  ``fab_rsp_``. Such a response can otherwise match a new request that has
  the same slot and seq and complete it.

The host must treat every request that had no completion at the reset as
lost.

Scan
----

In scan shift (``scan_mode`` 1, ``scan_en`` 1) ``clk`` runs at 10 ns and
clocks every chain, ``s_axil_aclk`` follows ``clk``, and the reset pins act
directly. There are 40 chains, each from a bit of ``scan_in`` to the same
bit of ``scan_out``. Chains 5s to 5s + 4 run through slice s (s = 0 to 3),
and chains 20 to 39 through the rest of the block. In functional operation
``scan_mode`` and ``scan_en`` must be held at 0.
