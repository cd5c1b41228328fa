Sign-off of the port mends from clean checkouts
===============================================

Clean checkouts J and K repeated ``make -j2 signoff THREADS=6`` in fresh clones with
``build/`` linked to an empty folder, after the four port mends and their tests (top run
record 6). CI ran beside each from a second fresh clone with an empty HOME.

Checkout J
----------

Commit ``d60b2a2``, 00:09 to 01:05 UTC on 2026-12-28 (56 minutes to the top's verdict).
The slice's layout equalled clean checkout I's to the bit (GDS ``a8f77f7cd324``), and its
run passed. The top's run failed on two checks, so ``make`` stopped before the own
checks::

    SIGNOFF PASS mfe_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL mfe_top (not signed off): 28 passed; failed: electrical, record; open: goals; not applicable: frozen, rebuilt, faults

``electrical`` found two pins over the slow corner's slew limit and ``record`` found the
new layout's figures off ``runs/signoff.csv``; both are traced and mended in top run
record 6 (commit ``24c1ddf``). Every other check passed, with the function checks giving
the mutant scores of run record ``function_mutants``.

CI beside J, at commit ``d60b2a2``: 10 passed, 0 failed, 24.7 minutes wall (top function
24.7, slice function 10.9, flow 5.7). A first CI run at commit ``744c047`` stopped on
the bench's other simulator, which refuses the format ``%+0d`` in one new message
(mended in ``d60b2a2``); its clean checkout was stopped with it.

Checkout K
----------

Commit ``24c1ddf``, from 01:26 UTC. The slice's layout again equals checkout I's to the
bit; the top's final DEF is ``0ab16570a4ed``, GDS ``b9b370507eaa`` and netlist ``82d7b1e0f34a``,
the same as the working tree's.

::

    SIGNOFF PASS mfe_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN mfe_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

The top's one open item is the outline goal, ``die_area_um2`` 9.598 mm2 against 9.0,
listed in ``signoff/pending``.

Setup and hold slack (ns) by mode and corner, from both ``report.json`` files:

======================  ===========  ===========  ===========  ==========  ==========  ==========
Level, mode             Setup slow   Setup typ    Setup fast   Hold slow   Hold typ    Hold fast
======================  ===========  ===========  ===========  ==========  ==========  ==========
Top, func               +0.069       +1.324       +1.989       +0.240      +0.155      +0.096
Top, sw_off             +0.138       +1.324       +1.989       +0.240      +0.155      +0.096
Top, shift              +1.726       +3.529       +4.523       +0.240      +0.155      +0.096
Top, mbist              +0.069       +1.324       +1.989       +0.240      +0.155      +0.096
Slice, func             +0.032       +1.361       +1.775       +0.362      +0.200      +0.115
Slice, shift            +18.539      +19.023      +19.295      +0.362      +0.200      +0.115
Slice, mbist            +0.032       +1.361       +1.775       +0.362      +0.200      +0.115
======================  ===========  ===========  ===========  ==========  ==========  ==========

The top's worst setup path runs from the clamp hold flop ``u_power.hold`` through the
clamp enable's tree into ``u_mbist.slice_fail_q``, as in top run record 6; its worst hold
is at a table's write enable register (``u_threshold.port_wen[1]``). The slice's figures equal checkout J's. Its setup at typ and
fast (+1.361 and +1.775 ns, from ``win_map`` at the slice's input) is higher than the
+1.061 and +1.485 ns that run record ``clean_signoff_4`` gives for the same GDS; the
difference was not traced.

Other figures of the top: 379.82 mW at the typical corner on the ``workload`` run, static
drops ``VDD_AON`` 0.15%, ``VDD_SW`` 0.26% and ``VSS`` 0.64%, coverage 99.3% of lines
(1,622 of 1,634) and 96.3% of branches, 16,473 cells synthesized, 3.009 m of wire. The
slice: 84.61 mW, ``VDD_SW`` 0.41% and ``VSS`` 0.49%, coverage 100% and 99.3%.

Mutants: the top's whole run caught 28 of 30 (mutant 9 proved equivalent) and 15 of 20
in control, the main bench alone 25 of 30, with survivors 12 and 25 in the whole run and
11, 21 and 24 caught only by the second bench, as in checkout J. The slice's whole run
caught 27 of 30 with survivors 9, 17 and 19, the prover leaving mutant 9 undecided this
time (28 in checkout J), and 26 by the main bench alone.

CI beside K, at commit ``24c1ddf``: 10 passed, 0 failed, 25.3 minutes wall (top function
25.3, slice function 11.6, flow 5.1).

The project's own checks then ran in the same ``make`` call, which ended with exit
status 0 after 88 minutes (01:26 to 02:54 UTC):

=====================  ==============================================================
Check                  Result
=====================  ==============================================================
Gate-level checks      5 passed, 0 failed: slice inputs (3 s), scan (9 s), reset from
                       unknown (1 s), power cycles (799 s), BIST through the TAP (17 s)
TM2.bR                 Top and slice PASS, every close pair of wide lines at 5.000 um
Antennas               Top and slice PASS, 0 markers with the kit's 31 antenna rules, in
                       1555 s and 589 s on six threads each
Flat timing            PASS, 8 sessions: registers +0.031 ns setup (func, slow, inside a
                       slice) and +0.096 ns hold (fast); ports +0.140 ns setup and
                       +0.143 ns hold; slice boundaries +0.325 and +0.235 ns
=====================  ==============================================================

``make handoff THREADS=6`` then ran in the same checkout in 2.1 minutes, followed by
``make test-handoff``: ``manifest: PASS, 52 files, 0 misses`` and ``10 passed, 0
failed``. The top's timing models lie within 7.6 ps of the netlist at slow, 6.0 at
typical and 2.2 at fast, the slice's within 2.6, 2.1 and 0.9 ps. At 1.25 times the
workload the top's ``VSS`` drop is 0.800%, within the 1.0% that a level may take at that
power, and ``VSS`` into a slice (the top's drop at a slice's pins and the slice's own) is
1.08% (1.35%).

Release runs were not made at either checkout. At a release only the main bench counts
for the mutant bar, and the top's main bench catches 25 of 30 against 26.
