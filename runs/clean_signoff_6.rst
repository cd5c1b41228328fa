Sign-off from a clean checkout with the antenna check across the slice edges
============================================================================

Clean checkout H repeated ``make signoff`` in a fresh clone of commit ``4254ae8``, the
first whose own checks include the antenna check across the slice edges (run record
``antenna_edges``). ``build/`` was linked to an empty folder::

    make -j2 signoff THREADS=6

It ended with exit status 0 after 107 minutes of wall time (08:04 to 09:51 UTC on
2026-12-27). CI ran beside it from 08:05 to 08:32 (below). The antenna check on the top's
GDS, 2088 s on six threads beside the slice's, is most of the 17 minutes over checkout G. The final GDS and netlists
have the same sha256 as clean checkout G's: top GDS e08ae9997361, slice GDS a8f77f7cd324,
top netlist 2797855ad66b, slice netlist 534e76908097.

Verdicts
--------

::

    SIGNOFF PASS mfe_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN mfe_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

The top's one open item is the outline goal, ``die_area_um2`` 9.598 mm2 against 9.0,
listed in ``signoff/pending``.

Figures
-------

Every figure in both ``report.json`` files equals checkout G's (run record
``clean_signoff_5``), and every mutant has checkout G's verdict at both levels. Setup and
hold in ns, the same in every mode except ``shift``:

===========================  =======  =======  =======  =======  =======  =======
Level and modes              Setup    Setup    Setup    Hold     Hold     Hold
                             slow     typ      fast     slow     typ      fast
===========================  =======  =======  =======  =======  =======  =======
Top, func, sw_off, mbist     +0.148   +1.343   +2.014   +0.281   +0.174   +0.104
Top, shift                   +1.284   +3.316   +4.382   +0.281   +0.174   +0.104
Slice, func, mbist           +0.032   +1.061   +1.485   +0.362   +0.200   +0.115
Slice, shift                 +18.471  +19.002  +19.295  +0.362   +0.200   +0.115
===========================  =======  =======  =======  =======  =======  =======

===================================  ===========================  ===========================
Figure                               Slice                        Top
===================================  ===========================  ===========================
Power, workload run                  84.61 mW                     378.89 mW
Static drop                          ``VDD_SW`` 0.41%, ``VSS``    ``VDD_AON`` 0.14%, ``VDD_SW``
                                     0.49%                        0.26%, ``VSS`` 0.65%
Mutants, whole run                   26 of 30, control 19 of 20   28 of 30, control 15 of 20
Mutants, main bench alone            25 of 30, control 19 of 20   25 of 30, control 15 of 20
Survivors, whole run                 9, 11, 17, 19; 103           12, 25; 97, 99, 104, 106,
                                     (control)                    110 (control)
===================================  ===========================  ===========================

In the slice's whole run the prover again left both equivalent mutants, 9 and 11,
undecided, and the whole run met its bar with 26 of 30.

Own checks
----------

=====================  ==============================================================
Check                  Result
=====================  ==============================================================
Gate-level checks      5 passed, 0 failed: slice inputs (4 s), scan (15 s), reset from
                       unknown (2 s), power cycles with R4, R7 and S4/S5 (729 s), BIST
                       through the TAP (25 s)
TM2.bR                 Top and slice PASS, no violation and no split run
Antennas               Top and slice PASS, 0 markers with the kit's 31 antenna rules, in
                       2088 s and 907 s on six threads each
Flat timing            PASS, 8 sessions: registers +0.031 ns setup (func, slow) and
                       +0.086 ns hold; ports +0.150 ns setup (``pix_valid``) and +0.086
                       ns hold (``flag_data[86]``, func fast)
=====================  ==============================================================

CI
--

``.ci/run`` ran from a fresh clone of the same commit with an empty HOME and the default 8
threads, beside the clean checkout's slice flow and sign-off::

    10 passed, 0 failed, 27.0 minutes wall (top function 27.0, slice function 13.0, flow 4.2)

Its flow step ran the antenna check's six cases, each as expected. Its slice function step
left both equivalent mutants undecided and passed with 26 of 30 in the whole run.

Release runs
------------

After ``make signoff``, both levels ran at the release bars in the same checkout, side
by side with two jobs each (09:53 to 11:09 UTC)::

    signoff run signoff/mfe_slice.toml --release --out build/signoff_release/mfe_slice -j 2
    signoff run signoff/mfe_top.toml -D top_build=build/mfe_top_dataflow --release \
        --out build/signoff_release/mfe_top -j 2

::

    SIGNOFF PASS mfe_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL mfe_top (not signed off): 29 passed; failed: mutants, goals; not applicable: frozen, rebuilt, faults

=========================  ===========================  ===========================
Release run                Slice (2630 s)               Top (3977 s)
=========================  ===========================  ===========================
Mutants, main bench alone  26 of 30, control 19 of 20   25 of 30, control 15 of 20
Survivors                  3, 9, 17, 19; 103 (control)  11, 12, 21, 24, 25; 97, 99,
                                                        104, 106, 110 (control)
Levels                     not applicable               pass (1)
Goals                      pass                         die 9.598 mm2 against 9.0
=========================  ===========================  ===========================

(1) The top's ``levels`` check reads the slice's report in ``build/signoff/mfe_slice``,
which is the whole run's (SIGNOFF PASS), not the release run's in
``build/signoff_release``. An earlier version of this table named the release run;
the top release run's report says ``build/signoff/mfe_slice/report.json says PASS``.

The prover settled the slice's mutant 11 as equivalent and left mutant 9 undecided, so
the slice's main bench met its bar with 26 of 30, as in checkout F's release run with two
jobs. The top's five survivors are the ones that run record ``function_mutants`` gives
reasons for, and its outline goal is the listed miss, which a release does not take.

Not run
-------

``make handoff`` was not run. No tag was made, since the top's release run failed.
