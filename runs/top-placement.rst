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
===  =========  =========  ========  ===========================================

Open: the placed WNS is 7% of the period, against the aim of 5%. The worst
remaining path starts at the write-back engine's accept register, whose output
drives the miss record's advance into the park lists' free bitmaps. Hold at
placement (-1.160 ns) is before any hold repair; it is repaired after the clock
tree. The top has not yet been taken through clock tree or routing.
