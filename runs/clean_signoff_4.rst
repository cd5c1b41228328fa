Sign-off from a clean checkout with the slice testbench's idlebist run
======================================================================

Clean checkout F repeated ``make signoff`` in a fresh clone of commit ``fc33154``, the
first clean checkout with the slice testbench's eleventh run, ``idlebist`` (memory BIST
with the pixel stream stopped, run record ``power_workload``). ``build/`` was linked to an
empty folder::

    make -j2 signoff THREADS=6

It ended with exit status 0 after 76 minutes of wall time (00:05 to 01:21 UTC on
2026-12-27), alone on the machine. The final GDS, DEF and netlists have the same sha256 as
clean checkout E's and release 1.0's: top GDS e08ae9997361, slice GDS a8f77f7cd324, top
netlist 2797855ad66b, slice netlist 534e76908097.

Verdicts
--------

::

    SIGNOFF PASS mfe_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN mfe_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

The top's one open item is the outline goal, ``die_area_um2`` 9.598 mm2 against 9.0,
listed in ``signoff/pending``.

Setup and hold
--------------

Sign-off's worst slack in ns per mode and corner. Setup includes output paths and
recovery; hold includes output paths and removal.

============  ========  ========  ========  ========  ========  ========
Level, mode   Setup     Setup     Setup     Hold      Hold      Hold
              slow      typ       fast      slow      typ       fast
============  ========  ========  ========  ========  ========  ========
Top func      +0.148    +1.343    +2.014    +0.281    +0.174    +0.104
Top sw_off    +0.148    +1.343    +2.014    +0.281    +0.174    +0.104
Top shift     +1.284    +3.316    +4.382    +0.281    +0.174    +0.104
Top mbist     +0.148    +1.343    +2.014    +0.281    +0.174    +0.104
Slice func    +0.032    +1.061    +1.485    +0.362    +0.200    +0.115
Slice shift   +18.471   +19.002   +19.295   +0.362    +0.200    +0.115
Slice mbist   +0.032    +1.061    +1.485    +0.362    +0.200    +0.115
============  ========  ========  ========  ========  ========  ========

Other figures
-------------

===================================  ===========================  ===========================
Figure                               Slice                        Top
===================================  ===========================  ===========================
Power, workload                      84.61 mW                     378.9 mW
Static IR drop                       ``VDD_SW`` 0.41%,            ``VDD_AON`` 0.14%,
                                     ``VSS`` 0.49%                ``VDD_SW`` 0.26%,
                                                                  ``VSS`` 0.65%
Coverage, main bench alone           100.0% lines, 99.3%          99.3% lines, 96.3%
                                     branches                     branches
Mutants, whole run                   27 of 30, control 19 of 20   28 of 30, control 15 of 20
Mutants, main bench alone            26 of 30, control 19 of 20   25 of 30, control 15 of 20
Survivors, whole run                 9, 17, 19; 103 (control)     12, 25; 97, 99, 104, 106,
                                                                  110 (control)
Gate-level runs                      22 of 22                     16 of 16
===================================  ===========================  ===========================

In the slice's whole run the prover settled mutant 11 and left mutant 9 undecided, as in
checkout E.

Own checks
----------

=====================  ==============================================================
Check                  Result
=====================  ==============================================================
Gate-level checks      5 passed, 0 failed: slice inputs (3 s, 164 of 164 in each
                       slice), scan (11 s, 24,050 of 24,141 flops on the 20 chains
                       traced, and shifted), reset from unknown (1 s, 932 samples, 0
                       unknown control outputs), power cycles with R4, R7 and S4/S5
                       (590 s; 3,197 flag rows and 6,656 vectors equal to the model, 0
                       of 3,945 top flops unknown, 0 clamps open), BIST through the
                       TAP (23 s)
TM2.bR                 Top and slice PASS
Flat timing            PASS, 8 sessions: registers +0.031 ns setup (func and mbist,
                       slow) and +0.104 ns hold (fast); ports +0.150 and +0.086 ns;
                       slice boundaries +0.414 and +0.217 ns; border links +3.708
                       and +0.338 ns
=====================  ==============================================================

Release runs
------------

The release bars followed in the same checkout, one level at a time, alone on the
machine::

    signoff run signoff/mfe_slice.toml --release --out build/release/mfe_slice -j 6
    signoff run signoff/mfe_top.toml --release -D top_build=build/mfe_top_dataflow \
        --out build/release/mfe_top -j 6

::

    SIGNOFF FAIL mfe_slice (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL mfe_top (not signed off): 28 passed; failed: mutants, levels, goals; not applicable: frozen, rebuilt, faults

The slice's run (17 minutes) left both of its equivalent mutants, 9 and 11, undecided,
so its main bench scored 25 of 30 against 26, with survivors 3, 9, 11, 17 and 19 and 103
in control (19 of 20). In checkout E the same run settled mutant 11 and passed. The top's
run (31 minutes) failed on its main bench's 25 of 30 (survivors 11, 12, 21, 24 and 25;
control 15 of 20 passes), on the outline goal, which a release does not let stand as
pending, and on ``levels``, which reads the slice's failed release report.

Each proof runs under a processor-time limit of 20 s. Six jobs side by side share the
machine's cores and caches, so a second slice release run was made alone with two jobs::

    signoff run signoff/mfe_slice.toml --release --out build/release/mfe_slice_j2 -j 2

It took 48 minutes (02:13 to 03:01 UTC) and ended::

    SIGNOFF PASS mfe_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

It settled mutant 11 and not mutant 9, so the main bench caught 26 of 30, the bar. Mutant
33, drawn in the place of mutant 11, was caught by the ``idlebist`` run. Whether a slice
release run passes thus still turns on one proof: of the three release runs in clean
checkouts, E's (``-j 6``) and this one (``-j 2``) passed, and F's first (``-j 6``) did not.
The top's release run was not repeated against the passed slice run, since it fails on
its mutants and its outline goal in any case.

Not run
-------

``make handoff`` was not run in checkout F. The hand-off of checkout E (run record
``handoff``) stands for the same layouts. No tag was made.
