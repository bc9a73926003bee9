Slice sign-off
==============

The first whole sign-off run of the slice (run 1, on the files of commit ce4851a
with the top's RTL under rework) gave SIGNOFF FAIL. Its layout faults::

    ERROR structure   final.v:138996: Cannot add cell `\scan_enable_0_0' because a signal
                      with the same name was already created
    FAIL  electrical  port_buffers: 199 ports meet logic with no buffer or pad between
    FAIL  parasitics  271 of 33316 loaded nets have no or partial parasitics: scan_enable_0_0 ...
    FAIL  clocks      slew/func/TT: 60.841 ps (at most 60), u_pipeline.p2_contexts[70]$_DFF_P_/CLK

The scan-enable tree named its buffers and nets alike, so the final netlist could
not be read, which also stopped the structure, crossings, equivalence, power, IR
and gate-level checks. The flow now names the buffers apart, buffers every port,
and drives the six SRAM clock leaves with a stronger buffer, since each SRAM
clock pin loads as much as dozens of flops. Run 2 (commit 540e0e1) of the timing,
layout, logic and deck groups passed every check (SIGNOFF PARTIAL).

======================================  =======================  =======================
Figure                                  Run 1                    Run 2
======================================  =======================  =======================
Setup WNS, SS / TT / FF (ns)            0.167 / 0.326 / 0.404    0.118 / 0.299 / 0.399
Hold WNS, SS / TT / FF (ns)             0.040 / 0.026 / 0.014    0.043 / 0.025 / 0.012
Clock-pin slew at TT (ps)               60.841                   42.384
Clock skew / port skew (ps)             32.1 / 19.8              29.4 / 15.0
Ports without a buffer                  199                      0
Nets with partial parasitics            271                      0
Router violations, DRC                  0, 0                     0, 0
Utilization                             60.13%                   60.40%
======================================  =======================  =======================

The function group (testbench, coverage, mutants and gate-level simulation) was
not part of run 2. In run 1 it failed on faults of the top's RTL: the miss run's
stream check, assertions that fire before the reset has acted in runs that start
from a random state, and the reissue run on the RTL of that moment.
