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

Area recovery for release 1.1
=============================

Release 1.0 routed the slice at 61.4% of its locked core and placed 65,800
cells at the top, of which 7,465 were hold buffers and 6,618 design repair
buffers. These runs trace each class to its cause. The trials ran on commit
3db4487 with the named changes in scratch checkouts, at 4 threads (8 for the
top's trials after the first), and the last rows are the build of the
commit that the sign-off runs judged. Counts are the layout tool's, taps
included, fillers and decaps left out, and areas are of the cells alone.

Slice
-----

Synthesis and repair had barred every fractional-drive cell (``*xp*`` and
``*x1p*``), which was the stock flow's list and not a fault seen here. Let in,
they carried most of the slice's logic (4,243 OAI22xp33 and 4,205 INVxp33
among them) and routed with no router violation. Synthesis at high effort
gave 1,200 cells fewer again. Asking synthesis for area alone gave the
balanced netlist back, and barring only the ``xp33`` cells gave 7,419 um2
against 7,266.

================================ ========= ======== ====== ====== ====== ======== ===
Run                              Synthesis Area     Floor- Placed Routed WNS      DRC
                                 cells     (um2)    plan                 (flow)
================================ ========= ======== ====== ====== ====== ======== ===
1.0 (make signoff run 5)         29,145    7,806.1  57.9%  59.5%  61.4%  +0.037   0
Fractional-drive cells           28,149    7,313.9  54.5%  56.5%  58.4%  +0.058   0
Same, high effort                26,949    7,266.6  54.1%  56.0%  58.0%  +0.084   0
Build judged (OAI31xp67 barred)  26,947    7,265.7  54.1%  56.1%  57.9%  +0.045   0
================================ ========= ======== ====== ====== ====== ======== ===

Synthesis areas include the six SRAMs (4,213.4 um2). The sign-off's routing
check of the first full build failed on three markers of M2's end-of-line
keep-out, where a wire to the A1 pin of an OAI31xp67, on the cell's east
edge, ended 27 nm from the next flop (``u_slot_table.g_slot[63]`` at 48.71,
50.90 um). The router had reported none. OAI31xp67 is barred by name in
synthesis and layout for that reason, and the next build passed the check.
The delay cells HB1 to HB4, which the fractional-drive bar had kept out of
every repair as a side effect, are kept out again by name: setup repair had
used 1,033 of them as buffers at the top.

The slice's input hold was looked at as well. A minimum input delay above 0
would have to follow from what the top launches into the slice, and the
specification's Port budgets section shows that it does not: the top's
registers give about 30 ps from clock to output at FF, against a 100 ps skew
budget through the hierarchy. In release 1.0's routed top the worst hold
paths into the slice left 8 to 21 ps, which one layout gives and the budget
does not, so the constraint stays at 0.

Top
---

Most design repair at the top was not slew repair of nets that cross the
slices. Of the routed nets of release 1.0, 36 run over a slice's inside, and
the count of 1,663 was of nets into the slices as well. The layout tool's
timing aim cures nets that switching neighbours may disturb, and among
hardened blocks it asked every such net for edges under 71.5 ps (5,873 pins
in the repair after global routing, 5,030 buffers). No limit or sign-off check
asks for these cures, and the aim's timing still counts the delay that
neighbours add, so the top's settings turn them off.

The larger cause of the hold buffers was the repair after global routing. The
tree stage repaired on placement estimates, on which the band nets between
the west column and the slices read up to 430 ps faster than once routed.
The repair after routing then resized over 4,000 cells, on paths that met as
well, and hold was repaired a second time, 4,500 buffers on top of the tree
stage's. The tree stage now repairs on global routes, and the later repair
mends only the ends that miss hold, since at a margin of 0 or more it also
padded ends that met (2,515 buffers for two ends 0.3 ps short).

=========================================== ====== ====== ======= ======= ====== ========
Run                                         Cells  Hold   Design  Setup   Util   WNS
                                                   bufs   repair  repair  routed (flow)
=========================================== ====== ====== ======= ======= ====== ========
1.0 (make signoff run 5)                    65,800 7,465  6,618   4,634   74.2%  +0.031
Fractional-drive cells                      69,919 10,594 7,957   6,060   74.1%  +0.030
Same, no noise cures                        62,351 9,292  900     7,456   73.5%  +0.062
Same, tree skew bound 25 ps in place of 40  62,788 9,188  1,202   7,419   73.6%  +0.075
No noise cures, tree stage on global routes 60,284 6,739  1,242   7,529   73.4%  +0.098
Same, delay cells kept for hold repair      62,930 9,246  1,228   7,732   73.6%  +0.091
Same, OAI31xp67 barred (build of 7155449)   63,714 10,316 1,122   7,524   73.7%  +0.015
Same, later repair mends misses alone       62,133 8,725  1,132   7,524   73.6%  +0.001
(build of 2e07fa6)
Same, 10% of each slew limit kept in hand   61,562 8,188  1,104   7,518   73.6%  +0.003
(build of 1315d7f, judged)
=========================================== ====== ====== ======= ======= ====== ========

Setup repair after routing limited to few cells resized more cells, not
fewer (4,899), and took 2,548 hold buffers in place of 1,901, so it was not
kept. A tighter skew bound changed nothing. The first fractional-drive run of
the top had a die 5.2 um narrower, because the west column was sized from
the smaller netlist; the column is now fixed at the locked outline's width.
The two runs with the delay cells free in every repair read fewer hold
buffers, because setup repair had put 1,336 of them in as buffers, where they
also padded hold. The hold count moves by a thousand or more between runs
that differ only in the netlist's draw.

Hold buffers of the judged build by the pin they pad, traced forward through
each chain: flop D inputs 2,352, logic before a flop 2,362, scan inputs
1,148 and SRAM inputs 174, in 4,970 chains. The shift chains fell from 1,818
to 1,148. The rest pad functional paths between registers whose branches of
the tree differ by up to the top's skew, and the tree stage's repair on global
routes places most of them (6,599 of 8,188), which the later steps no longer
undo. Hold and design repair buffers together fell from 14,083 to 9,292, a
third, against the aim of half. The first whole sign-off run of the top
failed its slew check on one wire on the east edge, 338 ps against 320 ps,
which the layout tool's repair had left just under, so the repair after
global routing now keeps 10% of each limit in hand.

Sign-off of the judged build
----------------------------

The build of commit 1315d7f, at 8 threads in the working build folder and not
from a clean checkout, was judged by whole sign-off runs with ``--record``. Excerpts are in
``excerpts/*_area_build.txt``.

=============================== ================ ================
Figure                          Release 1.0      Build judged
=============================== ================ ================
Slice synthesis cells           29,145           26,947
Slice cell area (sign-off)      4,499.6 um2      4,009.4 um2
Slice utilization, routed       61.4%            57.9%
Slice setup, hold               +0.117, +0.015   +0.149, +0.015 ns
Slice power                     35.6 mW          35.5 mW
Slice verdict                   PASS (29)        PASS (28, record written)
Top synthesis cells             40,193           38,203
Top placed cells                65,800           61,562
Top cell area (sign-off)        9,994.4 um2      9,338.4 um2
Top setup, hold                 +0.195, +0.010   +0.094, +0.004 ns
Top power at the workload       162.3 mW         160.4 mW
Top verdict                     PASS (30)        PASS (29, record written)
clk through the hierarchy (SS)  467.1-537.5 ps   361.7-453.7 ps
                                (skew 70.4)      (skew 92.0)
=============================== ================ ================

The margins left are small at the top: hold +3.7 ps at FF, and a clock skew
of 92.0 ps against 100. The ECO revision's 150 ps more on the fabric budget
and the typical-only SRAM views both spend margin, and the ECO revision of
this build is not clean (next section).

ECO revision on the judged build
--------------------------------

With the fractional-drive cells and no noise cures, the base's repair had
left small cells on the fill port and reset paths. The ECO's moved pins then
left long wires behind an INVxp33 (894 ps), a miss of 770 ps that the repair
after routing does not take on, and the fabric outputs gated by the core
reset missed the 650 ps budget by 53 ps in the reset's buffers. The ECO now
repairs those paths on placement estimates before routing, with every cell on
the fabric ports' paths free. Its sign-off timing then passed (setup
+0.064 ns, hold +0.004 ns, with the electrical check), but the changes (71
added, 497 resized, 413 moved, 60 removed) left 22 spacing violations in the
ECO's detailed route, and the ECO's whole sign-off run, stopped after 684 s,
had failed two checks::

    FAIL  frozen       3 of 4 items passed
            fail clock_tree: 1 changes: clkbuf_leaf_23__16983_ (was BUFx4_ASAP7_75t_L ... at 20.682 156.6 R0, is ... at 20.088 156.87 MX)
    FAIL  lvs          6 of 7 items passed
            fail shorts: 5 shorts: net1402 to net1434, net11364 to net6642, ...

The hand-off views of the ECO revision stopped on the same shorts. A second
trial in a scratch checkout repaired only the moved nets and their drivers
before routing (956 cells free), left the fabric paths to the repair after
routing, and put back the 291 clock cells that the repair before routing had
moved although they were set dont_touch. Its detailed route started at
setup WNS -0.188 ns and the router's passes kept 10 to 11 violations, so it
was stopped and nothing of it was kept. The ECO revision on this base is
open. The likely way forward is a base that keeps more margin on the fill
and fabric port paths, so that the ECO needs few changes, as in release 1.0.

ECO revision, third trial
-------------------------

The router violations of the second trial all lay in one spot of about
3 x 3 um at the north-west corner of slice 0 (x 63.3 to 66.0 um, y 166.2
to 168.8 um), where the miss handler's FIFO and replay nets turn from the
west column into the north band. The incremental global route left an
overflow of 20 there. The moved clock buffer came from a legalization in the
repairs: ``dont_touch`` keeps a cell's size, not its place. The ECO stage now
locks every clock tree cell in place for the whole ECO and unlocks them before
the database is saved, and after its repair on routed wires it calls the
layout tool's mending of router markers (a hook in ``tools/``) and notes how
many remain.

On the base of 1315d7f (script of 90935bf, 8 threads), the legalization then
placed the repaired cells differently, and the detailed route ended with no
violation after 543 s. The mending found no marker. The repair on routed
wires undid its only round for too little gain. The ECO changed 57 added,
492 resized, 343 moved and 59 removed of 61,562 cells (own count). The
sign-off's ``eco_changed_cells_pct`` read 1.87%, against a limit of 8%.

Its whole sign-off run with ``--record``
(``runs/excerpts/tcc_top_eco_area_build.txt``) passed 28 checks, DRC, routing, equivalence, the goals and the slack check
among them, with setup +0.067 ns at SS, hold +0.004 ns at FF, 160.4 mW and a
drop of 1.48%. It failed only on the pending rows of the two checks that now
pass::

    FAIL  frozen       4 of 5 items passed, 264 s
            fail pending/*: nothing fails under the pending row tcc_top-eco:frozen: remove the row
    FAIL  lvs          7 of 8 items passed, 689 s
            fail pending/*: nothing fails under the pending row tcc_top-eco:lvs: remove the row

Those rows were removed, and the run's record of the ECO revision was
committed. The clean route does not show that the corner has room: it
depends on where the legalization puts the repaired cells, and the second
trial kept 10 to 11 violations at the same spot. If a later base leaves
violations there, the ECO's log and the sign-off's LVS will show it.

The routed top's own equivalence check failed on the same build because the
top's repair after the tree had put an inverter pair ahead of the enables of
five original clock gates, so their clones no longer read the same net. The
merge of cloned gates now follows inverter pairs as well as buffers, and a
self-test checks that a clone behind one inverter still stops it. The check
then proved the routed top of 1315d7f equal to the RTL in 13 s.


Clock balance, hold and spare cells (release 1.2)
-------------------------------------------------

Release 1.1's top read 92.0 ps of ``clk`` skew through the hierarchy, from
361.7 to 453.7 ps. The earliest sinks were the slices' registers, the latest
the top's own. The 1.1 flow was built again on this machine from commit
3264bac, whose flow is 4df42c2's (8 threads), and its tree stage read the slices' clock
pins at 156 to 180 ps and the top's registers at 396 to 449 ps, on placement
estimates at SS. Each slice adds its own 204 to 242 ps behind the pin (late
arrivals of its registers, from the slice's views stage), so the slices'
registers arrived from 360 ps, about 40 ps before the top's mean. The tree
builder balances each slice by the clock tree arcs of its Liberty view,
whose late values run from 230 to 301 ps at SS over the table's slews, above
what the slice's registers see, and the slices came out early. The four pins
also differed by 24 ps among themselves.

The flow now delays each slice's clock pin after the tree, with buffers of
the tree's own kind, until the middle of the slice's window falls on the
middle of the top's registers' window. The slice's views stage writes its
window, and the top scales it by the 5% late derate of its constraints.

The worst hold paths of release 1.1 at FF were shift paths between flops of
one clock gate that the tree builder had copied: the chain ran from a flop on
one copy to the next flop on another, 31 ps later (``g_edge[0].u_edge.beat_q[18]``
to ``beat_q[20]``, +8.2 ps). The chains were stitched before the tree by
clock gate. After the tree, each chain of the top's own flops is now stitched
again so that the flops of one leaf net follow each other, the groups in the
order of their mean place in the chain.

The top's port budgets are fixed times from the specification's Port budgets
section, not shares of the period, but the layout tool's repairs took late
port delays to grow with the period that a missed clock would need ("late
port delays counted up to 30.0 % longer" in its log). The repairs now take
them as given.

Most setup repair buffers do not come from setup repair. Of 1.1's 7,518
``rebuffer`` cells, 7,528 stood after the placement stage already, and that
stage's setup repair inserted 697 of them. The rest came from the timing-driven
global placement, which buffers and sizes twice on its own estimates while it
spreads the cells (a growth of 15% in area by its log). A global placement
that keeps the netlist as it is left 2,633 such buffers, but the later
repairs then put in 3,671 design repair and 9,000 hold buffers, so it was not
kept.

The tree stage keeps a hold margin of 10 ps, in place of 3, because the
layout tool's timing holds what switching neighbours take, which sign-off
does not count, and the later repairs mend only ends that miss.

The tree builder had also moved the ``csr_clk`` mux 37 um from the divider
that feeds it. The data wire between them took up 1.7 fF more coupling in
the ECO revision (6.3 to 8.0 fF in the own clock check's extraction), which
moved ``csr_clk`` by 10.1 ps against the ECO's limit of 10. The mux and its
select inverter are now fixed where placement put them, beside the divider,
before the tree is built.

Trials, each in a scratch checkout (the layout tool gave the same layout at
4 and 8 threads). Skew is the own clock check's through the hierarchy at SS,
flat hold the own flat timing check's worst at FF in func mode, flat setup
its worst at SS:

========================================== ====== ======= ====== ====== ====== ======
Run                                        Hold   Setup   Design Skew   Flat   Flat
                                           bufs   repair  repair (ps)   hold   setup
                                                                        (ps)   (ps)
========================================== ====== ======= ====== ====== ====== ======
1.1 (build of 1315d7f)                     8,188  7,518   1,104  92.0   +3.7   +101.9
Spares and balanced slice pins             7,010  8,287   1,132  52.1
Same, chains by leaf, tree margin 10 ps    5,168  8,310   1,078  53.0   +12.4  +129.4
Same, port delays as given, corner         6,467  7,251   1,508
reserve
Same, no corner reserve (8d9b8cf)          6,770  7,161   1,430  62.2
Same, north band 2.7 um wider              6,866  7,371   1,212
Global placement keeping the netlist       9,000  2,633   3,671
Repair price of speed 0.6                  6,931  7,505   1,182
8d9b8cf, placement seed 2                  9,463  7,875   1,018
8d9b8cf, placement seed 3                  (1)
Mux fixed, finer slice delays (50d2fa3)    4,368  7,393   1,343  67.0   +7.5   +59.9
========================================== ====== ======= ====== ====== ====== ======

The skew of 62.2 ps is the ECO check's reading of the same base. (1) The
routing stage stopped, since setup missed by 92 ps on global routes, over its
bound of 5% of the period. The last row is the layout that release 1.2
rebuilt.

Hold buffers of the final top by the pin that each chain pads, traced forward
through the chain in the final netlist (the same script on both layouts, so
its classes differ a little from the trace of 1.1 above):

=========================== ======= =======
Pin padded                  1.1     1.2
=========================== ======= =======
Flop data input             2,883   1,972
Logic before a flop         3,734   1,379
Scan input                  1,303   802
Clock gate enable           21      12
SRAM input                  6       3
Ports and the rest          241     200
Total                       8,188   4,368
=========================== ======= =======

The scan inputs fell by 40% with the chains stitched by leaf. The worst hold
path of the release is still a shift path, between two flops of
``u_completion_merge.u_skid`` on leaves 35 ps apart at FF (+7.5 ps), where
one leaf's group of a chain ends and the next begins.

The figures move with the draw more than with most settings. Seed 2 of the
same flow built a tree 70 ps later (525 to 568 ps at the top's registers at
the tree stage, against 457 to 498 ps for seed 1) and took 9,463 hold
buffers. The tree stage's hold repair pads every short path whose ends sit on
branches that differ, at the margin of 10 ps on top of 5% early and late
derates of the whole insertion, so the count follows the tree's insertion
and skew, which the tree builder draws anew with each placement. The layout
tool's timing also holds what switching neighbours take, which the sign-off
does not, so that part of the margin is paid twice (its log counted 403 ends
that met hold and missed the margin alone in 1.1). The hold figure is a
property of the tree as built, not of the design alone, and it stays open.

In the released layout the slices' registers sit inside the top's window,
and the earliest and latest sinks are both the top's own
(``u_response_dispatch.g_queue[0].u_queue.g_entry[0].entry_q[10]`` at
403.0 ps, ``g_edge[0].u_edge.done_req_q`` at 470.0 ps). The remaining
67.0 ps is the spread of the top's own tree after routing, against the tree
builder's bound of 40 ps, which it keeps on its estimates only (its log kept
50 ps back for routing).

ECO route
---------

The ECO revision's incremental global route left an overflow on every base
tried, and its detailed route ended with no violation on each, after the
layout tool's mending of markers:

=============================================== ======== ==========
Base                                            Overflow Violations
=============================================== ======== ==========
1.1 (4df42c2, rebuilt here)                     24       0
Spares, balanced pins, corner reserve           8        0
Same, capacity given back in the ECO            20       0
8d9b8cf                                         15       0
8d9b8cf, north band 2.7 um wider                21       0
50d2fa3 (the released base)                     21       0
=============================================== ======== ==========

The ECO now writes its incremental route's congestion report
(``6_final.congestion.rpt``). On the base of 8d9b8cf most of the overflow
lay in one column of gcells that straddles slice 0's west edge from y = 150
to 170 um, whose capacity is 13 tracks against 37 in the column beside it:
the nets of the miss handler that run north along the west column's east
side into the corner. A routing reserve at the corner (25% of M2 to M5 held
back in the base) moved the overflow to the edges of the reserved box, and
the layout tool keeps such a reserve in the database, so the ECO saw it too,
and giving it back there did not help. A north band 2.7 um wider, at the
south band's cost, left 21. None was kept, and the target stays open.

Power
-----

Power at the workload, from the sign-off's power check at TT, with the
clock network's share as that check gives it (the cells that drive clock
nets). The top counts each slice with the power of the slice's own run. The
1.1 totals are release 1.1's. Its clock shares come from runs of the power
check alone on the layout of 3264bac (the flow of 4df42c2) built again here,
whose pictures equal release 1.1's byte for byte; the slice's total read
35.48 mW there as well.

=============================== ================ ================
Figure                          1.1              1.2
=============================== ================ ================
Slice                           35.48 mW         35.49 mW
Slice clock network             1.12 mW (3.2%)   1.13 mW (3.2%)
Top, slices included            160.4 mW         160.4 mW
Top's own clock network         3.24 mW          3.26 mW
Clock network, slices included  7.72 mW (4.8%)   7.79 mW (4.9%)
=============================== ================ ================

The 26 SRAMs take 152.5 mW of the top's figure at the 3 mW each that the
specification's limits state, so the logic and its clock are small beside
them. The spare cells draw leakage only, since none of them switches.
