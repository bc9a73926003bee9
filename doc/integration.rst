Transport Context Cache Integration Notes
=========================================

The transport context cache is delivered as one hardened block, ``tcc_top``,
497.88 x 198.18 um in ASAP7. It holds four copies of the hardened slice
``tcc_slice`` (99.36 x 149.04 um each) in a row, a west column with the miss
handler, the configuration registers and two SRAM macros, and a north and a
south band with the link logic. It runs on one 800 MHz clock and provides
its own 400 MHz AXI4-Lite clock. These notes say what you must provide
around the block and which views you get. The behaviour at the ports is given
in the Transport Context Cache Interface.

The block exists in two revisions. The ECO revision moves the AXI4 fill port
to the west edge and gives the fabric links a larger outside delay.
Everything below applies to both revisions unless a table gives the two
apart.

Figures name the run that produced them. Runs are recorded with the project
(see the run records). "release 2.1 run" is the ``make signoff`` run of
release 2.1 from a clean checkout (see the run record make signoff).

Outline and pins
----------------

============================ ===========================================
Item                         Value
============================ ===========================================
Outline                      497.88 x 198.18 um, origin at the south-west
                             corner
Signal layers                M1 to M7, with the slices crossed on M7 only
Power layers                 M8 and M9, power pins on M9
Pins, north and south edges  M5
Pins, east and west edges    M4
============================ ===========================================

=========================================== ====================== ======================
Ports                                       Base revision          ECO revision
=========================================== ====================== ======================
``clk``, ``rst_n``                          North, centre          North, centre
``host_req_``, ``host_cpl_``                North                  North
``m_axi_``                                  North, west end        West, same pin order
``fab_tx_``, ``fab_rsp_``                   South                  South
``s_axil_``, ``s_axil_aclk``, ``csr_rst_n`` West, north end        West
Scan ports (``scan_``)                      East                   East
=========================================== ====================== ======================

The exact pin positions are in the LEF view of each revision (see `Hand-off
views`_). Take them from there rather than from this table, since the ECO
revision places the ``m_axi_`` pins anew on the west edge.

Clocks
------

Drive ``clk`` with a 1.25 ns clock. It enters at the north centre, where the
clock root sits. The clock must run while either reset is asserted, because
the block clears its logic with synchronous resets.

``s_axil_aclk`` is an output, the block's internal ``csr_clk`` (``clk``
divided by two) leaving the west edge. Clock your AXI4-Lite master from it,
and from nothing else, because its phase relative to ``clk`` is set inside the
block and changes with every AXI4-Lite reset. It stops low while
``csr_rst_n`` is held and for three ``clk`` edges after its release. In scan
shift it follows ``clk``.

================================= ============ =================================
Clock figure                      Limit        Measured
================================= ============ =================================
``clk`` insertion delay           595 ps       415.0 to 470.9 ps at SS, port to
                                               every register (own clock check,
                                               release 2.1 run)
``csr_clk`` insertion delay       714 ps       564.5 to 579.8 ps (same check)
Skew through the hierarchy        100 ps       ``clk`` 55.9 ps, ``csr_clk``
                                               15.3 ps (same check)
Clock-pin slew at TT              60 ps        39.5 ps (top whole sign-off
                                               run, release 2.1 run)
================================= ============ =================================

The ECO revision keeps the clock tree. Its own clock check at SS gives
``clk`` 415.1 to 471.0 ps with 55.9 ps of skew and ``csr_clk`` 566.4 to
581.6 ps with 15.1 ps of skew (release 2.1 run).

The Liberty views carry the insertion delay of each corner in their clock
arcs, so a chip-level clock tree balanced on those views sees the block as it
was closed.

Resets
------

``rst_n`` and ``csr_rst_n`` are asynchronous at the pin, active low, and
synchronized on ``clk`` inside the block.

* Hold each reset low for at least 4 ``clk`` cycles (5 ns).
* At power-up, assert both, and release ``csr_rst_n`` no later than
  ``rst_n``.
* ``rst_n`` is also the ARESETn of the AXI4 fill port. Reset the memory side
  with it, so that no transfer or response from before the reset survives.
* After ``rst_n`` is released, the slices clear their tag SRAMs, and the
  block takes no request or response for about 260 ``clk`` cycles. The edge numbers
  are given in the Transport Context Cache Interface, section Resets.

Before you release ``rst_n`` after a reset in operation, make sure that
software has rewritten every context the block had in use, with full credits
and the refused flag clear, and that no response to a request sent before the
reset can still arrive on ``fab_rsp_``. The reasons are given in the Transport
Context Cache Interface, section Resets. ``csr_rst_n`` needs no such
conditions.

Port timing
-----------

The block is closed against the outside delays below, with every input driven
by a ``BUFx2_ASAP7_75t_R`` and every output loaded with 5 fF. The delays count
from ``clk`` at its mean arrival at the block's registers, except the
``s_axil_`` delays, which count from ``s_axil_aclk`` at its pin. Your side of
each link must fit its logic and wire into the outside delay, and must keep
the minimum outside delay at 0 or more, because the block was closed for hold
with a minimum of 0.

============================ ============== =============== ===============
Interface                    Base revision  ECO revision    Time inside the
                                                            block (base)
============================ ============== =============== ===============
``host_req_``, ``host_cpl_`` 560 ps         560 ps          610 ps
``fab_tx_``, ``fab_rsp_``    500 ps         650 ps          670 ps (520 ps
                                                            in the ECO
                                                            revision)
``m_axi_``                   625 ps         625 ps          545 ps
``s_axil_`` (2.5 ns period)  1,250 ps       1,250 ps        1,170 ps
``scan_in``, ``scan_out``    500 ps         500 ps          not timed in
                                                            func
============================ ============== =============== ===============

In scan shift (10 ns) every port takes 4,000 ps outside. ``rst_n`` and
``csr_rst_n`` have no clock. Each must reach its synchronizer within one
``clk`` period (1,250 ps), and the block checks no hold or removal on them.

Every link output comes straight from a register next to its pin, and every
input goes straight into one, through a buffer. The block meets these budgets
with the margins below.

==================================== ============================ ============================
Figure                               Base revision                ECO revision
==================================== ============================ ============================
Setup WNS, func SS / TT / FF         +0.175 / +0.313 / +0.386 ns  +0.156 / +0.287 / +0.359 ns
Hold WNS, func SS / TT / FF          +0.032 / +0.018 / +0.010 ns  +0.032 / +0.018 / +0.010 ns
Shift setup SS / hold FF             +3.666 / +0.010 ns           +3.665 / +0.011 ns
Flat, setup SS / hold FF             +174.1 / +4.1 ps             +156.2 / +4.7 ps
Port skew, func / shift at SS        23.5 / 46.7 ps               24.3 / 47.9 ps
==================================== ============================ ============================

The figures are from the whole sign-off runs of the release 2.1 run, and the
flat figures from the own flat timing check in the same run, through the
slices' netlists and parasitics. The worst hold in both modes is the port
path from ``fab_rsp_data[55]`` into the response skid. The flat check times
that port against a register clock pin inside a slice and reads it at
+4.1 ps.

AXI4 fill port
--------------

The port carries single 8-byte beats only, so the burst and size signals are
not ports of the block. Tie them as follows.

============================== ======================================
Signal                         Value
============================== ======================================
``ARLEN``, ``AWLEN``           0
``ARSIZE``, ``AWSIZE``         3 (8 bytes)
``ARBURST``, ``AWBURST``       INCR (2'b01)
``WLAST``                      1
``RLAST``                      Ignored by the block
``ARLOCK``, ``AWLOCK``         0
``ARCACHE``, ``AWCACHE``,      As the system requires. The block
``ARPROT``, ``AWPROT``,        relies on no attribute beyond AXI4
``ARQOS``, ``AWQOS``           ordering by address.
============================== ======================================

The memory must accept up to 16 reads and 16 writes outstanding, one per ID,
and may return R and B transfers in any order across IDs. Data is 128 bits
wide, and each context uses the 64-bit lane that address bit 3 selects.
``m_axi_bready`` stays high out of reset, but ``m_axi_rready`` falls while
the block cannot pass a fill on to its slice, so the memory must be able to
hold an R beat.

Context table
-------------

The contexts live in one table of 2^20 entries of 8 bytes, 8 MB in all,
aligned to 8 MB. Destination D is at ``ctx_base + 8 * D``. Software writes
the base into CTX_BASE_HI and CTX_BASE_LO before traffic starts, and
initializes the entry of every destination it will use, with the context
word format of the Transport Context Cache Interface:

* next_seq and acked_seq as agreed with the remote end;
* credits at the number of requests that may be outstanding to D, at most
  255;
* flags at 0.

The block writes entries back as it evicts them, so the table is only
current for contexts that are not cached. A write-back that gets an error
response leaves its entry undefined. The block counts it in AXI_ERRORS and
does not retry. Software must then rewrite that entry and treat the
destination as after a core reset, as the Transport Context Cache
Interface, section AXI4 fill port, describes.

Power
-----

The block has one supply, VDD at 0.7 V, and ground VSS. Both come in on an M9
and M8 mesh over the whole block, which is joined through M7 straps to the
slices' M6 power pins.

============ ========== ========== =================================
Layer        Width (um) Pitch (um) Joined to
============ ========== ========== =================================
M9, upright  1.6        5.4        your bumps
M8           1.6        5.4        M9
M7, upright  0.544      10.8       M8, the slices' M6 pins
============ ========== ========== =================================

The static drop was analysed with 16 um bumps of each rail every 50 um in both
directions, VDD centred from (25, 25) um and VSS offset from it by 25 um in
both directions, each bump feeding the M9 straps under it. The limit of 3% a
rail is shared out between the levels, because their drops add.

=============================== ========== =====================================
Share                           Limit      Measured
=============================== ========== =====================================
Top, bumps to slice pins        2%         VDD 1.528%, VSS 1.665% (own drop
                                           check, release 2.1 run)
Inside each slice               1%         VDD 0.202%, VSS 0.213% (same
                                           check)
Sum through the hierarchy       3%         1.665% worst, VSS at the top's
                                           own cells, and 1.459% through a
                                           slice, VSS at slice 1 (same check)
=============================== ========== =====================================

Power at the workload run is 160.2 mW, 141.6 mW of it in the slices
(top whole sign-off run, release 2.1 run), counting 3 mW for each of the 26
SRAM macros. If your package
feeds the block more sparsely than the bump array above, the drop analysis
must be run again.

Scan
----

Set ``scan_mode`` and ``scan_en`` to 1 and shift at up to 100 MHz on
``clk``, with ``rst_n`` and ``csr_rst_n`` held high. In scan mode the reset
pins act directly and ``s_axil_aclk`` follows ``clk``. Hold ``scan_mode`` and
``scan_en`` at 0 in functional operation.

There are 40 chains. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.
Chains 5s to 5s + 4 run through slice s (s = 0 to 3), and chains 20 to 39
through the top's own logic. Each chain holds at most 1,000 flops. The
slice's chains hold 894 to 898 and the top's own chains 738 to 757 (own scan
check, release 2.1 run). Every chain shifted a pattern through in the final
netlists. The divider and the reset synchronizers are on no chain.

Spare cells
-----------

Both levels carry sets of spare cells for changes in metal alone after
tapeout. Each set holds twelve cells side by side in one row, fixed in place.

============ ======================== ====================================
Kind         Cell                     Use
============ ======================== ====================================
``nand2``    ``NAND2xp5_ASAP7_75t_R``
``nor2``     ``NOR2xp33_ASAP7_75t_R``
``inv0``,    ``INVx1_ASAP7_75t_R``    Two inverters
``inv1``
``buf``      ``BUFx2_ASAP7_75t_R``
``aoi22``    ``AOI22xp5_ASAP7_75t_R``
``oai22``    ``OAI22xp5_ASAP7_75t_R``
``ao22``     ``AO22x1_ASAP7_75t_R``   A two-input multiplexer with one
                                      inverter, since the library has none
``xor2``     ``XOR2xp5_ASAP7_75t_R``
``flop``     ``SDFHx1_ASAP7_75t_R``   Scan flop, output ``QN`` only
``tiehi``    ``TIEHIx1_ASAP7_75t_R``  Spare tie to 1, output open
``tielo``    ``TIELOx1_ASAP7_75t_R``  Ties the set's inputs
============ ======================== ====================================

The cells of set NNN are named ``spare_NNN_KIND``. Every input of the set,
the flop's ``CLK``, ``D``, ``SE`` and ``SI`` included, is on the net
``spare_NNN_lo``, which the set's ``tielo`` drives. Every output is left
open. With its clock tied low the flop never switches and lies on no timed
path. The gates and the tie nets are kept out of every repair. The flop is
not marked so, because a register kept from change stops the clock tree
builder, but nothing in the layout flow moves or resizes a fixed cell that
is on no path.

To use a gate, cut its inputs from ``spare_NNN_lo`` and wire them and its
output to the new logic. To use the flop, also move ``CLK`` from the tie net
to a leaf net of the clock tree near the set, on the branch of the registers
that the new flop works with, so that it is clocked as they are, and wire
``D`` and ``QN``. ``SE`` and ``SI`` may stay tied, which leaves the flop off
the scan chains. The own scan check then counts it as a spare flop, so a
change that uses one must either stitch it into a chain (``SE`` to the
level's scan enable tree, ``SI`` and ``QN`` into a chain) or record it as
off the chains.

The sets lie on a lattice of 12 um in the slice and 25 um at the top, with
points that fall on a macro moved just outside it and sets added where a
stretch of rows lies farther than 25 um from any set. At the top the lattice
keeps the sets 5.4 um from the core's edges and from the slices' north and
south edges, where the pins are. Legalization moved some by up to 1.5 um, and
one set added at the south mouth of the channel between slices 0 and 1 stands
2 um from them. In the slice the lattice keeps 2.16 um from the core's edges
and 5.4 um from the SRAMs' pin sides. The channels between the slices have no
rows. The tables below are written by
``scripts/report_spares.py`` from each level's final DEF (``make
spares-tables``), and ``make check-spares`` fails where a final layout no
longer matches them, where a set lacks a kind, where a tie net reaches other
logic or where part of the rows lies more than 30 um from a set. The ECO
revision keeps its base's sets unchanged. The metal revision of release 1.3
takes 71 of release 1.2's spare cells; its table, in section `Metal
revision`_, lists them and those that remain.

.. include:: spares_tcc_slice.rst

.. include:: spares_tcc_top.rst

Simulation
----------

``s_axil_aclk`` and the block's ``csr_clk`` come from a flop on ``clk``. In a
zero-delay simulation the AXI4-Lite slave's outputs therefore change in the
same time step as ``s_axil_aclk`` rises. Drive the ``s_axil_`` inputs from
your model a little after that edge, and sample the outputs before the next
one.

Drive every other input a little after the rising edge of ``clk`` as well,
never exactly on it. The block's registers on gated clocks race with inputs
that change in the same time step as the edge.

Hand-off views
--------------

``make views`` writes the views of the slice, the base top and the ECO top,
each into a folder of its own. ``make views-slice``, ``make views-top`` and
``make views-top-eco`` write one folder, and ``make views-top-metal`` the
metal revision's at commit 32dd36c. The base levels are built through
the layout flow first if their final layouts are missing. The ECO revision is
laid out apart, so ``make views-top-eco`` stops with the list of missing
files until ``build/tcc_top_eco/`` holds ``6_final.def``, ``6_final.v``,
``6_final.gds`` and its constraints ``tcc_top.sdc``.

================================ ==========================================
Folder                           Revision
================================ ==========================================
``build/views/tcc_slice/``       The slice, as used in both revisions
``build/views/tcc_top/``         The base top
``build/views/tcc_top_eco/``     The ECO top
``build/views/tcc_top_metal/``   The metal revision's top (release 1.3)
================================ ==========================================

Each folder holds these files, named after the design (``tcc_top`` in both
top folders).

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``NAME.gds``
     - The final layout. The top's holds the four slices. The SRAM macros
       are empty, because the kit has no layout for them.
   * - ``NAME.lef``
     - Abstract with the signal pins, VDD and VSS on M9 (M6 for the slice),
       and every layer that the block uses blocked over its whole area
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - Timing model of one corner (SS, TT, FF), in func mode, with extracted
       wires. The top's model counts the slices by the slice's models from
       the slice's folder.
   * - ``NAME.v``
     - Netlist without tap cells. The top's netlist instantiates
       ``tcc_slice``, whose netlist is in the slice's folder.
   * - ``NAME_slow.spef``, ``NAME_typical.spef``, ``NAME_fast.spef``
     - Parasitics of the level's own nets. The kit has one set of extraction
       rules, so the three files hold the same values.
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - Constraints of each mode, as the sign-off reads them, written back as
       plain SDC
   * - ``manifest.txt``
     - Checksums of the inputs and of every view
   * - ``check_func.log``, ``check_shift.log``
     - The read-back check of each constraints file

Every model is written in an OpenROAD session with one corner loaded, because
with several corners loaded the fast model gets the slow corner's
clock-to-output and hides hold misses. The models leave the input driver out
of their arcs. They leave ``scan_en`` free, with 40% of the ``clk`` period
outside, so that they have arcs on it for both modes.

The constraints files stand alone. They hold SDC commands with literal
values only (times in ps, loads in fF) and source no script. Each port delay
is given with ``-reference_pin`` on a register clock pin of the block near the
mean clock arrival, chosen at the slow corner, which is how the budgets above
count. Read them with the level's netlist and propagated clocks. Each file is
read back alone in a new OpenROAD session with the netlist and the slow SPEF,
and ``make views`` fails if any command is not plain SDC, an object is not
found, a port delay differs from the budgets in `Port timing`_, or
``check_setup`` reports an item that the mode does not leave untimed on
purpose. In func those items are the reset inputs (bounded by their maximum
delay), ``s_axil_aclk``, and the scan inputs of the first flop of each top chain
and of the slices.
``make views-selftest`` feeds the check four broken copies of the slice's
func constraints and fails unless each is refused.

Note that OpenSTA passes no clock edge through an ASAP7 clock gate whose test
enable is held at 1, so in shift mode it leaves the registers behind the clock
gates unclocked. The read-back check holds the gates' ``SE`` pins at 0 for
its endpoint report. Do the same, or expect those registers to show as
unconstrained in your own shift-mode timing.

Estimates and unchecked items
-----------------------------

* The SRAM macros have typical Liberty only. Timing is checked with a 10%
  derate on them at every corner, so every figure that includes an SRAM path,
  and every model corner other than typical, is an estimate for those paths.
  Their power is counted as 3 mW each.
* The block's Liberty models are not checked against its layout by the
  sign-off. Flat timing through the hierarchy is the own flat timing check,
  from the netlists and SPEF of both levels.
* The static drop is a bound from two analyses, the top fed at the bump array
  with each slice as one load and each slice fed at its own pins, added at
  each slice. No flat analysis was run.
* No shift-mode Liberty model is written. Time scan shift from the netlist,
  the SPEF and the shift constraints.
* The sign-off's antenna check had no item to judge, because the kit has no
  antenna rules (top whole sign-off run, release 2.1 run), so antenna rules
  across the block's edge are unchecked.
* The sign-off command does not hold the ECO revision's fabric budget of
  650 ps, because a locked 500 ps entry binds. An own check holds it.

ECO revision
------------

The ECO revision follows a chip floorplan change that moves the memory
interface neighbour. It raises the fabric link outside delays from 500 to
650 ps and moves the ``m_axi_`` pins to the west edge in the same order. It is
made on the routed top only. The slices and the clock tree are unchanged, at
most 8% of the top's instances are added, resized or moved, and its netlist
must be proved equivalent to the same RTL. Its views are written from
``build/tcc_top_eco/`` by the same commands as the base revision's, and the
read-back check holds its fabric ports to 650 ps. Both revisions are
delivered, and the base revision is the one to use until the package review
decides otherwise.

Metal revision
--------------

The metal revision (release 1.3) changes release 1.2's ECO revision through
the spare cells alone, on that revision's taped-out base layers. It is the
revision to integrate where those base layers are already made. It carries
release 1.2's slice, with the faults that releases 2.0 and 2.1 mend (a
replay ahead of its MSHR's held fill, and a slot freed in P3 missed by the
next operation). Releases 2.0 and 2.1 are made of new masks at every level
and have no metal revision. The revision is built and its views written at commit 32dd36c.

* **What changed.** A write of ``CTX_BASE_LO`` or ``CTX_BASE_HI`` while a miss
  uses the context table base changes nothing and returns SLVERR, whatever
  its ``wstrb``. The window opens at the edge on which the miss handler's
  record register takes a miss record and closes one cycle after the fetch's
  last R transfer and the write-back's B transfer are taken (the
  specification's section Metal revision gives both ends exactly, and the
  interface's register rules the outcome of each case). Every other register
  and every read behave as in the ECO revision. Software that wrote the base
  only while idle sees no difference.
* **Revision ID.** ``ID`` reads 0x7CC0_0101; ``ID[7:0]`` is the metal
  revision, 0x00 in the base and ECO revisions.
* **Masks.** M2, M3, M4, M5 and the vias V1 to V4 change. Every base layer,
  M1, and V5 to the pad layer are as in the ECO revision (own wiring check,
  ``make check-metal-wiring``). No cell is added, removed, moved or resized.
* **Spare cells used.** The table below lists the spare cells that the
  revision takes and, from it, those left for a later change. Four spare
  flops now clock on leaves of ``clk`` (``spare_001_flop``,
  ``spare_008_flop``, ``spare_009_flop``, ``spare_010_flop``) and are off the
  scan chains, with ``SE`` and ``SI`` tied low.
* **Ports, pins, clocks and budgets** are the ECO revision's, and so are its
  constraints (``build/tcc_top_eco/tcc_top.sdc``) and the fabric budget of
  650 ps (own check).
* **Views.** ``make views-top-metal`` writes ``build/views/tcc_top_metal/``
  with the same files as the other revisions.

Timing and clock figures of the metal revision against its start:

=================================== ======================= =======================
Figure                              ECO revision (start)    Metal revision
=================================== ======================= =======================
Setup WNS, func SS                  +0.0333 ns              +0.0324 ns
Setup WNS, func TT / FF             +0.225 / +0.330 ns      +0.225 / +0.330 ns
Hold WNS, func FF                   +7.5 ps                 +7.5 ps
New paths, worst setup SS           none                    +0.280 ns (into
                                                            ``ID[0]``)
New paths, worst hold FF            none                    +78.4 ps (into a
                                                            spare flop)
clk insertion at SS (own check)     402.9 to 471.3 ps       402.9 to 471.5 ps
csr_clk insertion at SS             593.0 to 603.1 ps       593.2 to 603.3 ps
=================================== ======================= =======================

The start's figures are from the release 1.2 run and the revision's from the
sign-off run of the trial build of e17be0c (run metal 6 in the run record of
the metal revision); the clock figures of both are from the own clock check
on that layout.
The worst setup path of both is the fill port's ``m_axi_rdata[124]`` into
``u_r_skid``; its budget is timed from the register clock pin nearest the
mean clock arrival, which the revision moves to a pin 1.2 ps later at SS.

.. include:: spares_tcc_top_metal.rst
