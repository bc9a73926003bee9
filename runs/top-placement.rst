Top placement
=============

The top was placed at 1.25 ns with the four slices from the views of the routed
slice, after floorplan, power grid and scan swap.

Run 1, on a netlist from before the park-list rework, missed by 1.171 ns with 569
overflowing global-route edges, the worst 126% in the north band above slices 1
and 2. Its worst paths ran from the miss handler's FIFOs to the park SRAM and the
park-list heads through long buffer chains.

Run 2, on commit 91171a8, missed by 1.289 ns::

    Startpoint: rst_n (input port)  ... 730 endpoints, worst -1.29 ns

One reset register drove about 13,000 flops and all four slices, and synthesis
had folded the reset synchronizer's scan bypass into the logic, so the reset
pin stayed timed in func mode. The miss handler also reached slice 3 over about
400 um in one cycle, and the placer pushed repair buffers out of the west
column's region to its corners, which drew long wires back and caused most of
the congestion.

Fixes up to commit 1df4210 (run 3): a copy of the core reset register for each
unit and slice, a slice edge unit over each slice's pins that registers the
miss, fill and replay transports at both ends, the age-tick counter split in two
halves, registered readiness in the fetch and write-back engines, regions sized
from the netlist for the west column, with inserted buffers joining the region
of their loads, and no rows beside the slices. Fixes in commit 8a1b337 (run 4):
the reset bypass built from kit cells so that case analysis on ``scan_mode``
cuts it, a two-cycle path for the AXI4-Lite handshake gate on clk (checked by
assertions in the clock and reset block), false paths on the scan ports in func
mode, and the fetch engine's write-back hold compared from a registered queue
head::

    before  -107.30  u_fetch_engine.u_queue.read_index_q[0] -> u_fetch_engine.hold_q
    after   -91.05   u_writeback_engine.accept_q -> u_park_lists.g_free[1].free_q[234]

===  =========  =========  ========  ===========================================
Run  WNS (ns)   TNS (ns)   Overflow  Cause addressed
===  =========  =========  ========  ===========================================
1    -1.171     -702       569       (first placement)
2    -1.289     -378.7     357       reset fan-out, long transports, regions
3    -0.412     -6.87      2         port paths: AXI4-Lite gate, reset bypass
4    -0.091     -1.284     4         write-back accept into the park free lists
5    +0.018     0          171       (met)
===  =========  =========  ========  ===========================================

Run 4 still missed by 7% of the period. With the replay queues of commit
d511a5c and buffers on every port, the next try failed detailed placement
(``DPL-0036 ... 1781 sites short``), because the slice edge regions were drawn
6.48 um deep for the edge registers of before. They are now 9.72 um deep. Its
worst paths then ran from the write-back engine's readiness into the fetch
engine's registered queue head, which was loaded from the queue's next head::

    -168  u_writeback_engine.ready_q -> u_fetch_engine.head_dest_q[1]

In run 5 (commit f9e9562) the fetch engine compares every queue entry with the
open write-backs from registers and selects the head's result last, so fetches
keep their one-cycle spacing and the path starts at registers. Run 5 meets the
period with 18 ps to spare. Its congestion estimate shows 171 overflowing
edges, which routing must absorb. Hold at placement is before any hold repair.
