ECO revision
============

The ECO stage (``make eco-top``, ``flow/tcc_top/eco.tcl``) starts from the
base's routed top and its slice views and GDS, raises the fabric links'
outside delay to 650 ps through ``eco/constraints.patch`` on a copy of the
constraints, and moves the 382 ``m_axi_`` pins to the west edge on M6, above
the park SRAMs, keeping their order along the outline. Port buffers move to
the row beside their pins. Only cells on the moved nets and on the fabric port
paths may be repaired, every other cell is held, and only the touched nets are
routed again.

Development run
---------------

On a copy of the base of commit 80369e0 (RTL f9e9562):

========================================= =====================================
Item                                      Figure
========================================= =====================================
Run time                                  110 s, with the GDS merge after it
Cells changed                             179 added, 90 resized, 425 moved, 0
                                          removed: 694 of 68,024 (1.02%)
Setup at SS after detailed route          -260 ps on ``m_axi`` outputs, before
                                          repair
Layout tool's timing after repair         setup +34 ps, hold +2 ps
Fabric port paths at 650 ps               +49 ps and +52 ps
Router violations                         0
Clock against the base                    csr_clk +1.4 ps, clk +0.1 ps at SS
========================================= =====================================

The base's own checks on that ECO revision passed: floorplan with the fill
port on the west edge, scan flush of 40 chains, reset from unknown state, Vt
(SLVT 0%), clock (clk 449.0 to 535.6 ps, skew 86.6 ps), flat timing (func
setup +81.5 ps SS, hold +8.6 ps FF) and drop (VDD 1.521%, VSS 1.824% at the
top). The equivalence tool proved both routed top netlists once each cloned
clock gate was tied back to its original (a structural step checked by
script, not by the tool).

Fabric budget
-------------

The ECO's configuration was run with the base's 500 ps constraints to see the
650 ps budget fail:

    signoff run signoff/tcc_top_eco.toml --only timing ... -D sdc=constraints/tcc_top.sdc
    PASS  sdc          20 of 20 items passed, 979 s

It passed, with ``input_ns`` and with ``input_pct`` given in the ECO's
configuration, because the locked ``fab_*`` entry of 500 ps binds and a later
entry cannot tighten it. ``make check-eco-budget`` holds the 650 ps instead
and fails on the base's constraints (``FAIL 180 ports under 650 ps``). The
item is listed in ``signoff/pending``.

The trial was made again with sign-off 1.6d, on the ECO of commit f7e60ca,
with a ``fab_*`` entry of 0.65 ns for inputs and outputs added to a copy of
the configuration and the base's constraints given::

    signoff run signoff/tcc_top_eco_try.toml --only sdc -D sdc=constraints/tcc_top.sdc
    PASS  sdc          20 of 20 items passed, 843 s

The 650 ps budget is still not enforced, so the row stays.

It was tried once more with the same version on the ECO of ``make signoff``
run 5 (commit 8486979), in two copies of the configuration run side by side.
One adds the ``fab_*`` entry as above, the other an entry of 0.65 ns for each
of the six fabric ports by name. Both passed on the base's constraints, and
the check's ``unmatched`` item counted no entry that binds nothing::

    signoff run signoff/tcc_top_eco_trya.toml --only sdc -D sdc=constraints/tcc_top.sdc
    PASS  sdc          20 of 20 items passed, 760 s
    signoff run signoff/tcc_top_eco_tryb.toml --only sdc -D sdc=constraints/tcc_top.sdc
    PASS  sdc          20 of 20 items passed, 758 s

A sixth trial, still with version 1.6d, ran on the ECO revision of the base
of 1315d7f, with the ``fab_*`` entry of 0.65 ns in a copy of the
configuration and the base's constraints given. The ``input_delay`` items of
both modes passed again::

    signoff run eco_try.toml --only sdc -j 4 -D sdc=constraints/tcc_top.sdc
    PASS  sdc          20 of 20 items passed, 777 s

A seventh trial, with version 1.6d, ran on the ECO revision of the trial
build of 50d2fa3 (the layout of release 1.2), with the same ``fab_*`` entry
of 0.65 ns in a copy of the configuration and the base's constraints given.
The ``input_delay`` items passed again, so the row stays::

    signoff run eco_try.toml --only sdc -j 2 -D sdc=constraints/tcc_top.sdc
    PASS  sdc          20 of 20 items passed, 1227 s

An eighth trial, with version 1.6d, ran on the ECO revision of release 1.2,
which the release 1.3 build rebuilt byte for byte, with the same ``fab_*``
entry of 0.65 ns in a copy of the configuration and the base's constraints
given. The ``input_delay`` items passed again, so the row stays::

    signoff run eco_try.toml --only sdc -j 3 -D sdc=constraints/tcc_top.sdc
    PASS  sdc          20 of 20 items passed, 1155 s

A ninth trial, with version 1.6d, ran on the ECO revision built on the mended
slice of release 2.0 (the working build of 2f3d61a), with the same ``fab_*``
entry, given as ``[0.0, 0.65]`` ns for the func mode, in a copy of the
configuration and the base's constraints given. The ``input_delay`` items
passed again, so the row stays::

    signoff run eco_try.toml --only sdc -j 3 -D sdc=constraints/tcc_top.sdc
    PASS  sdc          20 of 20 items passed, 1515 s

A tenth trial, with version 1.6d, ran on the ECO revision of the working
build of b940b36 (release 2.1's layout), with the same entry and the base's
constraints given. The ``input_delay`` items passed again, so the row
stays::

    signoff run eco_try.toml --only sdc -j 3 -D sdc=constraints/tcc_top.sdc
    PASS  sdc          20 of 20 items passed, 1158 s

make signoff run 3
------------------

On the base of commit 635917a the ECO stage changed 835 of 65,739 cells
(1.27%, own check; the sign-off's ``eco_changed_cells_pct`` read 1.46%). Its
whole sign-off run passed 28 checks, the frozen table and the goals among
them, with setup +0.086 ns at SS and hold +0.011 ns at FF, and failed three::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_clock_reset.u_csr_clock_mux.u_mux/B1 0.3202 ns (at most 0.32)
    FAIL  levels       0 of 1 items passed
            fail tcc_slice: build/signoff/tcc_slice/report.json says FAIL
    SIGNOFF FAIL tcc_top-eco (not signed off): 28 passed; failed: electrical, levels, record

Its record check stopped with ``runs/signoff.csv has no row for tcc_top-eco:
run once with --record, and commit it``, which is still to do. The slew miss
is on the clock mux beside the divider, which the ECO's held
repair did not touch. The own checks on the ECO passed: budget, changes, slice
views, pin order, clock against the base, and the base's floorplan, scan,
reset, Vt, clock, flat timing (func setup +92.2 ps SS, hold +11.1 ps FF) and
drop checks.
