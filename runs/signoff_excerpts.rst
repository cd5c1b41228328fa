Sign-off runs: summary lines
============================

These are the per-check lines of whole sign-off runs of each level, as the ``signoff``
command printed them, newest first.

Clean checkout N (commit 0d8cb3e)
---------------------------------

``make -j2 signoff THREADS=6`` from a clean checkout after the TopMetal2 grid was laid as
lines for the kit's slit rule, with the VSS taps spread (top run record 7, run record
``clean_signoff_9``). The top's DRC check runs the kit's extra rules. Slice, run
``mfe_slice``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  placement    3 of 3 items passed, 35 s
    PASS  antenna      1 of 1 items passed, 81 s
    PASS  grid         7 of 7 items passed, 88 s
    PASS  crossings    4 of 4 items passed, 94 s
    PASS  bench        14 of 14 items passed, 327 s
    PASS  equiv        6 of 6 items passed, 381 s
    PASS   final: checks present
    PASS   final unplaced_instances 0
    PASS   final illegal_macros 0
    PASS   final unconnected_supply_pins 0
    PASS   final unrouted_nets 0
    PASS   final router_violations 0
    PASS   final antenna_violations 0
    PASS   final wiring_faults 0
    PASS   final setup_wns_slow 0.074
    PASS   final hold_wns_slow 0.279
    PASS   final setup_wns_fast 1.998
    PASS   final hold_wns_fast 0.103
    PASS  electrical   28 of 28 items passed, 500 s
    PASS  parasitics   3 of 3 items passed, 501 s
    PASS  corners      15 of 15 items passed, 502 s
    PASS  slack        63 of 63 items passed, 502 s
    PASS  coverage     3 of 3 items passed, 573 s
    PASS  lvs          11 of 11 items passed, 640 s
    PASS  routing      6 of 6 items passed, 784 s
    PASS  macros       11 of 11 items passed, 836 s
    PASS  exceptions   3 of 3 items passed, 899 s
    PASS  constrained  26 of 26 items passed, 899 s
    PASS  clocks       15 of 15 items passed, 899 s
    PASS  sdc          29 of 29 items passed, 900 s
    PASS  power        3 of 3 items passed, 910 s
    PASS  ir           2 of 2 items passed, 1184 s
    PASS  rtl          7 of 7 items passed, 1254 s
    PASS  gatesim      22 of 22 items passed, 1533 s
    PASS  mutants      2 of 2 items passed, 1935 s
    PASS  drc          3 of 3 items passed, 2012 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS mfe_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top, run ``mfe_top``. ``goals`` holds the die area of 9.598 mm2 against 9.0 mm2, listed in
``signoff/pending``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    6 of 6 items passed, 14 s
    PASS  antenna      1 of 1 items passed, 74 s
    PASS  placement    3 of 3 items passed, 80 s
    PASS  grid         9 of 9 items passed, 158 s
    PASS  equiv        6 of 6 items passed, 172 s
    PASS  crossings    14 of 14 items passed, 266 s
    PASS  parasitics   3 of 3 items passed, 419 s
    PASS  electrical   37 of 37 items passed, 429 s
    PASS  corners      18 of 18 items passed, 436 s
    PASS  slack        93 of 93 items passed, 442 s
    PASS  macros       11 of 11 items passed, 472 s
    PASS  bench        16 of 16 items passed, 538 s
    PASS  rtl          6 of 6 items passed, 649 s
    PASS  routing      6 of 6 items passed, 655 s
    PASS  power        4 of 4 items passed, 698 s
    PASS  clocks       32 of 32 items passed, 748 s
    PASS  constrained  33 of 33 items passed, 748 s
    PASS  exceptions   3 of 3 items passed, 748 s
    PASS  sdc          43 of 43 items passed, 750 s
    PASS  coverage     3 of 3 items passed, 750 s
    PASS  gatesim      24 of 24 items passed, 776 s
    PASS  ir           3 of 3 items passed, 894 s
    PASS  lvs          11 of 11 items passed, 1151 s
    PASS  drc          3 of 3 items passed, 1606 s
    PASS  mutants      2 of 2 items passed, 2026 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        2 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN mfe_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

Clean checkout K (commit 24c1ddf)
---------------------------------

``make -j2 signoff THREADS=6`` from a clean checkout after the port mends (run record
``clean_signoff_8``). Slice, run ``mfe_slice``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  bench        14 of 14 items passed, 84 s
    PASS  antenna      1 of 1 items passed, 93 s
    PASS  crossings    4 of 4 items passed, 94 s
    PASS  placement    3 of 3 items passed, 95 s
    PASS  grid         7 of 7 items passed, 110 s
    PASS  parasitics   3 of 3 items passed, 290 s
    PASS  equiv        6 of 6 items passed, 293 s
    PASS  electrical   28 of 28 items passed, 294 s
    PASS  corners      15 of 15 items passed, 305 s
    PASS  slack        63 of 63 items passed, 312 s
    PASS  coverage     3 of 3 items passed, 521 s
    PASS  lvs          11 of 11 items passed, 594 s
    PASS  routing      6 of 6 items passed, 643 s
    PASS  power        3 of 3 items passed, 681 s
    PASS  exceptions   3 of 3 items passed, 738 s
    PASS  constrained  26 of 26 items passed, 738 s
    PASS  clocks       15 of 15 items passed, 738 s
    PASS  sdc          29 of 29 items passed, 739 s
    PASS  macros       11 of 11 items passed, 781 s
    PASS  rtl          7 of 7 items passed, 1045 s
    PASS  gatesim      22 of 22 items passed, 1205 s
    PASS  ir           2 of 2 items passed, 1222 s
    PASS  drc          3 of 3 items passed, 1543 s
    PASS  mutants      2 of 2 items passed, 1599 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS mfe_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top, run ``mfe_top``. ``goals`` holds the die area of 9.598 mm2 against 9.0 mm2, listed in
``signoff/pending``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  structure    6 of 6 items passed, 15 s
    PASS  antenna      1 of 1 items passed, 67 s
    PASS  placement    3 of 3 items passed, 72 s
    PASS  equiv        6 of 6 items passed, 100 s
    PASS  crossings    14 of 14 items passed, 105 s
    PASS  grid         9 of 9 items passed, 187 s
    PASS  bench        16 of 16 items passed, 349 s
    PASS  parasitics   3 of 3 items passed, 434 s
    PASS  electrical   37 of 37 items passed, 446 s
    PASS  slack        93 of 93 items passed, 460 s
    PASS  corners      18 of 18 items passed, 465 s
    PASS  rtl          6 of 6 items passed, 484 s
    PASS  power        4 of 4 items passed, 507 s
    PASS  macros       11 of 11 items passed, 527 s
    PASS  routing      6 of 6 items passed, 638 s
    PASS  ir           3 of 3 items passed, 762 s
    PASS  coverage     3 of 3 items passed, 762 s
    PASS  gatesim      24 of 24 items passed, 796 s
    PASS  clocks       32 of 32 items passed, 966 s
    PASS  exceptions   3 of 3 items passed, 968 s
    PASS  constrained  33 of 33 items passed, 969 s
    PASS  sdc          43 of 43 items passed, 1077 s
    PASS  drc          3 of 3 items passed, 1319 s
    PASS  lvs          11 of 11 items passed, 1397 s
    PASS  mutants      2 of 2 items passed, 2003 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        2 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN mfe_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

Clean checkout J (commit d60b2a2) failed the top on these lines, mended in commit 24c1ddf
(top run record 6)::

    FAIL  electrical   33 of 37 items passed, 422 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst _14008_/A2 2.535 ns (at most 2.507), _15029_/A1 2.535 ns (at most 2.507)
    FAIL  record       18 of 20 items passed, 0 s
            fail excepted_endpoints: 6124, recorded as 6108 (within 0.02)
            fail wire_length_um: 3.0061e+06, recorded as 2.6871e+06 (within 5.37e+04)
    SIGNOFF FAIL mfe_top (not signed off): 28 passed; failed: electrical, record; open: goals; not applicable: frozen, rebuilt, faults

Working tree at commit d5e3fa2
------------------------------

The runs below were made in the working tree, on the layouts that ``make gds-slice
abstract-slice gds-top THREADS=6`` built then.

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

Clean checkout D (commit bacf82e)
---------------------------------

The per-check lines of both whole runs of ``make signoff THREADS=6`` from a clean checkout
(run record ``clean_signoff_2``), with the slice testbench as the slice's main bench. Only the
notes on coverage, mutants and open items are kept.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 28 s
    PASS  bench        12 of 12 items passed, 36 s
    PASS  placement    3 of 3 items passed, 53 s
    PASS  antenna      1 of 1 items passed, 82 s
    PASS  crossings    4 of 4 items passed, 91 s
    PASS  equiv        6 of 6 items passed, 112 s
    PASS  grid         7 of 7 items passed, 185 s
    PASS  routing      6 of 6 items passed, 332 s
    PASS  parasitics   3 of 3 items passed, 486 s
    PASS  corners      15 of 15 items passed, 487 s
    PASS  electrical   28 of 28 items passed, 487 s
    PASS  slack        63 of 63 items passed, 487 s
    PASS  lvs          11 of 11 items passed, 743 s
    PASS  macros       11 of 11 items passed, 789 s
    PASS  power        3 of 3 items passed, 835 s
    PASS  coverage     3 of 3 items passed, 855 s
            note: lines: 100.0% by the design's own bench alone, which is what binds at a release
            note: branches: 99.3% by the design's own bench alone, which is what binds at a release
    PASS  exceptions   3 of 3 items passed, 857 s
    PASS  constrained  26 of 26 items passed, 857 s
    PASS  clocks       15 of 15 items passed, 857 s
    PASS  sdc          29 of 29 items passed, 858 s
    PASS  rtl          7 of 7 items passed, 1056 s
    PASS  gatesim      18 of 18 items passed, 1174 s
    PASS  ir           2 of 2 items passed, 1196 s
    PASS  mutants      2 of 2 items passed, 1575 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: survivor 1 (all): rtl/slice_accum.sv:63: bit 0 of a constant inverted in 'end else if (bist_start) begin', in the logic of u_accum.active_valid
            note: survivor 17 (all): rtl/slice_matcher.sv:202: '!request_edge' stuck at 1 in 'request_valid && !request_edge', in the logic of u_matcher.fetch_in_flight
            note: survivor 19 (all): rtl/slice_matcher.sv:289: u_matcher.edge_state[0] stuck at 1 in 'EDGE_SEND: begin', in the logic of u_matcher.edge_ready (Yosys's $eq, pin A, bit 0 of 2)
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
            note: survivor 103 (control): rtl/slice_matcher.sv:202: u_matcher.fetch_in_flight stuck at 0
    PASS  drc          3 of 3 items passed, 1604 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS mfe_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    6 of 6 items passed, 12 s
    PASS  placement    3 of 3 items passed, 19 s
    PASS  antenna      1 of 1 items passed, 58 s
    PASS  crossings    14 of 14 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 185 s
    PASS  bench        12 of 12 items passed, 274 s
    PASS  parasitics   3 of 3 items passed, 309 s
    PASS  electrical   37 of 37 items passed, 325 s
    PASS  corners      18 of 18 items passed, 328 s
    PASS  slack        93 of 93 items passed, 337 s
    PASS  grid         9 of 9 items passed, 454 s
    PASS  power        4 of 4 items passed, 559 s
    PASS  coverage     3 of 3 items passed, 577 s
            note: lines: 99.3% by the design's own bench alone, which is what binds at a release
            note: branches: 96.3% by the design's own bench alone, which is what binds at a release
    PASS  clocks       32 of 32 items passed, 659 s
    PASS  exceptions   3 of 3 items passed, 661 s
    PASS  constrained  33 of 33 items passed, 662 s
    PASS  macros       11 of 11 items passed, 670 s
    PASS  rtl          6 of 6 items passed, 671 s
    PASS  sdc          43 of 43 items passed, 676 s
    PASS  gatesim      16 of 16 items passed, 688 s
    PASS  routing      6 of 6 items passed, 701 s
    PASS  ir           3 of 3 items passed, 751 s
    PASS  drc          3 of 3 items passed, 1356 s
    PASS  lvs          11 of 11 items passed, 1502 s
    PASS  mutants      2 of 2 items passed, 1986 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: survivor 12 (all): rtl/mfe_window.sv:200: u_window.active stuck at 1 as the condition of 'active ? (!last_frame || can_start) : can_start', in the logic of u_window.start_pulse
            note: survivor 25 (all): rtl/slice_matcher.sv:202: '!tag_edge[0]' stuck at 1, in the logic of u_slice1.u_matcher.fetch_in_flight
            note: control: 75.0% by the design's own bench alone, which is what binds at a release
            note: survivor 97 (control): rtl/slice_matcher.sv:676: u_slice1.u_matcher.finalist_valid is never reset
            note: survivor 99 (control): rtl/mfe_slice.sv:294: u_slice1.transit_sol is never reset
            note: survivor 104 (control): rtl/slice_mbist.sv:73: u_slice0.u_mbist.u_march_map.done stuck at 1 in 'buffer_done && map_done', in the logic of u_slice0.u_mbist.done
            note: survivor 106 (control): rtl/mfe_threshold.sv:179: '&count_seen' stuck at 1, in the logic of u_threshold.complete
            note: survivor 110 (control): rtl/slice_matcher.sv:709: '!clear' stuck at 1 in 'finalist_valid && !clear', in the logic of u_slice1.u_matcher.mv_valid
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 9.5983e+06 (at most 9e+06) [open: the data-flow floorplan's die is 3372.17 x 2846.34 um (9.598 mm2) against 9.0 mm2; the 9.0 mm2 outline assumes the top at 64% of its own area, which three distinct floorplans missed (see check_floorplan_top_utilization and top run 5)]
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN mfe_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

Clean checkout E (commit 658b283)
---------------------------------

The mutant, gate-level and verdict lines of both whole runs of ``make -j2 signoff THREADS=6`` from
a clean checkout (run record ``clean_signoff_3``), with the slice testbench's ``afterbist`` run.
The other check lines equal clean checkout D's above.

::

    PASS  gatesim      20 of 20 items passed, 1552 s
    PASS  mutants      2 of 2 items passed, 1932 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: survivor 9 (all): rtl/mfe_sram_256x64.sv:45: u_accum.u_map0_hi.rdata is never reset
            note: survivor 17 (all): rtl/slice_matcher.sv:202: '!request_edge' stuck at 1 in 'request_valid && !request_edge', in the logic of u_matcher.fetch_in_flight
            note: survivor 19 (all): rtl/slice_matcher.sv:289: u_matcher.edge_state[0] stuck at 1 in 'EDGE_SEND: begin', in the logic of u_matcher.edge_ready (Yosys's $eq, pin A, bit 0 of 2)
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
            note: survivor 103 (control): rtl/slice_matcher.sv:202: u_matcher.fetch_in_flight stuck at 0
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS mfe_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  gatesim      16 of 16 items passed, 733 s
    PASS  mutants      2 of 2 items passed, 1888 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: survivor 12 (all): rtl/mfe_window.sv:200: u_window.active stuck at 1 as the condition of 'active ? (!last_frame || can_start) : can_start', in the logic of u_window.start_pulse
            note: survivor 25 (all): rtl/slice_matcher.sv:202: '!tag_edge[0]' stuck at 1, in the logic of u_slice1.u_matcher.fetch_in_flight
            note: control: 75.0% by the design's own bench alone, which is what binds at a release
            note: survivor 97 (control): rtl/slice_matcher.sv:676: u_slice1.u_matcher.finalist_valid is never reset
            note: survivor 99 (control): rtl/mfe_slice.sv:294: u_slice1.transit_sol is never reset
            note: survivor 104 (control): rtl/slice_mbist.sv:73: u_slice0.u_mbist.u_march_map.done stuck at 1 in 'buffer_done && map_done', in the logic of u_slice0.u_mbist.done
            note: survivor 106 (control): rtl/mfe_threshold.sv:179: '&count_seen' stuck at 1, in the logic of u_threshold.complete
            note: survivor 110 (control): rtl/slice_matcher.sv:709: '!clear' stuck at 1 in 'finalist_valid && !clear', in the logic of u_slice1.u_matcher.mv_valid
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 9.5983e+06 (at most 9e+06) [open: the data-flow floorplan's die is 3372.17 x 2846.34 um (9.598 mm2) against 9.0 mm2; the 9.0 mm2 outline assumes the top at 64% of its own area, which three distinct floorplans missed (see check_floorplan_top_utilization and top run 5)]
    SIGNOFF OPEN mfe_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

Release runs in clean checkout E
--------------------------------

The mutant, goal, level and verdict lines of both ``--release`` runs (run record ``clean_signoff_3``).

::

    PASS  mutants      2 of 2 items passed, 1022 s
            note: survivor 3 (all): rtl/mfe_march.sv:74: bit 2 of a constant inverted in 'element != 3'(LAST_ELEMENT)', in the logic of u_mbist.u_march_buffer.running (Yosys's $ne, pin B, bit 2 of 3)
            note: survivor 9 (all): rtl/mfe_sram_256x64.sv:45: u_accum.u_map0_hi.rdata is never reset
            note: survivor 17 (all): rtl/slice_matcher.sv:202: '!request_edge' stuck at 1 in 'request_valid && !request_edge', in the logic of u_matcher.fetch_in_flight
            note: survivor 19 (all): rtl/slice_matcher.sv:289: u_matcher.edge_state[0] stuck at 1 in 'EDGE_SEND: begin', in the logic of u_matcher.edge_ready (Yosys's $eq, pin A, bit 0 of 2)
            note: survivor 103 (control): rtl/slice_matcher.sv:202: u_matcher.fetch_in_flight stuck at 0
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS mfe_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FAIL  mutants      1 of 2 items passed, 1723 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); see /var/cache/ayutthaya-mfe/cleanE_build/release/mfe_top/mutants/mutants.csv
            note: survivor 11 (all): rtl/mfe_clamp.sv:13: u_clamp_out0.en stuck at 1 at pin B of u_clamp_out0.g_bit[48].u_and
            note: survivor 12 (all): rtl/mfe_window.sv:200: u_window.active stuck at 1 as the condition of 'active ? (!last_frame || can_start) : can_start', in the logic of u_window.start_pulse
            note: survivor 21 (all): rtl/mfe_clock_gate.sv:11: u_iso_in0.in[38] inverted at pin SCE of u_slice_cg3.u_icg
            note: survivor 24 (all): rtl/mfe_march.sv:84: u_slice2.u_mbist.u_march_map.command_value inverted
            note: survivor 25 (all): rtl/slice_matcher.sv:202: '!tag_edge[0]' stuck at 1, in the logic of u_slice1.u_matcher.fetch_in_flight
            note: survivor 97 (control): rtl/slice_matcher.sv:676: u_slice1.u_matcher.finalist_valid is never reset
            note: survivor 99 (control): rtl/mfe_slice.sv:294: u_slice1.transit_sol is never reset
            note: survivor 104 (control): rtl/slice_mbist.sv:73: u_slice0.u_mbist.u_march_map.done stuck at 1 in 'buffer_done && map_done', in the logic of u_slice0.u_mbist.done
            note: survivor 106 (control): rtl/mfe_threshold.sv:179: '&count_seen' stuck at 1, in the logic of u_threshold.complete
            note: survivor 110 (control): rtl/slice_matcher.sv:709: '!clear' stuck at 1 in 'finalist_valid && !clear', in the logic of u_slice1.u_matcher.mv_valid
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 9.5983e+06 (at most 9e+06) [open: the data-flow floorplan's die is 3372.17 x 2846.34 um (9.598 mm2) against 9.0 mm2; the 9.0 mm2 outline assumes the top at 64% of its own area, which three distinct floorplans missed (see check_floorplan_top_utilization and top run 5)]
    SIGNOFF FAIL mfe_top (not signed off): 29 passed; failed: mutants, goals; not applicable: frozen, rebuilt, faults

Clean checkout F (commit fc33154)
---------------------------------

The gate-level, mutant and verdict lines of both whole runs of ``make -j2 signoff THREADS=6``
from a clean checkout (run record ``clean_signoff_4``), with the slice testbench's ``idlebist`` run.

::

    PASS  gatesim      22 of 22 items passed, 1486 s
    PASS  mutants      2 of 2 items passed, 1894 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: survivor 9 (all): rtl/mfe_sram_256x64.sv:45: u_accum.u_map0_hi.rdata is never reset
            note: survivor 17 (all): rtl/slice_matcher.sv:202: '!request_edge' stuck at 1 in 'request_valid && !request_edge', in the logic of u_matcher.fetch_in_flight
            note: survivor 19 (all): rtl/slice_matcher.sv:289: u_matcher.edge_state[0] stuck at 1 in 'EDGE_SEND: begin', in the logic of u_matcher.edge_ready (Yosys's $eq, pin A, bit 0 of 2)
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
            note: survivor 103 (control): rtl/slice_matcher.sv:202: u_matcher.fetch_in_flight stuck at 0
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS mfe_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  gatesim      16 of 16 items passed, 680 s
    PASS  mutants      2 of 2 items passed, 1926 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: survivor 12 (all): rtl/mfe_window.sv:200: u_window.active stuck at 1 as the condition of 'active ? (!last_frame || can_start) : can_start', in the logic of u_window.start_pulse
            note: survivor 25 (all): rtl/slice_matcher.sv:202: '!tag_edge[0]' stuck at 1, in the logic of u_slice1.u_matcher.fetch_in_flight
            note: control: 75.0% by the design's own bench alone, which is what binds at a release
            note: survivor 97 (control): rtl/slice_matcher.sv:676: u_slice1.u_matcher.finalist_valid is never reset
            note: survivor 99 (control): rtl/mfe_slice.sv:294: u_slice1.transit_sol is never reset
            note: survivor 104 (control): rtl/slice_mbist.sv:73: u_slice0.u_mbist.u_march_map.done stuck at 1 in 'buffer_done && map_done', in the logic of u_slice0.u_mbist.done
            note: survivor 106 (control): rtl/mfe_threshold.sv:179: '&count_seen' stuck at 1, in the logic of u_threshold.complete
            note: survivor 110 (control): rtl/slice_matcher.sv:709: '!clear' stuck at 1 in 'finalist_valid && !clear', in the logic of u_slice1.u_matcher.mv_valid
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 9.5983e+06 (at most 9e+06) [open: the data-flow floorplan's die is 3372.17 x 2846.34 um (9.598 mm2) against 9.0 mm2; the 9.0 mm2 outline assumes the top at 64% of its own area, which three distinct floorplans missed (see check_floorplan_top_utilization and top run 5)]
    SIGNOFF OPEN mfe_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

Release runs in clean checkout F
--------------------------------

The mutant, level and verdict lines of the three ``--release`` runs: the slice at ``-j 6``, the top,
and the slice again at ``-j 2`` (run record ``clean_signoff_4``).

::

    FAIL  mutants      1 of 2 items passed, 992 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent); see /var/cache/ayutthaya-mfe/cleanF_build/release/mfe_slice/mutants/mutants.csv
            note: survivor 3 (all): rtl/mfe_march.sv:74: bit 2 of a constant inverted in 'element != 3'(LAST_ELEMENT)', in the logic of u_mbist.u_march_buffer.running (Yosys's $ne, pin B, bit 2 of 3)
            note: survivor 9 (all): rtl/mfe_sram_256x64.sv:45: u_accum.u_map0_hi.rdata is never reset
            note: survivor 11 (all): rtl/slice_lane.sv:86: u_lane[2].u_filter.product_low_a[49] stuck at 0 (Yosys's $aldff, pin Q, bit 1 of 16)
            note: survivor 17 (all): rtl/slice_matcher.sv:202: '!request_edge' stuck at 1 in 'request_valid && !request_edge', in the logic of u_matcher.fetch_in_flight
            note: survivor 19 (all): rtl/slice_matcher.sv:289: u_matcher.edge_state[0] stuck at 1 in 'EDGE_SEND: begin', in the logic of u_matcher.edge_ready (Yosys's $eq, pin A, bit 0 of 2)
            note: survivor 103 (control): rtl/slice_matcher.sv:202: u_matcher.fetch_in_flight stuck at 0
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF FAIL mfe_slice (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
    FAIL  mutants      1 of 2 items passed, 1871 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); see /var/cache/ayutthaya-mfe/cleanF_build/release/mfe_top/mutants/mutants.csv
            note: survivor 11 (all): rtl/mfe_clamp.sv:13: u_clamp_out0.en stuck at 1 at pin B of u_clamp_out0.g_bit[48].u_and
            note: survivor 12 (all): rtl/mfe_window.sv:200: u_window.active stuck at 1 as the condition of 'active ? (!last_frame || can_start) : can_start', in the logic of u_window.start_pulse
            note: survivor 21 (all): rtl/mfe_clock_gate.sv:11: u_iso_in0.in[38] inverted at pin SCE of u_slice_cg3.u_icg
            note: survivor 24 (all): rtl/mfe_march.sv:84: u_slice2.u_mbist.u_march_map.command_value inverted
            note: survivor 25 (all): rtl/slice_matcher.sv:202: '!tag_edge[0]' stuck at 1, in the logic of u_slice1.u_matcher.fetch_in_flight
            note: survivor 97 (control): rtl/slice_matcher.sv:676: u_slice1.u_matcher.finalist_valid is never reset
            note: survivor 99 (control): rtl/mfe_slice.sv:294: u_slice1.transit_sol is never reset
            note: survivor 104 (control): rtl/slice_mbist.sv:73: u_slice0.u_mbist.u_march_map.done stuck at 1 in 'buffer_done && map_done', in the logic of u_slice0.u_mbist.done
            note: survivor 106 (control): rtl/mfe_threshold.sv:179: '&count_seen' stuck at 1, in the logic of u_threshold.complete
            note: survivor 110 (control): rtl/slice_matcher.sv:709: '!clear' stuck at 1 in 'finalist_valid && !clear', in the logic of u_slice1.u_matcher.mv_valid
    FAIL  levels       0 of 1 items passed, 0 s
            fail mfe_slice: /var/cache/ayutthaya-mfe/cleanF_build/release/mfe_slice/report.json says FAIL
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 9.5983e+06 (at most 9e+06) [open: the data-flow floorplan's die is 3372.17 x 2846.34 um (9.598 mm2) against 9.0 mm2; the 9.0 mm2 outline assumes the top at 64% of its own area, which three distinct floorplans missed (see check_floorplan_top_utilization and top run 5)]
    SIGNOFF FAIL mfe_top (not signed off): 28 passed; failed: mutants, levels, goals; not applicable: frozen, rebuilt, faults
    PASS  mutants      2 of 2 items passed, 2870 s
            note: survivor 3 (all): rtl/mfe_march.sv:74: bit 2 of a constant inverted in 'element != 3'(LAST_ELEMENT)', in the logic of u_mbist.u_march_buffer.running (Yosys's $ne, pin B, bit 2 of 3)
            note: survivor 9 (all): rtl/mfe_sram_256x64.sv:45: u_accum.u_map0_hi.rdata is never reset
            note: survivor 17 (all): rtl/slice_matcher.sv:202: '!request_edge' stuck at 1 in 'request_valid && !request_edge', in the logic of u_matcher.fetch_in_flight
            note: survivor 19 (all): rtl/slice_matcher.sv:289: u_matcher.edge_state[0] stuck at 1 in 'EDGE_SEND: begin', in the logic of u_matcher.edge_ready (Yosys's $eq, pin A, bit 0 of 2)
            note: survivor 103 (control): rtl/slice_matcher.sv:202: u_matcher.fetch_in_flight stuck at 0
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS mfe_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

Clean checkout G (commit 9dfebd9)
---------------------------------

The gate-level, mutant and verdict lines of both whole runs of ``make -j2 signoff THREADS=6``
from a clean checkout (run record ``clean_signoff_5``), with BIST with the stream stopped at
the end of the top bench's ``power`` run. The power and drop lines of the BIST windows are in
run record ``power_workload``.

::

    PASS  gatesim      22 of 22 items passed, 1464 s
    PASS  mutants      2 of 2 items passed, 1966 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: survivor 9 (all): rtl/mfe_sram_256x64.sv:45: u_accum.u_map0_hi.rdata is never reset
            note: survivor 11 (all): rtl/slice_lane.sv:86: u_lane[2].u_filter.product_low_a[49] stuck at 0 (Yosys's $aldff, pin Q, bit 1 of 16)
            note: survivor 17 (all): rtl/slice_matcher.sv:202: '!request_edge' stuck at 1 in 'request_valid && !request_edge', in the logic of u_matcher.fetch_in_flight
            note: survivor 19 (all): rtl/slice_matcher.sv:289: u_matcher.edge_state[0] stuck at 1 in 'EDGE_SEND: begin', in the logic of u_matcher.edge_ready (Yosys's $eq, pin A, bit 0 of 2)
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
            note: survivor 103 (control): rtl/slice_matcher.sv:202: u_matcher.fetch_in_flight stuck at 0
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS mfe_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  gatesim      16 of 16 items passed, 1073 s
    PASS  mutants      2 of 2 items passed, 2293 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: survivor 12 (all): rtl/mfe_window.sv:200: u_window.active stuck at 1 as the condition of 'active ? (!last_frame || can_start) : can_start', in the logic of u_window.start_pulse
            note: survivor 25 (all): rtl/slice_matcher.sv:202: '!tag_edge[0]' stuck at 1, in the logic of u_slice1.u_matcher.fetch_in_flight
            note: control: 75.0% by the design's own bench alone, which is what binds at a release
            note: survivor 97 (control): rtl/slice_matcher.sv:676: u_slice1.u_matcher.finalist_valid is never reset
            note: survivor 99 (control): rtl/mfe_slice.sv:294: u_slice1.transit_sol is never reset
            note: survivor 104 (control): rtl/slice_mbist.sv:73: u_slice0.u_mbist.u_march_map.done stuck at 1 in 'buffer_done && map_done', in the logic of u_slice0.u_mbist.done
            note: survivor 106 (control): rtl/mfe_threshold.sv:179: '&count_seen' stuck at 1, in the logic of u_threshold.complete
            note: survivor 110 (control): rtl/slice_matcher.sv:709: '!clear' stuck at 1 in 'finalist_valid && !clear', in the logic of u_slice1.u_matcher.mv_valid
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 9.5983e+06 (at most 9e+06) [open: the data-flow floorplan's die is 3372.17 x 2846.34 um (9.598 mm2) against 9.0 mm2; the 9.0 mm2 outline assumes the top at 64% of its own area, which three distinct floorplans missed (see check_floorplan_top_utilization and top run 5)]
    SIGNOFF OPEN mfe_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

Clean checkout H (commit 4254ae8)
---------------------------------

The gate-level, mutant, goal and verdict lines of both whole runs of ``make -j2 signoff
THREADS=6`` from a clean checkout (run record ``clean_signoff_6``). The survivor notes equal
checkout G's above, line for line.

::

    PASS  gatesim      22 of 22 items passed, 1214 s
    PASS  mutants      2 of 2 items passed, 1923 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS mfe_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  gatesim      16 of 16 items passed, 716 s
    PASS  mutants      2 of 2 items passed, 2130 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 9.5983e+06 (at most 9e+06) [open: the data-flow floorplan's die is 3372.17 x 2846.34 um (9.598 mm2) against 9.0 mm2; the 9.0 mm2 outline assumes the top at 64% of its own area, which three distinct floorplans missed (see check_floorplan_top_utilization and top run 5)]
    SIGNOFF OPEN mfe_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

Release runs in clean checkout H
--------------------------------

The mutant, level, goal and verdict lines of both ``--release`` runs at ``-j 2``, side by
side (run record ``clean_signoff_6``).

::

    PASS  mutants      2 of 2 items passed, 2624 s
            note: survivor 3 (all): rtl/mfe_march.sv:74: bit 2 of a constant inverted in 'element != 3'(LAST_ELEMENT)', in the logic of u_mbist.u_march_buffer.running (Yosys's $ne, pin B, bit 2 of 3)
            note: survivor 9 (all): rtl/mfe_sram_256x64.sv:45: u_accum.u_map0_hi.rdata is never reset
            note: survivor 17 (all): rtl/slice_matcher.sv:202: '!request_edge' stuck at 1 in 'request_valid && !request_edge', in the logic of u_matcher.fetch_in_flight
            note: survivor 19 (all): rtl/slice_matcher.sv:289: u_matcher.edge_state[0] stuck at 1 in 'EDGE_SEND: begin', in the logic of u_matcher.edge_ready (Yosys's $eq, pin A, bit 0 of 2)
            note: survivor 103 (control): rtl/slice_matcher.sv:202: u_matcher.fetch_in_flight stuck at 0
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS mfe_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FAIL  mutants      1 of 2 items passed, 3971 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); see /var/cache/ayutthaya-mfe/cleanH_build/signoff_release/mfe_top/mutants/mutants.csv
            note: survivor 11 (all): rtl/mfe_clamp.sv:13: u_clamp_out0.en stuck at 1 at pin B of u_clamp_out0.g_bit[48].u_and
            note: survivor 12 (all): rtl/mfe_window.sv:200: u_window.active stuck at 1 as the condition of 'active ? (!last_frame || can_start) : can_start', in the logic of u_window.start_pulse
            note: survivor 21 (all): rtl/mfe_clock_gate.sv:11: u_iso_in0.in[38] inverted at pin SCE of u_slice_cg3.u_icg
            note: survivor 24 (all): rtl/mfe_march.sv:84: u_slice2.u_mbist.u_march_map.command_value inverted
            note: survivor 25 (all): rtl/slice_matcher.sv:202: '!tag_edge[0]' stuck at 1, in the logic of u_slice1.u_matcher.fetch_in_flight
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        2 of 3 items passed, 0 s
    SIGNOFF FAIL mfe_top (not signed off): 29 passed; failed: mutants, goals; not applicable: frozen, rebuilt, faults

Clean checkout I
----------------

Verdict lines of the whole runs in ``make signoff`` of clean checkout I (commit ``ef1d242``,
run record ``clean_signoff_7``), the top read from ``build/mfe_top``, and the mutant, level,
goal and verdict lines of its release runs: the slice's and the top's side by side at
``-j 2``, then the slice's again alone.

::

    SIGNOFF PASS mfe_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN mfe_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults
    FAIL  mutants      1 of 2 items passed, 2551 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent); see /var/cache/ayutthaya-mfe/cleanI_build/signoff_release/mfe_slice/mutants/mutants.csv
            note: survivor 3 (all): rtl/mfe_march.sv:74: bit 2 of a constant inverted in 'element != 3'(LAST_ELEMENT)', in the logic of u_mbist.u_march_buffer.running (Yosys's $ne, pin B, bit 2 of 3)
            note: survivor 9 (all): rtl/mfe_sram_256x64.sv:45: u_accum.u_map0_hi.rdata is never reset
            note: survivor 11 (all): rtl/slice_lane.sv:86: u_lane[2].u_filter.product_low_a[49] stuck at 0 (Yosys's $aldff, pin Q, bit 1 of 16)
            note: survivor 17 (all): rtl/slice_matcher.sv:202: '!request_edge' stuck at 1 in 'request_valid && !request_edge', in the logic of u_matcher.fetch_in_flight
            note: survivor 19 (all): rtl/slice_matcher.sv:289: u_matcher.edge_state[0] stuck at 1 in 'EDGE_SEND: begin', in the logic of u_matcher.edge_ready (Yosys's $eq, pin A, bit 0 of 2)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF FAIL mfe_slice (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
    FAIL  mutants      1 of 2 items passed, 4023 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); see /var/cache/ayutthaya-mfe/cleanI_build/signoff_release/mfe_top/mutants/mutants.csv
            note: survivor 11 (all): rtl/mfe_clamp.sv:13: u_clamp_out0.en stuck at 1 at pin B of u_clamp_out0.g_bit[48].u_and
            note: survivor 12 (all): rtl/mfe_window.sv:200: u_window.active stuck at 1 as the condition of 'active ? (!last_frame || can_start) : can_start', in the logic of u_window.start_pulse
            note: survivor 21 (all): rtl/mfe_clock_gate.sv:11: u_iso_in0.in[38] inverted at pin SCE of u_slice_cg3.u_icg
            note: survivor 24 (all): rtl/mfe_march.sv:84: u_slice2.u_mbist.u_march_map.command_value inverted
            note: survivor 25 (all): rtl/slice_matcher.sv:202: '!tag_edge[0]' stuck at 1, in the logic of u_slice1.u_matcher.fetch_in_flight
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        2 of 3 items passed, 0 s
    SIGNOFF FAIL mfe_top (not signed off): 29 passed; failed: mutants, goals; not applicable: frozen, rebuilt, faults
    PASS  mutants      2 of 2 items passed, 2032 s
            note: survivor 3 (all): rtl/mfe_march.sv:74: bit 2 of a constant inverted in 'element != 3'(LAST_ELEMENT)', in the logic of u_mbist.u_march_buffer.running (Yosys's $ne, pin B, bit 2 of 3)
            note: survivor 17 (all): rtl/slice_matcher.sv:202: '!request_edge' stuck at 1 in 'request_valid && !request_edge', in the logic of u_matcher.fetch_in_flight
            note: survivor 19 (all): rtl/slice_matcher.sv:289: u_matcher.edge_state[0] stuck at 1 in 'EDGE_SEND: begin', in the logic of u_matcher.edge_ready (Yosys's $eq, pin A, bit 0 of 2)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS mfe_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
