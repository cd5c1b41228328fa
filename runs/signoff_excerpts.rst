Sign-off runs: summary lines
============================

These are the per-check lines of the last whole sign-off run of each level, as the
``signoff`` command printed them. Both runs were made in the working tree, on the
layouts that ``make gds-slice abstract-slice gds-top THREADS=6`` builds.

Slice, run ``mfe_slice`` (commit 737d1a8)
-----------------------------------------

The slice's layout and views are those of commit e305cb7 (the final extraction with the
kit's cut resistance); the GDS is unchanged since (sha256 a8f77f7cd324). The main bench
alone catches 80.0% of the mutants and 95.0% in control.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    7 of 7 items passed, 35 s
    PASS  placement    3 of 3 items passed, 128 s
    PASS  antenna      1 of 1 items passed, 147 s
    PASS  equiv        6 of 6 items passed, 198 s
    PASS  crossings    4 of 4 items passed, 261 s
    PASS  grid         7 of 7 items passed, 261 s
    PASS  parasitics   3 of 3 items passed, 392 s
    PASS  electrical   28 of 28 items passed, 393 s
    PASS  corners      15 of 15 items passed, 394 s
    PASS  slack        63 of 63 items passed, 394 s
    PASS  coverage     3 of 3 items passed, 394 s
    PASS  lvs          11 of 11 items passed, 553 s
    PASS  bench        11 of 11 items passed, 588 s
    PASS  routing      6 of 6 items passed, 703 s
    PASS  macros       11 of 11 items passed, 1204 s
    PASS  power        3 of 3 items passed, 1232 s
    PASS  exceptions   3 of 3 items passed, 1424 s
    PASS  clocks       15 of 15 items passed, 1425 s
    PASS  constrained  26 of 26 items passed, 1425 s
    PASS  sdc          29 of 29 items passed, 1425 s
    PASS  ir           2 of 2 items passed, 1659 s
    PASS  drc          3 of 3 items passed, 1675 s
    PASS  gatesim      16 of 16 items passed, 1802 s
    PASS  rtl          7 of 7 items passed, 1923 s
    OPEN  mutants      1 of 2 items passed, 2304 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN mfe_slice (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

Top, run ``mfe_top`` (commit e9ddf71, with ``--record``)
--------------------------------------------------------

The data-flow floorplan (top run record 5), ``build/mfe_top_dataflow``. The main bench
alone catches 83.3% of the mutants and 75.0% in control. ``levels`` waits for the slice's
run to pass, and ``goals`` holds the die area of 9.598 mm2 against 9.0 mm2, both listed
in ``signoff/pending``.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    6 of 6 items passed, 10 s
    PASS  placement    3 of 3 items passed, 22 s
    PASS  antenna      1 of 1 items passed, 47 s
    PASS  grid         9 of 9 items passed, 75 s
    PASS  crossings    14 of 14 items passed, 86 s
    PASS  equiv        6 of 6 items passed, 289 s
    PASS  bench        12 of 12 items passed, 301 s
    PASS  parasitics   3 of 3 items passed, 332 s
    PASS  electrical   37 of 37 items passed, 341 s
    PASS  slack        93 of 93 items passed, 353 s
    PASS  corners      18 of 18 items passed, 359 s
    PASS  power        4 of 4 items passed, 410 s
    PASS  macros       11 of 11 items passed, 444 s
    PASS  coverage     3 of 3 items passed, 481 s
    PASS  rtl          6 of 6 items passed, 511 s
    PASS  routing      6 of 6 items passed, 530 s
    PASS  constrained  33 of 33 items passed, 541 s
    PASS  clocks       32 of 32 items passed, 541 s
    PASS  exceptions   3 of 3 items passed, 544 s
    PASS  gatesim      16 of 16 items passed, 551 s
    PASS  sdc          43 of 43 items passed, 552 s
    PASS  ir           3 of 3 items passed, 602 s
    PASS  drc          3 of 3 items passed, 1020 s
    PASS  lvs          11 of 11 items passed, 1058 s
    PASS  mutants      2 of 2 items passed, 1628 s
    OPEN  levels       0 of 1 items passed, 0 s
    OPEN  goals        2 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN mfe_top (not signed off): 28 passed; open: levels, goals; not applicable: frozen, rebuilt, faults, record
