First synthesis
===============

Both levels were synthesized at 1.25 ns on the slow corner, the slice with its
six SRAMs and the top with the slice as a black box. The RTL was that of commits
213aa3c (slice) and 91171a8 (top).

========  ==========  =======  ===========  ==========================
Level     Cells       Flops    Clock gates  Estimate
========  ==========  =======  ===========  ==========================
Slice     25,016      4,332    280          26,000 cells
Top       32,503      15,749   292          16,000 cells, 5,000 to 8,000 flops
========  ==========  =======  ===========  ==========================

The slice came within 4% of its estimate with 256 request slots, so ``SLOTS``
stays at 256. Its flops need five scan chains of at most 1,000, one more than the
first plan of four, so the slice has five scan ports and the top forty.

The top is about twice its estimate. Most of its flops were the next pointers,
heads, tails and free lists of the park lists (about 5,300 flops and 10,300
cells), then the per-slice issue, completion and miss FIFOs and the queues. The
park lists were rebuilt with their links in the park SRAM entries (review row
TCC-R20), which brought the top to 12,931 flops. Later builds with the transport
registers of the top's placement work stand at 35,871 cells and 14,424 flops,
inside the sign-off size bar of 1.5 times the planned 32,000 cells.

Not checked at this stage: timing after placement, and the SLVT share, which is
0% because synthesis maps to LVT and RVT only.
