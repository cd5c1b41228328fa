Sign-off runs: summary lines
============================

These are the per-check lines of the last whole sign-off run of each level, as the
``signoff`` command printed them. Both runs were made in the working tree, on the
layouts that ``make gds-slice abstract-slice gds-top THREADS=6`` builds.

Slice, run ``mfe_slice`` (commit d5e3fa2, with ``--record``)
------------------------------------------------------------

The slice's layout and views are those of commit e305cb7 (the final extraction with the
kit's cut resistance); the GDS is unchanged since (sha256 a8f77f7cd324). The second
bench's count probe (commit 8de31ad) catches mutant 8, so the run catches 26 of 30
mutants; the main bench alone catches 80.0% and 95.0% in control, which binds at a
release.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  placement    3 of 3 items passed, 52 s
    PASS  antenna      1 of 1 items passed, 73 s
    PASS  crossings    4 of 4 items passed, 74 s
    PASS  bench        11 of 11 items passed, 206 s
    PASS  grid         7 of 7 items passed, 233 s
    PASS  parasitics   3 of 3 items passed, 237 s
    PASS  equiv        6 of 6 items passed, 238 s
    PASS  electrical   28 of 28 items passed, 242 s
    PASS  corners      15 of 15 items passed, 242 s
    PASS  slack        63 of 63 items passed, 243 s
    PASS  exceptions   3 of 3 items passed, 426 s
    PASS  constrained  26 of 26 items passed, 427 s
    PASS  clocks       15 of 15 items passed, 427 s
    PASS  sdc          29 of 29 items passed, 427 s
    PASS  coverage     3 of 3 items passed, 442 s
    PASS  lvs          11 of 11 items passed, 511 s
    PASS  routing      6 of 6 items passed, 558 s
    PASS  macros       11 of 11 items passed, 718 s
    PASS  rtl          7 of 7 items passed, 899 s
    PASS  power        3 of 3 items passed, 1068 s
    PASS  gatesim      16 of 16 items passed, 1222 s
    PASS  ir           2 of 2 items passed, 1255 s
    PASS  drc          3 of 3 items passed, 1524 s
    PASS  mutants      2 of 2 items passed, 1618 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mfe_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top, run ``mfe_top`` (commit d5e3fa2, pending row of ``levels`` taken off)
--------------------------------------------------------------------------

The data-flow floorplan (top run record 5), ``build/mfe_top_dataflow``, after the slice's
run above passed. The main bench alone catches 83.3% of the mutants and 75.0% in
control. ``goals`` holds the die area of 9.598 mm2 against 9.0 mm2, listed in
``signoff/pending``. The run before it (commit e9ddf71, with ``--record``) gave the same
figures, with ``levels`` open while the slice's run was.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    6 of 6 items passed, 11 s
    PASS  placement    3 of 3 items passed, 17 s
    PASS  antenna      1 of 1 items passed, 41 s
    PASS  grid         9 of 9 items passed, 68 s
    PASS  crossings    14 of 14 items passed, 75 s
    PASS  equiv        6 of 6 items passed, 96 s
    PASS  bench        12 of 12 items passed, 97 s
    PASS  parasitics   3 of 3 items passed, 119 s
    PASS  electrical   37 of 37 items passed, 130 s
    PASS  slack        93 of 93 items passed, 134 s
    PASS  corners      18 of 18 items passed, 138 s
    PASS  macros       11 of 11 items passed, 197 s
    PASS  clocks       32 of 32 items passed, 327 s
    PASS  constrained  33 of 33 items passed, 327 s
    PASS  exceptions   3 of 3 items passed, 332 s
    PASS  sdc          43 of 43 items passed, 343 s
    PASS  rtl          6 of 6 items passed, 372 s
    PASS  gatesim      16 of 16 items passed, 383 s
    PASS  power        4 of 4 items passed, 389 s
    PASS  coverage     3 of 3 items passed, 439 s
    PASS  ir           3 of 3 items passed, 488 s
    PASS  routing      6 of 6 items passed, 493 s
    PASS  drc          3 of 3 items passed, 993 s
    PASS  lvs          11 of 11 items passed, 1003 s
    PASS  mutants      2 of 2 items passed, 1198 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        2 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN mfe_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

Release 1.0 runs
----------------

The release runs of both levels, from the clean checkout of commit 0e48ac4 (run record
``release_1_0``). Only the lines that differ from the whole runs above are kept, with
the verdicts.

Slice, ``--release``::

    FAIL  mutants      1 of 2 items passed, 1655 s
            fail all: 80 % (at least 85), 24 of 30 caught (4 others proved equivalent); see build/release/mfe_slice/mutants/mutants.csv
    SIGNOFF FAIL mfe_slice (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Top, ``--release``::

    FAIL  mutants      1 of 2 items passed, 1572 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); see build/release/mfe_top/mutants/mutants.csv
    FAIL  levels       0 of 1 items passed, 0 s
            fail mfe_slice: build/release/mfe_slice/report.json says FAIL
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 9.5983e+06 (at most 9e+06)
    SIGNOFF FAIL mfe_top (not signed off): 28 passed; failed: mutants, levels, goals; not applicable: frozen, rebuilt, faults
