Mutation runs
=============

The mutants were first run on commit f9e9562, once the eleven testbench runs
passed at both levels, and then on commit 4873ea2 with the better tests.

=====================  ==================  ==================
Bar                    First run           Second run
=====================  ==================  ==================
Top, all modules       25 of 30 (83.3%)    29 of 30 (96.7%)
Top, control logic     9 of 20 (45%)       16 of 20 (80%)
Slice, all modules     20 of 30 (66.7%)    28 of 30 (93.3%)
Slice, control logic   8 of 20 (40%)       15 of 20 (75%)
=====================  ==================  ==================

Most first-run survivors sat in the logic of single request slots above the
few that the runs kept busy, because slots are taken lowest first::

    survivor 0 (all): rtl/slice/tcc_slot_table.sv:89: 'tick && valid[slot]' stuck at 0
        in the logic of u_slice0.u_slot_table.g_slot[243].advance

Others sat in one write-back entry's destination register, a write ID compare,
the reset synchronizer's scan bypass (no run drove ``scan_mode`` high), the
register file's W ready while a write is held, and the MSHR state on reuse
after a fetch error. The second run adds ``test=slots``, which fills all 256
slots of every slice, ages, reissues, evicts and times all of them out and
refills them, and ends with a reset in scan mode; ``test=axi_errors`` holds
sixteen write responses against fetches of the same destinations and reuses
every MSHR after fetch errors; ``test=csr`` offers a second write behind a held
response.

Survivors of the second run, for the next tests: at the top a write ID compare
(rtl/top/tcc_id_pool.sv:35), a reissue hand-over between P3 and the reissue
engine (rtl/slice/tcc_slice_pipeline.sv:581), an MSHR state on allocation
(rtl/slice/tcc_mshr_file.sv:128) and two wake conditions of single slots; at
the slice a pin check of the MSHR file, the free-slot candidate of a slot being
written, and timer and wait-state bits of single slots. The write ID case is
caught only when the paired B response comes back first in some round, which
the testbench leaves to its random order.
