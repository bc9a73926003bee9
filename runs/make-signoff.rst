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
