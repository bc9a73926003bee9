Area and hold buffering
=======================

The routed slice filled 60.3% of its core against 56% within 3 points, and
the routed top held about 10,400 hold buffers. These runs find where the cells
added after synthesis come from and take out those that have a cause in the
flow. All runs are on the RTL of commit f9e9562, in a scratch checkout, with
4 threads. Cell counts are the layout tool's, taps included and fillers left
out, and areas are over the core.

Cells added after synthesis
---------------------------

Cells were put in classes by the names that the flow gives them. Synthesized
cells grow by resizing and by the scan swap (DFF to SDFH, 407 um2 at the
slice, taken before the floorplan's 55.9%).

========== ============================ ============================
Class      Slice, base / final          Top, base / final
========== ============================ ============================
Synthesis  26,741 / 26,775 (26.3%)      40,906 / 40,676 (8.3%)
Taps       1,671 / 1,671 (0.34%)        3,412 / 3,412 (0.10%)
Ports      668 / 668 (0.34%)            895 / 895 (0.07%)
Tree       453 / 442 (0.64%)            619 / 602 (0.10%)
Setup      1,784 / 1,763 (1.11%)        5,386 / 5,282 (0.63%)
Design     40 / 255 (0.16%)             6,445 / 6,899 (0.63%)
Hold       3,478 / 1,814 (0.89%)        10,355 / 6,821 (0.48%)
Total      34,835 / 33,388              68,018 / 64,587
========== ============================ ============================

Most design repair at the top is slew repair of nets that cross the slices,
which the layout tool reports as nets over blocks that need sharper edges
(RSZ-9972, 1,663 nets).

Hold paths by class
-------------------

Each hold chain of the final top was traced to the path it pads at the fast
corner. In the base, 2,295 chains ran from a scan flop's QN straight to the
next SI.

=================== ==========
Class               Top, final
=================== ==========
Shift, top to top   1,719
Func, top to top    1,137
Func, slice to top  590
Func, port to top   595
Func, top to port   299
=================== ==========

At the slice, 1,131 chains padded shift paths. A typical one ran from
``g_slot[158]`` to ``g_slot[143]``, which sit behind two slot clock gates::

    launch clock at CLK   131.71 ps
    capture clock at CLK  158.93 ps
    uncertainty 8.00, pessimism removed -6.06, library hold 6.48
    clock to QN 35.72 ps, slack 17.61 ps after one buffer

The stitcher ordered flops by place alone, so a chain stepped from one slot's
gate to another's about 2,500 times, and each step met the skew between two
gated branches (about 27 ps). A step between flops of one gate needed a
buffer 23 times out of 1,900. At the top, flops of one skid buffer were 36 ps
apart, and the CSR registers, clocked through the divider and mux in shift,
90 ps later than the registers that feed their chains.

The remaining slice chains pad inputs: the slice's inputs are constrained
with a minimum delay of 0 from the mean clock arrival, and most of its hold
chains start at ``replay_data``, ``fill_context`` and ``rsp_data``. That
constraint stays, because the top's skew through the hierarchy spends the
margin.

Attempts
--------

1. The chains keep each clock gate's flops together, groups in the order of
   their mean place in the strip. Hold repair may use the HB1 to HB4 delay
   cells, which the rest of the flow keeps out. Shift chains at the slice fell
   from 1,131 to 254.
2. Each gated branch of the slice's tree got a BUFx4 root in place of the
   BUFx12 that the tree builder gives every branch (282 of them, 66 um2), with
   only the clock's own root sized up. The slice's tree skew rose from 23.8 to
   31.8 ps and the top's clock insertion through the hierarchy reached
   551 to 669 ps, over the 595 ps limit. Taken back.
3. Hold margin 5 ps in place of 10 in the slice, on top of 2 (the layout tool
   reports that a margin is paid twice under its sign-off aim). No change.
4. Placement kept none of its timing repairs, on top of 2, leaving them to the
   repair behind the tree. 59.1%. With attempt 1 alone it gave 59.8% and a top
   insertion of 546 to 622 ps. Taken back.

================== ====== ======== ========== ============ ===================
Run                Slice  Slice    Top cells  Top hold     Top clk through the
                   util   hold                cells        hierarchy (SS)
================== ====== ======== ========== ============ ===================
Base (80369e0)     60.3%  3,478    68,018     10,355       449.0-535.5 ps
Attempt 1          59.3%  1,814    64,587     6,821        421.3-494.8 ps
Attempt 2          59.1%  2,088    68,670     n/a          551.4-669.4 ps
Attempt 3          59.1%  n/a      n/a        n/a          not run
Attempt 4          59.1%  2,009    n/a        n/a          not run
Attempt 1 and 4    59.8%  n/a      65,079     n/a          546.0-622.2 ps
================== ====== ======== ========== ============ ===================

Attempt 1 is kept (commits af076b1 and 15882ce). With it the slice's whole
sign-off run passed every layout check (setup +0.140 ns SS, hold +0.015 ns
FF, DRC, LVS, drop, die area goal) and failed only on the testbench's new
failing-refetch test, which the RTL of f9e9562 does not meet. At the top, the
clock check gave clk 421.3 to 494.8 ps (skew 73.5 ps against 86.5) and
csr_clk 568.9 to 588.6 ps, and flat timing through the hierarchy passed with
setup +188.6 ps at SS and hold +11.5 ps at FF. Top utilization 74.1%.

The slice's utilization stays over its target at 59.3%, 0.3 points above 59%,
after the three attempts that the target allows and one more. Its cause is the
scan swap (2.9 points) and setup repair behind the tree (1.1 points), which the
flow's own timing needs: the repair behind the tree finds no spare slack to
give back (``repair_timing -recover_power`` changed no cell at 0, 20 and
60 ps margins).

Not run: the base was not traced by class, only by the cells at each chain's
ends. Attempts 3 and 4 were not taken to the top.
