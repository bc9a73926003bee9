Slice routing
=============

The slice was taken from synthesis through routing on commit 1b5ab05, with five
scan chains of 882 flops and the SRAM clock pins on the register tree.

=============  ===============  ============  ==========  ===========  =========
Stage          WNS/TNS (ns)     Hold (ns)     Util.       Cells        Time
=============  ===============  ============  ==========  ===========  =========
Synthesis      -0.103 / -1.1    not judged    not judged  26,634       10 s
Floorplan      -0.039 / -0.16   +0.009        55.9%       28,305       7 s
Placement      -0.072 / -0.31   -0.004        57.1%       30,138       (above)
Clock tree     +0.012 / 0       +0.010        59.6%       33,529       14 s
Routing        +0.046 / 0       +0.010        60.1%       34,246       24 s
=============  ===============  ============  ==========  ===========  =========

The die is 99.36 x 149.04 um, a 3:2 upright outline, with 56% utilization at the
floorplan. Global routing had no overflow (tightest gcell 95%), and detailed
routing ended with no violations. Clock insertion was 224 to 260 ps with 35.9 ps
of skew.

A first route left four M4 spacing violations where two stacked SRAMs touch:
the first read-data pin of one SRAM was too close to the edge supply bar of the
one below it. The stacks now leave 0.48 um between SRAMs, and the next route was
clean.
