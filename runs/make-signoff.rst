make signoff
============

Each run is ``make signoff THREADS=8 SIGNOFF_JOBS=8`` in a fresh clone with
an empty ``build/`` and an empty home folder.

Run 1, commit ad01b49
---------------------

The build step (synthesis, equivalence, both levels to GDS and the pictures)
passed in 444 s and the whole run ended after 1,722 s with one failed step,
``check-floorplan-slice-final`` (utilization 60.3%). Both sign-off steps
printed ``Nothing to be done`` and counted as passed: make applies no
implicit rule to a phony target, so the pattern rule that held the sign-off
command never ran. The rule is now a static pattern (commit 2e12b1a).

=========================== ========
Step                        Result
=========================== ========
build                       passed, 444 s
signoff-run-tcc_slice       did not run (phony pattern)
signoff-run-tcc_top         did not run (phony pattern)
check-floorplan-slice-final FAILED (60.3%)
other own checks            passed
=========================== ========

Run 2, commit ede16de
---------------------

The first pass on the RTL of 61b9667. Synthesis gave 28,898 slice cells
against 26,634, and the floorplan, which sized the slice from its netlist at
56%, grew the slice to 101.52 x 152.28 um and the top to 498.31 x 201.42 um.
The slice's sign-off run failed its die area goal (15,459 against at most
14,810 um2), mutants (control 13 of 20) and record. The run was stopped after
the slice, and the slice's outline was fixed at its locked size (commit
635917a).

Run 3, commit 635917a
---------------------

The build step passed in 1,116 s (synthesis, equivalence, both levels and the
ECO revision to GDS, pictures and the hand-off views with their read-back
checks).

============================ ============================================
Step                         Result
============================ ============================================
build                        passed, 1,116 s
signoff-run-tcc_slice        SIGNOFF FAIL, 27 passed, failed mutants
                             (control 13 of 20) and record, 1,162 s
signoff-run-tcc_top          SIGNOFF FAIL, 28 passed, failed levels (the
                             slice's report) and record, 2,567 s
signoff-run-tcc_top_eco      SIGNOFF FAIL, 28 passed, failed electrical
                             (one clock mux pin), levels and record, 2,848 s
check-floorplan-slice-final  FAILED, utilization 61.3%
bench-latency                FAILED, 22 of 38 runs passed
every other own check        passed (floorplan of the top, scan, reset,
                             Vt, clock, flat timing, drop, self-tests,
                             equivalence of both routed tops, check-eco)
total                        11,284 s
============================ ============================================

Own checks on the base: clk through the hierarchy 449.9 to 517.7 ps (skew
67.7 ps), csr_clk 582.8 to 592.5 ps; flat timing func setup +114.5 ps SS and
hold +11.1 ps FF; drop at the top 1.622% VDD and 1.914% VSS, with the slice's
share 0.18% and 0.19%. On the ECO revision: flat func setup +92.2 ps SS,
hold +11.1 ps FF, 835 of 65,739 cells changed (1.27%), every clock figure
within 10 ps of the base, the base's five slice views read bit for bit, and
every fabric port at 650 ps.

Slice lines of its report::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    FAIL  mutants      1 of 2 items passed
            fail control: 65 % (at least 70), 13 of 20 caught
    FAIL  record       15 of 18 items passed
            fail cell_area_um2: 4493.1, recorded as 4361.1 (within 87.2)
    figures: ... setup_slack_ns=0.14372 hold_slack_ns=0.01505 ...

Top lines of its report::

    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    FAIL  levels       0 of 1 items passed
    FAIL  record       17 of 20 items passed
            fail setup_slack_ns: 0.10793, recorded as 0.14927 (within 0.025)
    figures: ... die_area_um2=98670 ... power_mw=161.96 ... setup_slack_ns=0.10793 hold_slack_ns=0.011093

Fixes that followed: the test that kills the slot-62 wake mutant (commit
1184a76, control 14 of 20 in CI), and both levels' figures recorded again
(slice ``--only size,routing,design --record`` and ``--only
placement,structure --record``, top ``--only placement,routing,slack
--record``).

Run 4, commit 5637c73
---------------------

The first pass on the RTL frozen at 7fce5de (the fixes of review rows
TCC-R23 and TCC-R25 to TCC-R29). It was stopped during synthesis, because the
recorded figures of both levels still came from the RTL of 61b9667 and no
figure of the ECO revision was recorded, so every whole run would have failed
its record check. The figures were recorded first on a layout of the same
RTL and scripts (a scratch build at 8 threads, whose stage checksums equal
those of the commit), and committed before run 5:

* slice: ``--only bench,design,size,structure,placement,routing,slack,power,constrained,exceptions --record``
  (setup +0.117 ns, hold +0.015 ns, cell area 4,499.6 um2, power 35.6 mW);
* top: the same list, with the bench and synthesis figures in one run and
  the layout figures in a second run once its final layout was written (setup
  +0.195 ns, hold +0.010 ns, cell area 9,994.4 um2). The top's power was
  not renewed. An ``--only`` run without the slice's own run under
  ``build/signoff`` counts no power for the four slices (19.8 mW against
  162.5 mW with them, which is 19.8 mW plus four times the slice's 35.6 to
  35.8 mW), so the recorded 162.5 mW stands;
* ECO revision: ``--only bench,design,size,structure,placement,routing,slack,power,constrained,exceptions,frozen,goals --record``
  (setup +0.097 ns, hold +0.010 ns, 1.16% of cells changed). Its power,
  19.8 mW, also leaves out the slices. A slice report from ``--only
  bench,power`` did not change that, and with ``levels`` added the check
  answered ``no run of its own has judged this GDS``: only a whole slice run
  gives the slices' power to the top. The ECO's power is therefore recorded
  without the slices, and its whole run in ``make signoff`` is expected to
  fail its record on that figure alone.

Run 5, commit 0436188
---------------------

The first pass with records taken on the RTL of 7fce5de. The build step
passed in 954 s. The slice and the base top gave SIGNOFF PASS. The ECO
revision's whole run failed only its record, on the power figure that run 4's
notes expected::

    SIGNOFF PASS tcc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tcc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FAIL  record       20 of 21 items passed
            fail power_mw: 162.32, recorded as 19.79 (within 0.396)
    SIGNOFF FAIL tcc_top-eco (not signed off): 30 passed; failed: record

============================ ============================================
Step                         Result
============================ ============================================
build                        passed, 954 s
signoff-run-tcc_slice        SIGNOFF PASS, 29 passed, 940 s
signoff-run-tcc_top          SIGNOFF PASS, 30 passed, 2,355 s
signoff-run-tcc_top_eco      SIGNOFF FAIL, 30 passed, failed record
                             (power), 2,689 s
check-floorplan-slice-final  FAILED, utilization 61.4%
bench-latency                passed, 38 of 38 runs
every other own check        passed (floorplan of the top, scan, reset,
                             Vt, clock, flat timing, drop, self-tests,
                             equivalence of both routed tops, check-eco
                             with the ECO's flat timing and clock)
total                        10,615 s
============================ ============================================

Figures: slice setup +0.117 ns SS, hold +0.015 ns FF, 29,145 cells in
synthesis, power 35.6 mW; top setup +0.195 ns SS, hold +0.010 ns FF, flat
through the slices +0.187 / +0.005 ns, power 162.3 mW, clk 467.1 to 537.5 ps
(skew 70.4 ps), csr_clk 656.1 to 665.0 ps, drop 1.970% worst (VSS at the
top's cells); ECO setup +0.097 ns SS, hold +0.010 ns FF, flat +0.087 /
+0.007 ns, 649 of 65,800 cells changed (0.99%), every clock figure within
2.3 ps of the base, every fabric port at 650 ps or more. Mutants: slice
90% and 75% (control), top 93.3% and 70% (control). The reports' excerpts are
in ``excerpts/*_make_signoff_run5.txt``.

The ECO's power was then recorded in the clone with ``--only
bench,levels,power --record`` (162.3 mW, commit 8486979), and the ECO's whole
sign-off run was made again on the same build (commit 8486979, ``signoff run
signoff/tcc_top_eco.toml --out ...`` in the clone)::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS tcc_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

Its excerpt is ``excerpts/tcc_top_eco_signoff_after_run5.txt``.

Release runs on the build of run 5
----------------------------------

The release bars were then run on the same build, in the clone at commit
8486979 (the design of 0436188 with the ECO's power record), one level at a
time with 6 jobs::

    signoff run signoff/tcc_slice.toml --release -j 6
    SIGNOFF PASS tcc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/tcc_top.toml --release -j 6
    SIGNOFF PASS tcc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure equals that of run 5 (slice setup +0.117 ns SS, hold +0.015 ns
FF, power 35.6 mW; top setup +0.195 ns, hold +0.010 ns, power 162.3 mW), and
the mutants are those of run 5's tests. The slice's utilization is an own
check and is not among the sign-off command's checks, so the release verdict
leaves it out. The excerpts are ``excerpts/tcc_slice_release_run.txt`` and
``excerpts/tcc_top_release_run.txt``.

The ECO revision followed on the same build, with the clone moved on to commit
0b4e4bc, whose new tests change no layout::

    signoff run signoff/tcc_top_eco.toml --release -j 6
    SIGNOFF PASS tcc_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

Setup +0.097 ns SS and hold +0.010 ns FF as before, coverage 99.8% of lines
and 97.6% of branches, mutants 100% and 90% (control). Its excerpt is
``excerpts/tcc_top_eco_release_run.txt``.

Memory latency runs on the new tests
------------------------------------

``make bench-latency`` (4 at a time) was run again once the survivor tests
had landed. On commit 79d83e4 every one of the 38 runs failed, although each
log held BENCH PASS: two new ``foreach`` loops over a queue of a fixed index
raised the simulator's warning count, and its summary of the warnings came
after BENCH PASS, where the target looks for that line. Commit a3c31be writes
them as plain loops, and all 38 runs then passed.

Acceptance run of release 1.0, commit 3db4487
---------------------------------------------

A clean checkout of 3db4487, with no locked copies beside it and an empty
home folder, ran ``make signoff THREADS=8 SIGNOFF_JOBS=8`` in 8,921 s. Every
figure equals that of run 5 and the release runs. The lock check had nothing
to compare there, which is why each level counts one check fewer::

    signoff: step build passed in 865 s
    SIGNOFF PASS tcc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tcc_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS tcc_top-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    FAIL utilization: 61.4% of a 14276.7 um2 core, target 56% within 3 points
    signoff: failed steps: check-floorplan-slice-final

Slice setup +0.117 ns SS, hold +0.015 ns FF, 35.6 mW; top +0.195 / +0.010
ns, 162.3 mW; ECO +0.097 / +0.010 ns with 1.16% of cells changed; flat top
+186.9 / +4.6 ps; clk 467.1 to 537.5 ps. Every other own check passed. This
run is the acceptance run of release 1.0.

Release 1.1, commit 4df42c2
---------------------------

A clean clone of 4df42c2 (RTL of 7fce5de), with an empty home folder and the
locked copies beside it, ran
``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``, so each
level's whole sign-off run applied the release bars. It took 10,245 s, and
every step passed::

    signoff: step build passed in 1489 s
    SIGNOFF PASS tcc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tcc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tcc_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
    bench-latency: 38 passed, 0 failed
    signoff: total 10245 s
    signoff: every level and check passed

The top's and the ECO revision's final DEF equal, byte for byte, those of the
working build of 1315d7f and the ECO trial recorded in ``area-and-hold.rst``,
and every sign-off figure equals that build's.

======================================= ===========================================
Figure                                  Release 1.1
======================================= ===========================================
Slice setup, hold                       +0.149 ns SS, +0.015 ns FF
Slice cell area, utilization routed     4,009.4 um2, 57.9%
Slice power                             35.5 mW
Top setup, hold                         +0.094 ns SS, +0.004 ns FF
Top cell area, placed cells             9,338.4 um2, 61,562 (layout count)
Top power at the workload               160.4 mW
ECO setup, hold                         +0.067 ns SS, +0.004 ns FF
ECO cells changed                       1.87% (sign-off), 951 of 61,562 (1.54%,
                                        own count)
ECO clock against the base              at most +3.1 ps (csr_clk at SS)
ECO fabric ports                        180 at 650 ps or more (own check)
Flat timing, top                        +101.9 ps setup SS, +3.7 ps hold FF
Flat timing, ECO revision               +75.2 ps setup SS, +3.7 ps hold FF
Clock, top                              clk 361.7 to 453.7 ps, skew 92.0 ps
Drop, worst                             1.614% (top), 1.615% (ECO revision)
======================================= ===========================================

The excerpts are ``excerpts/tcc_slice_release_1_1.txt``,
``excerpts/tcc_top_release_1_1.txt`` and
``excerpts/tcc_top_eco_release_1_1.txt``. This run is the acceptance run of
release 1.1.

Build step of releases 1.0 and 1.1
----------------------------------

Release 1.1's build step took 1,489 s against 865 s in release 1.0, on the
machine of those runs. Both commits were built again from clean clones on
this machine at 4 threads, with the build step's own targets and a time on
every line of the log. Both rebuilt their pictures byte for byte, and the
ECO revision of 1.1 made the same changes as in its release (57 added, 492
resized, 343 moved and 59 removed cells). The totals came out alike here,
1,490 s for 1.0 and 1,443 s for 1.1, but their parts did not:

=============================== ========= =========
Stage (seconds, 4 threads)      1.0       1.1
=============================== ========= =========
Top tree stage                  62        95
Top routing stage               529       176
ECO revision                    112       526
=============================== ========= =========

The time moved from the top's routing stage to the ECO revision. In 1.1 the
top's tree stage repairs on global routes, so its routing stage has little
left to repair, and routes in a third of the time. The ECO revision of 1.1
frees 2,360 cells for its repair before routing and routes 1,558 nets again,
where 1.0's rerouted 759; its detailed route and the mending of the router's
markers make up most of the 526 s. The stage logs of the two release runs
were not kept, so how the 624 s that 1.1 added there split over the stages on
that machine is not known.

Release 1.2, commit 7651590
------------------------------

A clean clone of commit 7651590 (RTL of 7fce5de), with an empty home folder
and the locked copies beside it, ran
``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``. It took
7,358 s::

    signoff: step build passed in 730 s
    SIGNOFF PASS tcc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tcc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tcc_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: step check-eco passed in 1059 s
    signoff: step check-spares passed in 3 s
    bench-latency: 38 passed, 0 failed
    signoff: total 7358 s
    signoff: every level and check passed

The records that the release runs compared with were written beforehand by
runs on the trial build of 50d2fa3 in a scratch checkout (commit 84a22b1),
because a release run compares with the record and cannot write it. The
release's final DEFs of the slice, the top and the ECO revision equal that
build's, byte for byte, so the trial figures in ``area-and-hold.rst`` are the
release's.

Two earlier starts did not reach the sign-off runs. The first, from commit
84a22b1, was stopped in its build step when a CI trial of the same commit
failed the floorplan check on the slice's spare flops. That check now counts
spare flops apart, and both chain traces follow the clock inverters that the
repair after the tree uses on data paths, which had read chain 21 of the top
as broken after 577 flops (commit b160797). The second, from b160797, failed
its build step in the read-back check of the slice's views, which counted
the spare flops' tied clock pins as unclocked. That check now leaves them out
(commit 7651590).

======================================= ===========================================
Figure                                  Release 1.2
======================================= ===========================================
Slice setup, hold                       +0.147 ns SS, +0.016 ns FF
Slice cell area, utilization routed     4,091.9 um2, 58.5%
Slice power                             35.5 mW, clock network 1.13 mW
Slice spare cells                       52 sets, 624 cells
Top setup, hold                         +0.060 ns SS, +0.007 ns FF
Top cell area, placed cells             9,074.7 um2, 58,359 (layout count)
Top power at the workload               160.4 mW, clock network 7.79 mW with
                                        the slices'
Top spare cells                         44 sets, 528 cells
ECO setup, hold                         +0.033 ns SS, +0.007 ns FF
ECO cells changed                       1.98% (sign-off), 966 of 58,359
                                        (1.66%, own count)
ECO clock against the base              at most +2.2 ps (csr_clk at SS)
ECO fabric ports                        all at 650 ps or more (own check)
Flat timing, top                        +59.9 ps setup SS, +7.5 ps hold FF
Flat timing, ECO revision               +30.6 ps setup SS, +7.5 ps hold FF
Clock, top                              clk 403.0 to 470.0 ps, skew 67.0 ps
Drop, worst                             1.571% (top)
======================================= ===========================================

The excerpts, with the three worst setup and hold paths of each mode and the
clock arrivals at both ends, are ``excerpts/tcc_slice_release_1_2.txt``,
``excerpts/tcc_top_release_1_2.txt`` and
``excerpts/tcc_top_eco_release_1_2.txt``. This run is the acceptance run of
release 1.2.

Release 1.3, commit 32dd36c
---------------------------

A clean clone of commit 32dd36c (metal revision RTL of d7a873c), with an
empty home folder and the locked copies beside it, ran
``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``, which now
also builds the metal revision, runs its whole sign-off and its own checks
(``equiv-top-metal``, ``check-metal``)::

    signoff: step build passed in 1093 s
    SIGNOFF PASS tcc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: step signoff-run-tcc_slice passed in 882 s
    SIGNOFF PASS tcc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: step signoff-run-tcc_top passed in 2198 s
    SIGNOFF PASS tcc_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: step signoff-run-tcc_top_eco passed in 2150 s
    SIGNOFF PASS tcc_top-metal: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: step signoff-run-tcc_top_metal passed in 2230 s

The own checks that follow all passed but one::

    signoff: step check-eco passed in 1228 s
    signoff: step equiv-top-metal FAILED in 753 s
    signoff: step check-metal passed in 458 s
    signoff: step check-spares passed in 2 s
    bench-latency: 38 passed, 0 failed
    signoff: total 12254 s
    signoff: failed steps: equiv-top-metal

The metal revision's own equivalence check ended with no answer (exit 2,
746 s of search), as listed in ``signoff/pending``
(``check_equiv_top_metal``); the release run's own ``equiv`` and ``rtl``
checks of the revision passed. ``check-metal`` read the same clock figures
as the trial build (clk 402.9 to 471.5 ps at SS). The run took 12,254 s
against 1.2's 7,358 s: the metal revision's build, sign-off (2,230 s) and own
checks add about 3,500 s, and CI trials ran beside it for part of the time.
The excerpts of the four release
runs are ``excerpts/tcc_slice_release_1_3.txt``,
``excerpts/tcc_top_release_1_3.txt``, ``excerpts/tcc_top_eco_release_1_3.txt``
and ``excerpts/tcc_top_metal_release_1_3.txt``; the metal revision's read
setup +0.032373 ns at SS, hold +0.007475 ns at FF and 160.386 mW, as the
trial build's record run did.

Its build step rebuilt the final DEFs of the slice, the base top and the ECO
revision byte for byte as the release 1.2 run's (SHA-256 compared), so the
three levels build as they did in 1.2. The metal revision's final DEF equals
that of the trial build of e17be0c, on which the sign-off runs of
``metal.rst`` were made.

Three earlier starts were stopped. The first, from 57c0cbc, because the own
clock check failed on that patch's registers; the second, from e17be0c,
because the equivalence macro ran the metal job's file instead of reading it
(fixed in 678fff0); the third, from 678fff0, because a trial showed that the
metal revision's sign-off fails ``record`` with no row in
``runs/signoff.csv`` and fails ``equiv`` and ``rtl`` on the spare flops that
copy two busy bits, which d7a873c and 32dd36c mend.

Release 2.0, commit 3aa88f6
---------------------------

A clean clone of commit 3aa88f6 (RTL of 2f3d61a, the slice mends), with an
empty home folder and the locked copies beside it, ran
``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``, which no
longer builds the metal revision::

    signoff: step build passed in 1245 s
    SIGNOFF PASS tcc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: step signoff-run-tcc_slice passed in 1085 s
    SIGNOFF PASS tcc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: step signoff-run-tcc_top passed in 2632 s
    SIGNOFF PASS tcc_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: step signoff-run-tcc_top_eco passed in 2957 s

The own checks that follow all passed::

    signoff: step check-clock passed in 231 s
    signoff: step check-flat-timing passed in 570 s
    signoff: step check-ir passed in 383 s
    signoff: step check-eco passed in 1522 s
    bench-latency: 38 passed, 0 failed
    signoff: total 11037 s
    signoff: every level and check passed

Its build step gave the final DEFs of the slice, the base top and the ECO
revision byte for byte as the working build of 2f3d61a, on which the figures
were recorded (SHA-256 compared), so the record check compared each level's
figures with those of the same layout. Two CI trials ran beside it (on
3aa88f6 and aaa3a09), and the slice's bench, coverage and mutants on a26f100
for part of the time.

Own checks of the base: clk through the hierarchy 517.0 to 562.9 ps at SS
(skew 45.9 ps), csr_clk 657.5 to 665.9 ps; flat timing func setup +129.5 ps
SS and hold +14.0 ps FF; drop 1.530% worst (VSS at slice 1), the top's share
1.523% and the slice's 0.261%; 40 scan chains shifted through. On the ECO
revision: flat timing func setup +101.5 ps SS and hold +14.0 ps FF, every
clock figure within 5.7 ps of the base, 1,106 of 60,276 cells
changed (1.83%, own count; the sign-off's figure is 2.08%), the base's five
slice views read bit for bit, the fill port's 382 pins on the west edge in
their order, and every fabric port at 650 ps.

The mutation draws of the release runs left survivor 98 of the slice's
control draw and survivor 102 of the top's. Commits a26f100 and aaa3a09 add
the cases that kill them (``mutants.rst``); the sign-off's own draws in CI on
aaa3a09 then caught every control mutant at both levels, and the slice's
survivor 30 (slot 69) stays. The excerpts of the three release runs are
``excerpts/tcc_slice_release_2_0.txt``, ``excerpts/tcc_top_release_2_0.txt``
and ``excerpts/tcc_top_eco_release_2_0.txt``.

Release 2.1, commit 4088ee7
---------------------------

A clean clone of commit 4088ee7 (RTL of b940b36, the slot mend), with an
empty home folder and the locked copies beside it, ran
``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``::

    signoff: step build passed in 862 s
    SIGNOFF PASS tcc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: step signoff-run-tcc_slice passed in 1107 s
    SIGNOFF PASS tcc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: step signoff-run-tcc_top passed in 2372 s
    SIGNOFF PASS tcc_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: step signoff-run-tcc_top_eco passed in 2364 s

The own checks that follow all passed::

    signoff: step check-clock passed in 183 s
    signoff: step check-flat-timing passed in 467 s
    signoff: step check-ir passed in 316 s
    signoff: step check-eco passed in 1495 s
    bench-latency: 38 passed, 0 failed
    signoff: total 9603 s
    signoff: every level and check passed

Its build step gave the final DEFs of the slice, the base top and the ECO
revision byte for byte as the working build of b940b36, on which the figures
were recorded (compared with ``cmp``), so the record check compared each
level's figures with those of the same layout. A CI trial of 4088ee7 ran
beside it and passed its 8 stages in 973 s.

Own checks of the base: clk through the hierarchy 415.0 to 470.9 ps at SS
(skew 55.9 ps), csr_clk 564.5 to 579.8 ps; flat timing func setup +174.1 ps
SS and hold +4.1 ps FF; drop 1.665% worst (VSS at the top's own cells),
1.459% through slice 1, the slice's share 0.213%; 40 scan chains shifted
through. On the ECO revision: flat timing func setup +156.2 ps SS and hold
+4.7 ps FF, every clock figure within 1.9 ps of the base, 1,031 of 58,836
cells changed (1.75%, own count; the sign-off's figure is 2.10%), the base's
five slice views read bit for bit, the fill port's 382 pins on the west edge
in their order, and every fabric port at 650 ps.

The mutation draws left survivor 30 of the slice's draw (slot 69) and
survivor 109 of the top's control draw (an MSHR's reset state), neither with
a test (``mutants.rst``). The excerpts of the three release runs are
``excerpts/tcc_slice_release_2_1.txt``, ``excerpts/tcc_top_release_2_1.txt``
and ``excerpts/tcc_top_eco_release_2_1.txt``.
