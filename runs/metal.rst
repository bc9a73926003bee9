Metal revision
==============

The metal revision (release 1.3) changes the ECO revision of release 1.2,
whose base layers are taped out, through the spare cells that 1.2 placed and
wiring on M1 to M5 alone. It refuses writes of the context table base while a
miss uses the base and reads revision ID 0x7CC0_0101 (the specification's
section Metal revision and the interface's register rules). The revision's
RTL is release 1.2's with ``eco/metal_rtl.patch`` applied by ``make
metal-rtl``; its design file is ``designs/tcc_top_metal.json`` and its
sign-off configuration ``signoff/tcc_top_metal.toml`` (``tcc_top-metal``).

The stage
---------

``make metal-top`` runs it from the ECO revision's routed top:

1. ``scripts/metal_patch.py`` reads the start's DEF and netlist, finds by
   signature simulation of the start's netlist the nets that carry each
   register the change watches, and builds the change from the spare sets
   nearest them. It writes the patch (``patch.tcl``) and its table
   (``patch.tsv``), and its log names the spare that takes each function.
   Nets with wire on V5 or above are neither tapped nor cut; a register
   whose every copy has such wire is copied by a spare flop on a leaf of its
   clock (write IDs 11 and 12 of the write-back pool); the revision's RTL
   holds these two copies as registers of its own. A copy that already
   drives more than six pins takes its first spare within 14 um of its
   driver, where a new branch is short. Each group of taps (the write-back
   pool; the record register, the fetch queue and the read pool) first takes
   its register, the free flop nearest its taps and a register of an ungated
   leaf of ``clk`` whose wires stay below V5, joins that leaf, and builds its
   OR tree towards it on its own side of x = 45 um. The base-write term is
   made from complements beside its weak CTX_BASE_HI decode. The longest
   wires of the weakest spares then take the free buffers beside them.
2. ``flow/tcc_top/metal.tcl`` wires the spares on the start's database,
   turns every other net's wire into special wire that the router keeps, and
   routes the patch's nets on M2 to M5. Nets that pass within 2 um of a taken
   spare with wire on M1 to M3 and none on V5 or above stay movable, so the
   router can make room at the spares' pins. Clock wires on M4 and M5 get a
   blockage one pitch wide on each side for the route alone, so that no new
   wire runs beside them at the least spacing.
3. ``scripts/metal_splice.py`` puts the routed nets into the start's DEF,
   and ``flow/tcc_top/metal_final.tcl`` writes the netlist, parasitics and
   reports; the GDS is merged with the slice's as the ECO revision's is.

.. image:: images/tcc_top_metal_patch.png
   :width: 480
   :alt: The west column of the top, with the patch's new nets highlighted over the cells

The picture (``make picture-metal``) shows the west column of the top, from
y = 80 um to the north edge, with the patch's new nets highlighted.

The revision's own checks are ``make check-metal`` (held layers and wiring
figures, fabric budget, clocks against the start, spare table, and their
self-tests) and ``make equiv-top-metal``.

Figures
-------

Trial build of e17be0c (run metal 6). The route at 4 and at 8 threads gave the
same DEF byte for byte (metal 4), and the release 1.3 run rebuilt this
layout's DEF byte for byte.

========================================= =========================================
Item                                      Figure
========================================= =========================================
Spare cells taken                         71 of 528, in 10 of 44 sets (457 left)
By kind                                   nand2 8, nor2 9, aoi22 8, oai22 9, ao22 8,
                                          inv0 8, inv1 8, buf 9, flop 4
By set                                    001: 9, 005: 2, 006: 6, 007: 8, 008: 9,
                                          009: 8, 010: 9, 011: 8, 012: 7, 038: 5
By function                               NAND2 19, INV 16, NOR2 14, BUF 9,
                                          AND2 5, flop 4 (two group registers,
                                          copies of write IDs 11 and 12), OR2 2,
                                          AO21 1, AND-OR of complements 1
Nets                                      71 added, 0 removed, 56 with other pins
                                          (taps, cut loads, tie nets), 384 with
                                          other wiring, of 1,499 routed and
                                          spliced (1,372 of them movable
                                          neighbours)
Wire added and removed, M2                562.8 um added, 210.3 um removed
M3                                        1,363.1 um added, 762.6 um removed
M4                                        1,757.5 um added, 1,225.0 um removed
M5                                        1,758.3 um added, 1,165.5 um removed
Vias added and removed                    V1 280 / 208, V2 1,139 / 327, V3 1,086 /
                                          603, V4 586 / 213
Masks that change                         M2, M3, M4, M5, V1, V2, V3, V4; M1 and
                                          V5 to Pad unchanged, special nets
                                          unchanged (``make check-metal-wiring``)
Incremental global route                  no congestion marker stored (overflow 0)
Router markers after detailed route       0
Route and views                           24 s and 12 s at 8 threads
Fabric ports                              every one at 650 ps or more
                                          (``make check-metal-budget``)
========================================= =========================================

The router's congestion report of this stage, ``6_final.congestion.rpt``,
carries the 266 markers of the ECO's earlier global route, which the
database keeps; the router says so in its log (GRT-1279).

Timing, from the sign-off run of this layout (run metal 6), against the
start's release 1.2 run; the clock figures are the own clock check's
(``make check-metal-clock``) on the same layout:

========================================= ================== ==================
Figure                                    Start (ECO 1.2)    Metal revision
========================================= ================== ==================
Worst setup, func SS                      +0.0333 ns         +0.0324 ns
Worst setup, func TT / FF                 +0.225 / +0.330 ns +0.225 / +0.330 ns
Worst hold, func FF                       +7.5 ps            +7.5 ps
New paths, worst setup at SS              none               +0.280 ns into
                                                             ``ID[0]``, +0.320 ns
                                                             into the
                                                             CTX_BASE_HI gate
New paths, worst hold at FF               none               +78.4 ps into a
                                                             spare flop
Slew over 0.32 ns                         0                  0
clk insertion, SS / FF (own check)        402.9-471.3 /      402.9-471.5 /
                                          235.4-283.2 ps     235.4-283.3 ps
csr_clk insertion, SS / FF                593.0-603.1 /      593.2-603.3 /
                                          331.3-337.9 ps     331.4-338.0 ps
Power at the workload (sign-off)          160.379 mW         160.386 mW
========================================= ================== ==================

The worst setup path is the start's, from ``m_axi_rdata[124]`` into
``u_r_skid.main_data_q[130]``. Its budget is timed from the register clock
pin nearest the mean clock arrival. The revision adds four sinks and couples
into some leaves, which moves that pin from ``u_miss_handler.record[18]``
(0.4336 ns at SS) to ``g_fifo[2].u_fifo.g_entry[0].entry_q[96]`` (0.4348 ns),
and the path loses 0.9 ps. It is listed in ``signoff/pending``
(``target_metal_setup``).

Sign-off
--------

The whole sign-off run of the layout of metal 6 (``signoff run
signoff/tcc_top_metal.toml`` on the trial build of e17be0c, then again with
``--record``) passed 28 checks, among them ``drc`` (3 of 3), ``lvs`` (7 of
7), ``frozen`` (17 of 17; ``clock_tree`` with the four spare flops allowed by
``frozen.except``), ``routing`` (6 of 6), ``electrical`` (13 of 13),
``slack`` (39 of 39), ``gatesim`` (24 of 24), ``mutants``, ``coverage``,
``power`` and ``ir``. It failed ``equiv`` and ``rtl`` on 18 registers, which
the RTL of d7a873c mends (see Attempts): with it, ``equiv`` and ``rtl`` pass
6 of 6 each on the same layout, and ``bench`` 15 of 15. The record run wrote
the revision's rows of ``runs/signoff.csv``.

The release 1.3 run (one ``make signoff`` of 32dd36c, ``runs/make-signoff.rst``)
rebuilt this layout's final DEF byte for byte in its build step.

Own equivalence
---------------

``make equiv-top-metal`` compares the routed netlist with the revision's RTL
in the equivalence tool (``tools/README.rst``). Compared once settled, it
found a difference from a power-up state that no reset had cleared, since the
spare flops start apart from the registers they copy. Compared after both
resets it gave no answer within 900 s, nor within 2,700 s, with the RTL
before d7a873c. With the RTL of d7a873c it gave no answer within 827 s after the resets,
nor within 684 s in mode ``replace``: the reference that the tool writes from
the RTL merges each copy register into its busy bit, so the spare flops that
copy them find no partner. The check fails and is listed in
``signoff/pending``; the sign-off's ``equiv`` and ``rtl`` checks pass.

Attempts
--------

Run names below are those of this record. Figures marked "estimate" are the
layout tool's own timing after the route; the others are the sign-off
command's.

.. list-table::
   :header-rows: 1

   * - Run
     - Patch
     - Result
   * - metal 0 (several)
     - The window from each slice's ``miss_valid``: 48 taps ORed without a
       register, and then with group registers fed from a chain along the
       slices
     - setup -5.1 to -2.3 ns (estimate); the first route moved sound wires of
       neighbouring nets on M6 and M7, which led to holding every other net as
       special wire. With registers, the chain from slice 3 arrived about
       1.6 ns after the clock over 400 um of spare buffers. The copies of the
       first and second beat in the west all have wire on M6 or M7. These led
       to the start at the record register, which the specification then
       states
   * - metal 1 (9c29fcf)
     - Record register, fetch queue and both ID pools, two group registers
     - SIGNOFF FAIL on ``electrical`` (83 pins over the slew limit at SS,
       worst 0.533 ns on the CTX_BASE_HI decode, a NOR4xp25 tapped 31 um
       away, and the write-back pool's copies with 9 loads tapped 50 to
       70 um away) and ``routing`` (3 markers at set 011); setup +0.0314 ns
       at SS, because the reference flop's clock arrived 1.9 ps later
       through a new M5 wire beside ``clknet_4_1_0`` (its wire load rose from
       5.25 to 6.65 fF); hold +7.5 ps; gatesim 24 of 24, lvs, frozen, power
       and ir passed
   * - metal 2
     - As metal 1, with spare flops copying the 9 crowded write-back
       registers
     - ``electrical`` FAIL, 31 pins, worst 0.939 ns on a copy's data input
       driven 70 um by an OAI33xp33; setup +0.0254 ns
   * - metal 3 (c766bf6 without the movable nets)
     - Crowded copies merged in set 010 beside their drivers, each group's
       tree on its own side of x = 45 um, the base-write term from
       complements beside the CTX_BASE_HI driver, clock wires shielded
     - ``electrical`` and ``slack`` passed (+0.0333 ns, +7.5 ps); 10 router
       markers at sets 010 and 011 where held wires left no pin access
   * - metal 4 (c766bf6)
     - As metal 3, with nets beside the taken spares movable
     - 0 router markers; ``electrical``, ``slack`` (+0.0332 ns, +7.5 ps),
       ``frozen``, ``grid`` and the layout checks passed; the own clock check
       failed: clk 363.8 to 476.9 ps against the start's 402.9 to 471.3 ps
       (skew 113.1 ps), because one group register joined a leaf that drives
       clock gates alone (``clknet_leaf_9_clk``, a gate's delay early) and
       the other a leaf whose registers lie 60 um away
   * - metal 5
     - Each group's register taken first, in the free flop nearest its taps'
       centre and a register of an ungated leaf with no held wire, on that
       leaf; each tree built towards its register
     - clk 402.9 to 471.4 ps, csr_clk 593.0 to 603.1 ps at SS (own check);
       ``slack`` passed; ``electrical`` failed on one pin (0.449 ns), the
       input of a spare 50 um from a NOR2xp33 spare whose set's buffer had
       gone to a crowded tap
   * - metal 6 (e17be0c)
     - As metal 5; a crowded tap takes an inverter before the buffer, and the
       longest wires of the weakest spares take the free buffers first
     - 0 router markers; the own checks passed (clocks within 0.2 ps of the
       start). The whole sign-off run passed 28 checks (drc, lvs, gatesim 24
       of 24, mutants, power, frozen, electrical, slack among them) and
       failed ``equiv`` and ``rtl`` on 18 registers: the two spare flops that
       copy write IDs 11 and 12 had no partner in the RTL, so the write-back
       group register and the CSR registers behind it had none either
   * - metal 6 with the RTL of d7a873c
     - The same layout; the revision's RTL reads IDs 11 and 12 of the
       write-back pool through copy registers that take their busy bits'
       next state, as the spare flops do
     - ``equiv`` failed on ``write_error_q`` alone: the RTL refused a base
       write also in a state, unreachable, where the register domain is in
       reset, and the spare gates do not. With the refusal gated by the
       domain reset in the RTL, ``equiv`` and ``rtl`` passed 6 of 6 each
