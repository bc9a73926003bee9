Runs
====

Each run that decided something has a record here. The table gives the stage
that each run reached and its main figures at the slow corner (SS), with the
commit whose files it ran on. Setup and hold figures of a placement run come
from the layout tool's own timing with ideal clocks, and those of a sign-off
run from the sign-off command. Figures that rest on the SRAM macros are
estimates, because their timing views are typical only.

The pictures in ``images/`` are made by ``make picture-slice-final`` and
``make picture-top-final``. The
mutation runs are recorded in `mutants <mutants.rst>`_.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow (edges)
     - DRC
     - Area
   * - `first-synthesis <first-synthesis.rst>`_
     - both
     - 213aa3c, 91171a8
     - synthesis
     - met on estimate
     - 0
     - not judged
     - not judged
     - not judged
     - slice 25,016 cells, top 32,503 cells
   * - `top-placement <top-placement.rst>`_ 1
     - top
     - before 91171a8
     - placement
     - -1.171
     - -702
     - not judged
     - 569
     - not judged
     - die 488.2 x 186.3 um
   * - `top-placement <top-placement.rst>`_ 2
     - top
     - 91171a8
     - placement
     - -1.289
     - -378.7
     - not judged
     - 357
     - not judged
     - 51,263 cells, die 478.9 x 187.9 um
   * - `top-placement <top-placement.rst>`_ 3
     - top
     - 1df4210
     - placement
     - -0.412
     - -6.87
     - -0.005
     - 2
     - not judged
     - 46,315 cells, die 496.2 x 189.5 um
   * - `top-placement <top-placement.rst>`_ 4
     - top
     - 8a1b337
     - placement
     - -0.091
     - -1.284
     - -1.160 (before repair)
     - 4
     - not judged
     - 46,368 cells, die 496.2 x 189.5 um, 75.8%
   * - `top-placement <top-placement.rst>`_ 5
     - top
     - f9e9562
     - placement
     - +0.018
     - 0
     - +0.013
     - 171 (estimate)
     - not judged
     - 51,575 cells, die 497.9 x 189.5 um, 76.3%
   * - `top-route <top-route.rst>`_
     - top
     - 8a1b337 placed, 38a94cc scripts
     - routing, sign-off (timing, layout)
     - +0.088 (func SS)
     - 0 (func)
     - -0.554 (func FF)
     - 0 first route, 2,731 after repair
     - 0
     - 67,108 cells, die 496.2 x 189.5 um, 77.9%
   * - `top-route <top-route.rst>`_ 2
     - top
     - f9e9562 placed, c634024 constraints
     - detailed routing (failed)
     - -0.028 in the undone repair round
     - -0.078
     - +0.008
     - not read
     - 128
     - not judged
   * - `slice-route <slice-route.rst>`_
     - slice
     - 1b5ab05
     - routing
     - +0.046
     - 0
     - +0.010
     - 0
     - 0
     - die 99.36 x 149.04 um, 60.1%
   * - `slice-signoff <slice-signoff.rst>`_ 1
     - slice
     - ce4851a
     - sign-off
     - +0.167
     - 0
     - +0.014 (FF)
     - 0
     - 0
     - 60.13%, 4,323 um2 of cells
   * - `slice-signoff <slice-signoff.rst>`_ 2
     - slice
     - 540e0e1
     - sign-off (timing, layout, logic, decks)
     - +0.118
     - 0
     - +0.012 (FF)
     - 0
     - 0
     - 60.40%, 4,361 um2 of cells
   * - `top-route <top-route.rst>`_ 3
     - top
     - c7b456e without the grid change
     - routing
     - +0.106 (flow)
     - 0
     - +0.005 (flow)
     - 822 after repair
     - 0
     - 70,439 cells, die 497.9 x 198.2 um, 74.7%
   * - `top-route <top-route.rst>`_ 4
     - top
     - c7b456e
     - routing, sign-off (timing, layout)
     - +0.160 (func SS)
     - 0 (func)
     - +0.009 (func FF)
     - 596 after repair
     - 0
     - 68,705 cells, 74.6%, drop 1.50%
   * - `top-route <top-route.rst>`_ 5
     - top
     - c7b456e, port buffers kept
     - routing, sign-off (timing, layout, logic)
     - +0.164 (func SS)
     - 0 (func)
     - -0.005 (shift FF)
     - not read
     - 0
     - 68,053 placed cells, 74.8%, drop 1.50%
   * - `top-route <top-route.rst>`_ 6
     - top
     - 80369e0
     - routing, sign-off (timing, layout, logic)
     - +0.149 (func SS)
     - 0
     - +0.007 (shift FF)
     - not read
     - 0
     - 64,606 placed cells, 74.5%, drop 1.50%
   * - `slice-signoff <slice-signoff.rst>`_ 3
     - slice
     - d81ac5e
     - whole sign-off (FAIL, gate-level simulation)
     - +0.118
     - 0
     - +0.012 (FF)
     - 0
     - 0
     - 60.40%
   * - `slice-signoff <slice-signoff.rst>`_ 5
     - slice
     - after 80369e0
     - whole sign-off (PASS)
     - +0.147
     - 0
     - +0.015 (FF)
     - 0
     - 0
     - 60.34%, 33,164 placed cells
   * - `top-signoff <top-signoff.rst>`_ 1
     - top
     - 80369e0 layout
     - whole sign-off (FAIL, stale slice in the GDS)
     - +0.149
     - 0
     - +0.008 (func FF)
     - 0
     - 0 judged
     - 64,606 placed cells, 74.47%, drop 1.50%
   * - `top-signoff <top-signoff.rst>`_ 2
     - top
     - 80369e0 layout, GDS merged again
     - whole sign-off (PASS)
     - +0.149
     - 0
     - +0.008 (func FF)
     - 0
     - 0
     - 64,606 placed cells, 74.47%, drop 1.50%
   * - `area-and-hold <area-and-hold.rst>`_, attempt 1
     - slice
     - 0bf67d1 flow, f9e9562 RTL
     - whole sign-off (layout checks PASS, bench FAIL on the new test)
     - +0.140
     - 0
     - +0.015 (FF)
     - 0
     - 0
     - 59.3%, 33,388 cells in the layout tool's count
   * - `area-and-hold <area-and-hold.rst>`_, attempt 1
     - top
     - 0bf67d1 flow, f9e9562 RTL
     - route, own clock and flat timing checks
     - +0.189 (flat)
     - 0
     - +0.012 (flat, FF)
     - 0
     - not judged
     - 74.1%, 64,587 cells in the layout tool's count
   * - `make-signoff <make-signoff.rst>`_ 3
     - both and ECO
     - 635917a
     - whole sign-off (slice FAIL: mutants, record; top FAIL: levels, record)
     - slice +0.144, top +0.108
     - 0
     - slice +0.015, top +0.011 (FF)
     - 0
     - 0
     - slice 61.3% routed, top 74.2%, die 98,670 um2
   * - `make-signoff <make-signoff.rst>`_ 5
     - both and ECO
     - 0436188
     - whole sign-off (slice PASS, top PASS, ECO FAIL: record of power; ECO PASS on the same build after its power was recorded)
     - slice +0.117, top +0.195, ECO +0.097
     - 0
     - slice +0.015, top +0.010, ECO +0.010 (FF)
     - 0
     - 0
     - slice 61.4% routed, top 74.2%, die 98,670 um2
   * - `make-signoff <make-signoff.rst>`_ 5, release runs
     - both and ECO
     - 8486979 (design of 0436188); ECO with the tests of 0b4e4bc
     - whole sign-off with ``--release`` (slice PASS, top PASS, ECO PASS)
     - slice +0.117, top +0.195, ECO +0.097
     - 0
     - slice +0.015, top +0.010, ECO +0.010 (FF)
     - 0
     - 0
     - as run 5
   * - `area-and-hold <area-and-hold.rst>`_, area recovery
     - slice
     - 1315d7f, in the working build folder
     - whole sign-off (PASS, record written)
     - +0.149
     - 0
     - +0.015 (FF)
     - 0
     - 0
     - 57.9% routed, cell area 4,009.4 um2
   * - `area-and-hold <area-and-hold.rst>`_, area recovery
     - top
     - 1315d7f, in the working build folder
     - whole sign-off (PASS, record written)
     - +0.094
     - 0
     - +0.004 (FF)
     - 0
     - 0
     - 73.6%, 61,562 placed cells, cell area 9,338.4 um2
   * - `area-and-hold <area-and-hold.rst>`_, area recovery
     - ECO
     - 1315d7f, in the working build folder
     - whole sign-off stopped after 684 s (FAIL: frozen, lvs)
     - +0.064 (on 0f34c29's base, slack check alone)
     - 0
     - +0.004 (FF)
     - 0
     - 22 router violations, 5 shorts
     - 73.6%
   * - `area-and-hold <area-and-hold.rst>`_, ECO third trial
     - ECO
     - 90935bf on the base of 1315d7f, in the working build folder
     - whole sign-off with ``--record`` (FAIL only on the stale pending rows
       of frozen and LVS, which were then taken out)
     - +0.067
     - 0
     - +0.004 (FF)
     - 0
     - 0
     - 73.6%, 1.87% of cells changed, cell area 9,342.2 um2
   * - `make-signoff <make-signoff.rst>`_, release 1.1
     - both and ECO
     - 4df42c2 (RTL of 7fce5de), clean clone
     - ``make signoff`` with ``--release`` at every level (slice PASS, top
       PASS, ECO PASS; every own check passed)
     - slice +0.149, top +0.094, ECO +0.067
     - 0
     - slice +0.015, top +0.004, ECO +0.004 (FF)
     - 0
     - 0
     - slice 57.9% routed, top 73.6%, ECO 1.87% of cells changed
   * - `area-and-hold <area-and-hold.rst>`_, trial build of 50d2fa3
     - both and ECO
     - 50d2fa3 (flow), scratch checkout
     - whole sign-off of the slice (PASS, 28, ``--record``) and the top
       (``--record``, levels failed on a slice GDS written again), the top's
       power and the ECO's layout and timing checks with ``--record``
     - slice +0.147, top +0.060, ECO +0.033
     - 0
     - slice +0.016, top +0.007, ECO +0.007 (FF)
     - ECO incremental 21
     - 0
     - slice 58.5% routed, top 73.3%, ECO 1.98% of cells changed
   * - `make-signoff <make-signoff.rst>`_, release 1.2
     - both and ECO
     - 7651590 (RTL of 7fce5de), clean clone
     - ``make signoff`` with ``--release`` at every level (slice PASS, top
       PASS, ECO PASS; every own check passed) in 7,358 s
     - slice +0.147, top +0.060, ECO +0.033
     - 0
     - slice +0.016, top +0.007, ECO +0.007 (FF)
     - ECO incremental 21
     - 0
     - slice 58.5% routed, top 73.3%, ECO 1.98% of cells changed
   * - `metal <metal.rst>`_ 1
     - metal revision
     - 9c29fcf
     - whole sign-off, stopped after the layout and logic checks (FAIL:
       electrical, routing)
     - +0.031 (func SS)
     - 0
     - +0.007 (FF)
     - not read
     - 3 router markers
     - 67 spare cells in 11 sets
   * - `metal <metal.rst>`_ 4
     - metal revision
     - c766bf6, scratch folder
     - sign-off of the layout and timing checks; own clock check FAIL
     - +0.033 (func SS)
     - 0
     - +0.007 (FF)
     - 0 (incremental)
     - 0
     - 66 spare cells in 9 sets
   * - `metal <metal.rst>`_ 6
     - metal revision
     - e17be0c, scratch folder
     - sign-off of electrical, slack, frozen and routing (passed), own
       wiring, budget and clock checks
     - +0.032 (func SS)
     - 0
     - +0.007 (FF)
     - 0 (incremental)
     - 0
     - 71 spare cells in 10 sets
   * - `make-signoff <make-signoff.rst>`_, release 1.3
     - both, ECO and metal revision
     - 32dd36c (metal revision RTL of d7a873c), clean clone
     - ``make signoff`` with ``--release`` at every level (slice PASS, top
       PASS, ECO PASS, metal revision PASS; own checks passed but the metal
       revision's own equivalence, no answer) in 12,254 s
     - slice +0.147, top +0.060, ECO +0.033, metal +0.032
     - 0
     - slice +0.016, top +0.007, ECO +0.007, metal +0.007 (FF)
     - ECO incremental 21, metal 0
     - 0
     - metal: 71 spare cells in 10 sets, M2 to M5 and V1 to V4 changed
   * - `slice-mend <slice-mend.rst>`_, both finders on next state
     - slice
     - uncommitted RTL on 55b1728, working build folder
     - final layout; own floorplan check FAIL (utilization 59.7%)
     - +0.034 (layout tool)
     - 0
     - +0.010 (layout tool)
     - not read
     - not judged
     - 29,183 synthesized cells, 59.7% routed
   * - `slice-mend <slice-mend.rst>`_, mended slice
     - both and ECO
     - 2f3d61a, working build folder
     - slice: whole sign-off with ``--record`` (PASS, 28); top and ECO: the
       checks that give the recorded figures, with ``--record`` (all
       passed); metal-only stage FAIL at its patch script
     - slice +0.157, top +0.135, ECO +0.108
     - 0
     - slice +0.014, top +0.005, ECO +0.005 (FF)
     - ECO incremental 14
     - 0
     - slice 58.6% routed, 27,216 synthesized cells; ECO 2.08% of cells
       changed
   * - `make-signoff <make-signoff.rst>`_, release 2.0
     - both and ECO
     - 3aa88f6 (RTL of 2f3d61a), clean clone
     - ``make signoff`` with ``--release`` at every level (slice PASS, top
       PASS, ECO PASS; every own check passed) in 11,037 s
     - slice +0.157, top +0.135, ECO +0.108
     - 0
     - slice +0.014, top +0.005, ECO +0.005 (FF, shift mode)
     - ECO incremental 14
     - 0
     - slice 58.6% routed, top 73.4%, ECO 2.08% of cells changed
   * - `slot-mend <slot-mend.rst>`_, due slot freed in P3
     - both and ECO
     - b940b36, working build folder
     - slice: whole sign-off with ``--record`` (PASS, 28); top and ECO: the
       checks that give the recorded figures, with ``--record`` (all
       passed)
     - slice +0.135, top +0.175, ECO +0.156
     - 0
     - slice +0.016, top +0.010, ECO +0.010 (FF)
     - ECO incremental 19
     - 0
     - slice 58.4% routed, 26,994 synthesized cells; ECO 2.10% of cells
       changed
   * - `make-signoff <make-signoff.rst>`_, release 2.1
     - both and ECO
     - 4088ee7 (RTL of b940b36), clean clone
     - ``make signoff`` with ``--release`` at every level (slice PASS, top
       PASS, ECO PASS; every own check passed) in 9,603 s
     - slice +0.135, top +0.175, ECO +0.156
     - 0
     - slice +0.016, top +0.010, ECO +0.010 (FF)
     - ECO incremental 19
     - 0
     - slice 58.4% routed, top 73.4%, ECO 2.10% of cells changed
