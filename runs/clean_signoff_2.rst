Sign-off from a clean checkout after release 1.0
================================================

After release 1.0 the top's sign-off moved to slice views written from the slice's own
sign-off parasitics (run record ``top_signoff_views``), flat timing moved to both levels'
sign-off parasitics (run record ``flat_timing``, run F), and the slice got a testbench of
its own as its main bench (run record ``function_mutants``). Each change was followed by
``make signoff`` in a fresh clone, with ``build/`` linked to an empty folder. The layouts
of every attempt equal release 1.0's to the bit, because none of these changes reaches a
layout input.

Attempts
--------

=======  =========  ======================================  ===========================================
Attempt  Commit     Command                                 Result
=======  =========  ======================================  ===========================================
A        e3546f7    ``make -j2 signoff THREADS=6``          Slice FAIL on mutants, 25 of 30 in the
                                                            whole run; the top was not run
B        e3546f7    ``make signoff THREADS=6``, A's build   Slice FAIL on mutants, 25 of 30 again
C        74b6bf2    ``make signoff THREADS=6``, empty       Slice FAIL on power, ir and record; its
                                                            mutants passed, 26 of 30
D        bacf82e    ``make signoff THREADS=6``, empty       See below
=======  =========  ======================================  ===========================================

A and B ran while the slice testbench was being written and tried on the same machine,
with load averages of 6 to 11. In both, the proofs of the slice's two equivalent mutants
(9 and 11) stopped at the prover's CPU limit, so sign-off counted them as survivors and the
whole run missed its bar of 26 by one. Release 1.0's clean build, at a lighter load, had
proved mutant 11.

C was the first run with the slice testbench as the main bench. The slice's power
configuration still named the top-level bench's ``test=workload`` run, which the new main
bench does not have, so power and ir stopped with ``error run: power.workload is plusargs,
or one of the bench's runs``. The record check then found five recorded figures that the
run no longer measured: the four bench figures, which the slice testbench does not print,
and the power. Commit ``bacf82e`` names the slice testbench's ``workload`` run for slice 0,
gives the top's slices its power and writes both new power figures into
``runs/signoff.csv``. They were measured beforehand by ``--only power,ir`` runs on the same
layouts (84.61 mW and 378.89 mW), because the record check compares each run with that file.

Attempt D
---------

The slice's whole run gave::

    SIGNOFF PASS mfe_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

with these figures:

===================================  ===============================================
Figure                               Value
===================================  ===============================================
Setup, slow, func and mbist          +0.032 ns
Hold, fast                           +0.115 ns
Power, workload                      84.61 mW (the slice testbench's run, slice 0)
Static IR drop                       ``VDD_SW`` 0.41%, ``VSS`` 0.49%
Coverage, main bench alone           100.0% of lines, 99.3% of branches
Mutants, main bench alone            26 of 30 (86.7%), control 19 of 20 (95.0%)
Mutants, whole run                   27 of 30 (90.0%), control 19 of 20
Mutant survivors                     1, 17, 19 (all), 103 (control)
===================================  ===============================================

In this run both equivalent mutants were proved, so mutants 33 and 34 were drawn in their
place, and the slice testbench caught both. The slice's main bench therefore met the bar
that binds at a release. No release run was made.

The top's whole run gave::

    SIGNOFF OPEN mfe_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

with the slices timed on views written from the slice run's parasitics, and each slice
drawing that run's 84.61 mW:

===================================  ===============================================
Figure                               Value
===================================  ===============================================
Setup, slow, func, sw_off and mbist  +0.148 ns (typ +1.343, fast +2.014)
Hold, fast                           +0.104 ns (slow +0.281, typ +0.174)
Power, workload                      378.89 mW
Static IR drop                       ``VDD_AON`` 0.14%, ``VDD_SW`` 0.26%, ``VSS`` 0.65%
Coverage, main bench alone           99.3% of lines, 96.3% of branches
Mutants, main bench alone            25 of 30 (83.3%), control 15 of 20 (75.0%)
Mutants, whole run                   28 of 30 (93.3%), control 15 of 20
Open                                 ``die_area_um2`` 9.598 mm2 against 9.0 (pending)
===================================  ===============================================

The top's timing equals release 1.0's to the picosecond, because none of its worst paths
goes through a slice. The run's ``levels`` check read the slice's passed run.

The project's own checks followed in the same ``make signoff``, on the final netlists
(top md5 8976006ac891, slice aa9ecd6b726f, sha256 2797855ad66b and 534e76908097):

=====================  ==============================================================
Check                  Result
=====================  ==============================================================
Gate-level checks      5 passed, 0 failed: slice inputs, scan, reset from unknown,
                       power cycles (772 s), BIST through the TAP
TM2.bR                 Top PASS, 36 wide TopMetal2 lines, every close pair 5.000 um
                       apart; slice PASS with no TopMetal2
Flat timing            PASS, 8 sessions, on both levels' sign-off parasitics
=====================  ==============================================================

``make signoff`` ended with exit status 0 after 77.0 minutes of wall time (1:16:59). The
final GDS, DEF and netlists have the same sha256 as release 1.0's: top GDS e08ae9997361,
slice GDS a8f77f7cd324, top DEF d7ae5b0ca0da.

Not run
-------

No ``--release`` run was made, and ``make handoff`` was not run again. The hand-off
views of release 1.0 stand for the same layouts, but the slice's Liberty there matches
the new sign-off views (run record ``top_signoff_views``), while its recorded power and
drop maps are release 1.0's.
