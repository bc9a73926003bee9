Slice mends and release 2.0
===========================

Two faults of the slice were seen at the ports, both with a stalled or busy
pipeline, and both are mended in the RTL of the slice alone. The slice is
laid out again, and the base top and the ECO revision are built again on it
by their own scripts.

* A response replay could start before the fill of its own MSHR. The top
  replays an MSHR's list once the slice's fill port has taken its fill, but
  the slice starts the fill only with an issue and a completion credit,
  while a response replay needs a completion credit alone. With
  ``fab_tx_ready`` held low and the issue FIFO full, the replay started
  first, missed in P2 because the MSHR was still fetching, marked a second
  MSHR valid without its destination and way, and fetched its destination
  again. The slice's assertions fired (``replay before fill``, ``allocation
  without a free MSHR``, ``allocation without its load``, ``replay
  misses``). The scheduler now starts no replay while a fill waits in the
  fill port.
* The free slot finder ran a cycle behind the slot flops and applied only
  the allocation of the operation in P3. A slot that the P3 operation freed
  (a retire, a TIMEOUT or a FILL_ERROR) became a candidate a cycle late, so
  the request two cycles behind took a higher slot, or RETRY with the table
  full, although it saw the credit that the same operation returned. The
  free finder now works on the state that the slot flops take on the coming
  edge. The due finder stays on the flops as they stand, and offers no due
  slot in the cycle after the P3 operation changes the one it found, so the
  two finders never offer one slot as both free and due.

The testbench cases that show each fault are in the ``miss`` and ``slots``
runs (``tb/README.rst``).

Slot finders: area
------------------

The first mend built both finders from each slot's next state. The slice's
synthesis then gave 29,183 cells against 26,947 (area 7,408.9 against
7,265.7 in synthesis's own units), and the routed slice filled 59.7% of its
core, above the target of 56% within 3 points::

    FAIL utilization: 59.7% of a 14276.7 um2 core, target 56% within 3 points

Most of the increase was the due finder, which had to decode each slot's
next timer and wait state. The free finder's next state needs only the
valid bit and the held state, which the slot's update decodes already.
With the free finder on the next state and the due finder withheld for a
cycle, synthesis gave 27,216 cells (area 7,287.2), and the routed slice
fills 58.6%::

    PASS utilization: 58.6% of a 14276.7 um2 core, target 56% within 3 points

=============================== ================ ================ ================
Figure                          Release 1.2      Both finders on  Free finder on
                                                 next state       next state
=============================== ================ ================ ================
Slice synthesis, cells          26,947           29,183           27,216
Routed utilization              58.5%            59.7%            58.6%
=============================== ================ ================ ================

Layouts on the mended slice
---------------------------

The working build of 2f3d61a at 8 threads ran the steps of ``make
signoff``'s build: the slice, its views, the base top and the ECO revision
to GDS, and the hand-off views. Each level's figures were then recorded:
a whole sign-off run of the slice with ``--record``, and for the top and the
ECO revision the checks that give the recorded figures (bench, design, size,
structure, placement, routing, slack, power, constrained and exceptions,
with frozen and goals for the ECO revision)::

    SIGNOFF PASS tcc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=27216 ... cell_area_um2=4104 ... power_mw=35.433 ... setup_slack_ns=0.1571 hold_slack_ns=0.014239
    tcc_top:     ... cell_area_um2=9222.9 ... power_mw=160.65 ... setup_slack_ns=0.13498 hold_slack_ns=0.004933
    tcc_top-eco: ... cell_area_um2=9235 ... power_mw=160.66 ... setup_slack_ns=0.1076 hold_slack_ns=0.004638 ... eco_changed_cells_pct=2.0753

================================ ================ ==================
Figure                           Release 1.2      Mended slice
================================ ================ ==================
Slice setup SS / hold FF         +0.147 / +0.016  +0.157 / +0.014 ns
Slice power at the workload      35.49 mW         35.43 mW
Top setup SS / hold FF           +0.060 / +0.0075 +0.135 / +0.0049 ns
Top cell area (sign-off)         9,074.7 um2      9,222.9 um2
ECO setup SS / hold FF           +0.033 / +0.0075 +0.108 / +0.0046 ns
ECO cells changed                1.98%            2.08%
ECO incremental route overflow   21               14
Power at the workload            160.37 mW        160.65 mW
================================ ================ ==================

The ECO stage's own final report read setup -0.107 ns at SS, on the outputs
``fab_rsp_ready`` and ``fab_tx_valid`` gated by the core reset, where its
launch clock arrived at 565.9 ps. The sign-off's slack check of the same
layout passed with +0.108 ns, and a timing session on the same database with
extracted wires read +0.296 ns on that path, with the launch clock at
352.4 ps. The stage's report was not looked into further. Its detailed
route ended with no router marker.

Metal revision
--------------

The metal-only stage of release 1.3 (``make metal-top``) was run on this ECO
revision and stopped at the patch script's first structural check::

    metal_patch: FAIL the CTX_BASE_HI enable is driven by BUFx12_ASAP7_75t_L, not AO21

The script reads the netlist of release 1.2's ECO revision, whose base
layers it keeps, and the new layout's repairs buffer that enable. Release
2.0 is made of new masks at every level, so a metal-only change on its
spares would be a new patch, and folding the revision's RTL into the base
would change the frozen design. Neither was done. The metal revision stays
release 1.3's, built and judged at commit 32dd36c, and its targets leave
``make signoff``, the views and CI.

Release run
-----------

``make signoff`` of 3aa88f6 from a clean clone (``runs/make-signoff.rst``,
release 2.0) rebuilt the three final DEFs byte for byte and gave SIGNOFF
PASS under the release bars at all three levels, with the record check
comparing each level's figures with those above. Its mutation draws left
survivor 98 of the slice's control draw (slot 253's held state after the
edge, inverted for a P3 timer write) and survivor 102 of the top's (slot 115
of slice 3 offered while its reissue holds it). Each got a case in the
``slots`` run that fails on a copy of the RTL with the mutant applied by
hand (a26f100, aaa3a09), and the sign-off's own draws then caught every
control mutant at both levels (CI on aaa3a09).

Not done: the metal revision on the new layout, and a flow change to keep the
clock inverters out of data repair, which the README lists as open.
