Sign-off from a clean checkout with BIST with the stream stopped at the top
===========================================================================

Clean checkout G repeated ``make signoff`` in a fresh clone of commit ``9dfebd9``, the
first clean checkout whose top-level bench ends its ``power`` run with memory BIST with
the pixel stream stopped (commit ``94987f8``, run record ``power_workload``), and the first
after the own-check scripts came to share their netlist reading (commit ``7f38462``).
``build/`` was linked to an empty folder::

    make -j2 signoff THREADS=6

It ended with exit status 0 after 89.5 minutes of wall time (04:58 to 06:28 UTC on
2026-12-27). CI ran beside it from 05:51 to 06:20 (below), so it is slower than checkout
F's 76 minutes alone. The final GDS and netlists have the same sha256 as clean checkout F's:
top GDS e08ae9997361, slice GDS a8f77f7cd324, top netlist 2797855ad66b, slice netlist
534e76908097.

Verdicts
--------

::

    SIGNOFF PASS mfe_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN mfe_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

The top's one open item is the outline goal, ``die_area_um2`` 9.598 mm2 against 9.0,
listed in ``signoff/pending``.

Figures
-------

Setup and hold per mode and corner, power, drop and coverage equal checkout F's to the
digits that its record gives (run record ``clean_signoff_4``): setup at slow +0.148 ns at
the top and +0.032 ns at the slice, hold at fast +0.104 and +0.115 ns, 378.9 and 84.61 mW,
top ``VDD_AON`` 0.14%, ``VDD_SW`` 0.26%, ``VSS`` 0.65%, slice ``VDD_SW`` 0.41%, ``VSS``
0.49%, coverage 99.3% and 96.3% at the top and 100% and 99.3% at the slice.

===================================  ===========================  ===========================
Figure                               Slice                        Top
===================================  ===========================  ===========================
Mutants, whole run                   26 of 30, control 19 of 20   28 of 30, control 15 of 20
Mutants, main bench alone            25 of 30, control 19 of 20   25 of 30, control 15 of 20
Survivors, whole run                 9, 11, 17, 19; 103           12, 25; 97, 99, 104, 106,
                                     (control)                    110 (control)
Gate-level runs                      22 of 22                     16 of 16
===================================  ===========================  ===========================

In the slice's whole run the prover left both equivalent mutants, 9 and 11, undecided
(in checkout F it settled 11). The whole run still meets its bar with 26 of 30. The top's
verdicts equal checkout F's, mutant for mutant: the new BIST phase caught no survivor.

Own checks
----------

=====================  ==============================================================
Check                  Result
=====================  ==============================================================
Gate-level checks      5 passed, 0 failed: slice inputs (3 s), scan (15 s), reset from
                       unknown (2 s), power cycles with R4, R7 and S4/S5 (642 s), BIST
                       through the TAP (23 s)
TM2.bR                 Top and slice PASS; the top's 36 wide TopMetal2 lines, every
                       close pair 5.000 um apart
Flat timing            PASS, 8 sessions: registers +0.031 ns setup (func, slow) and
                       +0.086 ns hold; ports +0.150 ns setup (``pix_valid``) and +0.086
                       ns hold (``flag_data[86]``, func fast)
=====================  ==============================================================

CI
--

``.ci/run`` ran from a fresh clone of the same commit with an empty HOME and the default 8
threads, beside the clean checkout's top sign-off::

    10 passed, 0 failed, 28.4 minutes wall (top function 28.4, slice function 14.5, flow 4.0)

Its slice function step also left both equivalent mutants undecided and passed with 26 of
30 in the whole run.

Not run
-------

No release run was made in checkout G. The slice's release counts only the slice's own
testbench, which did not change since checkout F, and the top's release fails on its main
bench's 25 of 30 and on the outline goal in any case (run record ``clean_signoff_4``).
``make handoff`` was not run; the hand-off of checkout E (run record ``handoff``) stands for
the same layouts. No tag was made.
