Sign-off from a clean checkout with the data-flow floorplan alone
=================================================================

Clean checkout I repeated ``make signoff`` in a fresh clone of commit ``ef1d242``, the
first that holds the data-flow floorplan alone: its settings folded into
``flow/mfe_top/settings.tcl``, the switches of the plan's and the wide floorplans gone,
and the top's stages built in ``build/mfe_top`` (Layout runs, Top runs).
``build/`` was linked to an empty folder::

    make -j2 signoff THREADS=6

It ended with exit status 0 after 101 minutes of wall time (11:47 to 13:28 UTC on
2026-12-27). CI ran beside it from 11:47 to 12:15 (below). The final GDS and netlists
have the same SHA-256 as clean checkout H's: top GDS e08ae9997361, slice GDS
a8f77f7cd324, top netlist 2797855ad66b, slice netlist 534e76908097. Both sign-off
runs read the top from ``build/mfe_top/final``, the toml's default, with no ``-D``.

Verdicts
--------

::

    SIGNOFF PASS mfe_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN mfe_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

The top's one open item is the outline goal, ``die_area_um2`` 9.598 mm2 against 9.0,
listed in ``signoff/pending``.

Figures
-------

Both ``report.json`` files were compared with checkout H's item by item. Apart from
times, folder names and the input paths (``build/mfe_top`` for
``build/mfe_top_dataflow``, with the same SHA-256), the only difference is the slice's
mutant score: in this whole run the prover settled mutant 11 as equivalent, so the
slice caught 27 of 30 (26 by the main bench alone) against 26 (25) in checkout H, with
survivors 9, 17 and 19 and control survivor 103. Every other figure, the top's mutant
verdicts included, equals checkout H's (run record ``clean_signoff_6``): setup +0.148 ns
and hold +0.104 ns at the top, +0.032 and +0.115 ns at the slice, static drops
``VDD_AON`` 0.14%, ``VDD_SW`` 0.26% and ``VSS`` 0.65% at the top (378.89 mW) and
``VDD_SW`` 0.41% and ``VSS`` 0.49% at the slice (84.61 mW), coverage 99.3% and 96.3% at
the top and 100% and 99.3% at the slice.

Own checks
----------

=====================  ==============================================================
Check                  Result
=====================  ==============================================================
Gate-level checks      5 passed, 0 failed: slice inputs (3 s), scan (11 s), reset from
                       unknown (1 s), power cycles with R4, R7 and S4/S5 (485 s), BIST
                       through the TAP (19 s)
TM2.bR                 Top and slice PASS; the reports equal checkout H's but for the
                       GDS path
Antennas               Top and slice PASS, 0 markers with the kit's 31 antenna rules, in
                       1886 s and 894 s on six threads each
Flat timing            PASS, 8 sessions; the summary equals checkout H's but for the
                       top's folder: registers +0.031 ns setup (func, slow) and +0.086
                       ns hold; ports +0.150 ns setup and +0.086 ns hold
=====================  ==============================================================

CI
--

``.ci/run`` ran from a fresh clone of the same commit with an empty HOME and the default 8
threads, beside the clean checkout's flows and sign-off::

    10 passed, 0 failed, 27.8 minutes wall (top function 27.8, slice function 13.9, flow 4.1)

The flow step built the top in ``build/mfe_top`` through its final stage and passed its
flow report gate and floorplan checks, the floorplan check's five bad cases included.

Release runs
------------

After the sign-off runs, both levels ran at the release bars in the same checkout, side
by side with two jobs each, beside the own checks' antenna runs (13:17 to 14:25 UTC)::

    signoff run signoff/mfe_slice.toml --release --out build/signoff_release/mfe_slice -j 2
    signoff run signoff/mfe_top.toml --release --out build/signoff_release/mfe_top -j 2

::

    SIGNOFF FAIL mfe_slice (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL mfe_top (not signed off): 29 passed; failed: mutants, goals; not applicable: frozen, rebuilt, faults

=========================  ===========================  ===========================
Release run                Slice (2558 s)               Top (4028 s)
=========================  ===========================  ===========================
Mutants, main bench alone  25 of 30, control 19 of 20   25 of 30, control 15 of 20
Survivors                  3, 9, 11, 17, 19; 103        11, 12, 21, 24, 25; 97, 99,
                           (control)                    104, 106, 110 (control)
Levels                     not applicable               pass (1)
Goals                      pass                         die 9.598 mm2 against 9.0
=========================  ===========================  ===========================

(1) The top's ``levels`` check reads ``build/signoff/mfe_slice/report.json``, the
slice's whole run (SIGNOFF PASS), and not the release run.

In the slice's release run the prover left both equivalent mutants, 9 and 11, undecided,
under a load of two antenna runs and the top's release run, so the main bench caught 25
of 30. The top's five survivors are the ones that run record ``function_mutants`` gives
reasons for, and its outline goal is the listed miss, which a release does not take.

The slice's release run was then repeated alone on the idle machine, with two jobs
(14:31 to 15:05 UTC)::

    signoff run signoff/mfe_slice.toml --release --out build/signoff_release2/mfe_slice -j 2

::

    SIGNOFF PASS mfe_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 2038 s. The prover settled both equivalent mutants, so the main bench caught 27 of
30 (90%), with survivors 3, 17 and 19, and 19 of 20 in control (survivor 103). The slice's
release verdict still rests on the prover's time, as run record ``function_mutants``
says: 25 of 30 under load and 27 of 30 alone, from the same inputs.

Not run
-------

``make handoff`` was not run. No tag was made, since the top's release run failed.
