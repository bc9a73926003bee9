Top routing
===========

The top was taken through clock tree and routing from the placement of commit
8a1b337 (top placement run 4) with the clock tree and routing scripts of commit
38a94cc, and then through the timing and layout groups of the sign-off.

The first tree had 500 ps of skew and missed setup by 0.627 ns. The placement
regions kept every clock buffer out of the west column, up to 80 um from its
registers, and 12,680 of the 14,446 flops sit behind 310 clock gates, some of
which span 125 um. The clock stage now drops the regions, which only guide
placement, and lets the tree builder clone and size the clock gates (583
copies). The top's own registers then land within about 20 ps of each other.

=============  =====================  =======================  ===========
Stage          Setup WNS / TNS (ns)   Hold WNS (ns)            Utilization
=============  =====================  =======================  ===========
Placement      -0.091 / -1.284        -1.160                   75.8%
Clock tree     +0.008 / 0             -0.678                   77.0%
Global route   -0.012                 -0.692                   not judged
Routed         +0.013 / 0             -0.668                   77.9%
=============  =====================  =======================  ===========

The flow's figures are the worst over SS and FF loaded together. Sign-off, one
corner at a time, gave SIGNOFF FAIL on slack, electrical and ir::

    func  SS  setup +0.088  hold +0.031
    func  FF  setup +0.342  hold -0.554   s_axil_arready and four more outputs
    shift SS  setup -5.020                csr_rst_n -> s_axil_rvalid
    electrical  190 ports meet logic with no buffer
    ir  VDD 5.46%, VSS 7.84% (limit 2%), worst inside u_slice3 at (440, 92)

The multicycle path of the AXI4-Lite handshake gate counted its two cycles at
the capturing clock (``s_axil_aclk``, 2.5 ns), which left a hold requirement of
a whole ``clk`` period, and the router padded those outputs with long hold
chains, which then broke the reset bound in shift mode. The constraint now
counts at the launching clock (``-start``), and the top's ports get buffers
(commit f9e9562); neither fix has been routed yet. The static drop has not
been diagnosed. Router violations were 0 and the clock check passed (skew
76 ps, port skew 35 ps, clock-pin slew 37.6 ps). ``csr_clk`` arrives at 744 ps
against 714 ps, because the divider and mux stayed in the west column beside
the register file. The global route after repair reported 2,731 overflowing
tracks, which the detailed router still closed, and the routing stage checks
overflow only on the first global route.

Second routing run
------------------

The top was routed again from top placement run 5 (commit f9e9562 with the
constraints of c634024). Its clock tree met setup with 2 ps to spare and hold
with 10 ps. Detailed routing then ended with violations, and the timing repair
on extracted wires took its last round back and stopped::

    [INFO DRT-0199]   Number of violations = 128.
    [INFO RCX-0912] Round 7 undone: it brought violations, or lost a check that was met:
                    setup slack -27.597, total -77.506, hold slack 7.689 ...
    [ERROR RCX-0577] 113 faults of the layout; no parasitics are kept.

The cause has not been diagnosed: the congestion and violation maps of this run
were not read. This run added buffers on every top port and the replay queues
at the slice edges over the first routing run. No routed top exists on the
current RTL.
