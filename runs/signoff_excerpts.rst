Sign-off runs: summary lines
============================

These are the per-check lines of the last whole sign-off run of each level, as the
``signoff`` command printed them. Each run was started from a clean checkout of the
commit named, with the layouts that ``make gds-slice abstract-slice gds-top`` builds.

Slice, run ``mfe_slice`` (commit 1993af8)
-----------------------------------------

The run was made from a checkout without the locked limits beside it, so ``lock`` printed
N/A. A run of ``lock`` alone from the project (``--only lock``) passed, 2 of 2 items.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  placement    3 of 3 items passed, 24 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  antenna      1 of 1 items passed, 48 s
    PASS  grid         7 of 7 items passed, 52 s
    PASS  bench        11 of 11 items passed, 310 s
    PASS  equiv        6 of 6 items passed, 310 s
    PASS  parasitics   3 of 3 items passed, 364 s
    PASS  electrical   28 of 28 items passed, 364 s
    PASS  corners      15 of 15 items passed, 365 s
    PASS  slack        63 of 63 items passed, 365 s
    PASS  macros       11 of 11 items passed, 517 s
    PASS  lvs          11 of 11 items passed, 520 s
    PASS  exceptions   3 of 3 items passed, 623 s
    PASS  clocks       15 of 15 items passed, 624 s
    PASS  constrained  26 of 26 items passed, 624 s
    PASS  sdc          29 of 29 items passed, 624 s
    PASS  routing      6 of 6 items passed, 763 s
    PASS  power        3 of 3 items passed, 844 s
    PASS  crossings    4 of 4 items passed, 1001 s
    PASS  rtl          7 of 7 items passed, 1179 s
    PASS  ir           2 of 2 items passed, 1210 s
    PASS  coverage     3 of 3 items passed, 1239 s
    PASS  gatesim      16 of 16 items passed, 1263 s
    OPEN  mutants      1 of 2 items passed, 1875 s
    PASS  drc          3 of 3 items passed, 1921 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN mfe_slice (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, goals, faults

Top, run ``mfe_top`` (commit 9524e9a)
-------------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    6 of 6 items passed, 15 s
    PASS  placement    3 of 3 items passed, 25 s
    PASS  antenna      1 of 1 items passed, 74 s
    PASS  crossings    14 of 14 items passed, 129 s
    PASS  equiv        6 of 6 items passed, 173 s
    PASS  bench        12 of 12 items passed, 268 s
    PASS  grid         9 of 9 items passed, 274 s
    PASS  parasitics   3 of 3 items passed, 284 s
    PASS  electrical   37 of 37 items passed, 291 s
    PASS  slack        93 of 93 items passed, 300 s
    PASS  corners      18 of 18 items passed, 311 s
    PASS  coverage     3 of 3 items passed, 388 s
    PASS  clocks       32 of 32 items passed, 482 s
    PASS  constrained  33 of 33 items passed, 484 s
    PASS  exceptions   3 of 3 items passed, 486 s
    PASS  power        4 of 4 items passed, 519 s
    PASS  sdc          43 of 43 items passed, 519 s
    PASS  rtl          6 of 6 items passed, 540 s
    PASS  macros       11 of 11 items passed, 548 s
    PASS  gatesim      16 of 16 items passed, 549 s
    PASS  ir           3 of 3 items passed, 665 s
    PASS  routing      6 of 6 items passed, 742 s
    PASS  drc          3 of 3 items passed, 1359 s
    PASS  lvs          11 of 11 items passed, 1396 s
    PASS  mutants      2 of 2 items passed, 1635 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN mfe_top (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record
