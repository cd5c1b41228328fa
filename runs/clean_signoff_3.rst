Sign-off from a clean checkout with the slice testbench's afterbist run
=======================================================================

The slice testbench gained a tenth run, ``afterbist`` (run record ``function_mutants``, A
window after a BIST run), which catches slice mutant 1. Clean checkout E repeated ``make
signoff`` in a fresh clone of commit ``658b283``, with ``build/`` linked to an empty
folder, an empty HOME and only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` set::

    make -j2 signoff THREADS=6

The change reaches no layout input. The final GDS, DEF and netlists have the same sha256
as release 1.0's and clean checkout D's: top GDS e08ae9997361, slice GDS a8f77f7cd324, top
netlist 2797855ad66b, slice netlist 534e76908097.

For the first 30 minutes the slice's whole run in the working tree (commit ``658b283``,
``-j 8``, recorded in ``function_mutants``) shared the machine with it, at load averages
of 14 to 15.

Slice
-----

::

    SIGNOFF PASS mfe_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

===================================  ===============================================
Figure                               Value
===================================  ===============================================
Setup, slow, func and mbist          +0.032 ns (typ +1.061, fast +1.485)
Hold, fast                           +0.115 ns (slow +0.362, typ +0.200)
Setup, shift                         +18.471 ns (slow)
Power, workload                      84.61 mW (the slice testbench's run, slice 0)
Static IR drop                       ``VDD_SW`` 0.41%, ``VSS`` 0.49%
Coverage, main bench alone           100.0% of lines, 99.3% of branches
Mutants, main bench alone            26 of 30 (86.7%), control 19 of 20 (95.0%)
Mutants, whole run                   27 of 30 (90.0%), control 19 of 20
Mutant survivors                     9, 17, 19 (all), 103 (control)
Gate-level runs                      20 of 20
===================================  ===============================================

The prover settled mutant 11 and left mutant 9 undecided, so the main bench alone caught
26 of 30, the bar that binds at a release. Mutant 1 was caught by the ``afterbist`` run.

Top
---

::

    SIGNOFF OPEN mfe_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

===================================  ===============================================
Figure                               Value
===================================  ===============================================
Setup, slow, func, sw_off and mbist  +0.148 ns (typ +1.343, fast +2.014)
Hold, fast                           +0.104 ns (slow +0.281, typ +0.174)
Setup, shift                         +1.284 ns (typ +3.315, fast +4.382)
Power, workload                      378.89 mW
Static IR drop                       ``VDD_AON`` 0.14%, ``VDD_SW`` 0.26%, ``VSS`` 0.65%
Coverage, main bench alone           99.3% of lines, 96.3% of branches
Mutants, main bench alone            25 of 30 (83.3%), control 15 of 20 (75.0%)
Mutants, whole run                   28 of 30 (93.3%), control 15 of 20
Mutant survivors                     12, 25 (all), 97, 99, 104, 106, 110 (control)
Open                                 ``die_area_um2`` 9.598 mm2 against 9.0 (pending)
===================================  ===============================================

These equal clean checkout D's, since neither the top's inputs nor its bench changed.

Own checks
----------

The project's own checks followed in the same ``make signoff``, on the final netlists:

=====================  ==============================================================
Check                  Result
=====================  ==============================================================
Gate-level checks      5 passed, 0 failed: slice inputs (3 s), scan through all 20
                       chains (10 s), reset from unknown (2 s), power cycles with R4,
                       R7 and S4/S5 (1,026 s; 0 of 3,945 top flops unknown, 0 clamps
                       open), BIST through the TAP (24 s, all 30 SRAMs pass, a stuck
                       bit fails its own SRAM alone)
TM2.bR                 Top PASS, every close pair of wide TopMetal2 lines 5.000 um
                       apart; slice PASS with no TopMetal2
Flat timing            PASS, 8 sessions, on both levels' sign-off parasitics:
                       registers +0.031 ns setup (func and mbist, slow) and +0.104 ns
                       hold (fast); ports +0.150 and +0.086 ns; slice boundaries
                       +0.414 and +0.217 ns; border links +3.708 and +0.338 ns
=====================  ==============================================================

``make signoff`` ended with exit status 0 after 85.0 minutes of wall time (1:25:00), of
which the power-cycle check took 17 minutes beside CI's first steps.

Release runs
------------

After ``make signoff``, and after CI's run at commit ``a8b0eff`` had ended, the release bars
were run in the same checkout, one level at a time, each alone on the machine::

    signoff run signoff/mfe_slice.toml --release --out build/release/mfe_slice -j 6
    signoff run signoff/mfe_top.toml --release -D top_build=build/mfe_top_dataflow \
        --out build/release/mfe_top -j 6

The slice's took 17 minutes (21:19 to 21:37 UTC) and ended::

    SIGNOFF PASS mfe_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its main bench alone caught 26 of 30 mutants (86.7%), the bar, and 19 of 20 in control.
The prover settled mutant 11 and not mutant 9, as in the whole run, and the survivors were
3 (which only the second bench catches), 9, 17 and 19, with 103 in control. This is the
first slice release run that passes.

The top's took 29 minutes (21:43 to 22:12 UTC) and ended::

    SIGNOFF FAIL mfe_top (not signed off): 29 passed; failed: mutants, goals; not applicable: frozen, rebuilt, faults

It failed on two items. Its main bench alone caught 25 of 30 (83.3%, against 85%), with
survivors 11, 12, 21, 24 and 25, and control 15 of 20 (75%, which passes). The outline
goal read 9.598 mm2 against 9.0, which a release does not let stand as pending. Its
``levels`` check passed on the slice's passed release run, where release 1.0's had failed.

After checkout E
----------------

Commit ``e1fadb6`` then added the slice testbench's eleventh run, ``idlebist`` (memory BIST
with the pixel stream stopped, run record ``power_workload``). It changes the slice's main
bench and nothing else that either level's sign-off reads: the top's configuration, bench,
RTL and layouts are those of checkout E. The slice's whole run was repeated on the working
tree at that commit, whose layouts equal checkout E's to the bit
(``signoff run signoff/mfe_slice.toml -j 8``, 29 minutes, beside two power runs at 3
threads each for its first quarter):

::

    SIGNOFF PASS mfe_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals checkout E's: setup +0.032 ns, hold +0.115 ns, 84.61 mW, ``VDD_SW``
0.41% and ``VSS`` 0.49%, coverage 100.0% and 99.3%, mutants 27 of 30 in the whole run and
26 of 30 by the main bench alone (mutant 11 settled, 9 not), control 19 of 20, with
survivors 9, 17 and 19 and 103 in control. The gate-level check ran 22 runs, the eleven on
each netlist, and all passed.

Not run
-------

``make handoff`` was not run again. The hand-off views of release 1.0 stand for the same
layouts (run record ``clean_signoff_2``, Not run). No tag was made.
