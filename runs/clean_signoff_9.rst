Sign-off of the TopMetal2 lines from clean checkouts
===================================================

Clean checkouts M and N repeated ``make -j2 signoff THREADS=6`` in fresh clones, with
``build/`` linked to an empty folder. They followed the redraw of the top's TopMetal2 as
lines for the kit's slit rule (top run record 7).

Checkout M
----------

Commit ``7f1cb4d``, from 15:32 UTC on 2026-12-28, beside the working tree's whole run of
the top.

The layouts equalled the working tree's to the bit:

- top DEF ``a1b70c06c46d``, GDS ``00298941d9a1`` and netlist ``5a6862c35e91``;
- slice GDS ``a8f77f7cd324``, as in checkouts E to K.

The verdicts were::

    SIGNOFF PASS mfe_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL mfe_top (not signed off): 28 passed; failed: ir, record; open: goals; not applicable: frozen, rebuilt, faults

The top's DRC check passed with the kit's extra rules (1,570 s). It failed two other
checks:

- ``ir`` stopped with ``power.sources: ['TopMetal2', 16.0, 2757.34] lies on no wire of
  VDD_AON``. The configuration still gave the taps' old places.
- ``record`` found the new layout's wire length and excepted endpoints off
  ``runs/signoff.csv``.

Both are traced and mended in top run record 7 (commits ``fdb5384`` and ``0d8cb3e``),
together with the VSS drop that the mended sources then showed. ``make`` stopped before
the project's own checks.

Checkout N
----------

Commit ``0d8cb3e``, from 17:53 UTC. The top's verdict came at 19:02 UTC, 69 minutes in.

The layouts again equalled the working tree's:

- top DEF ``a1dc2881e28b``, GDS ``795c5e78bcd0`` and netlist ``5a6862c35e91``;
- slice GDS ``a8f77f7cd324``.

The verdicts were::

    SIGNOFF PASS mfe_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN mfe_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

The top's one open item is the outline goal: ``die_area_um2`` is 9.598 mm2 against 9.0,
listed in ``signoff/pending``. Its DRC check ran 862 rules, the main deck and the maximal
deck in six parts, with 0 errors in every part; ``Rule Slt.c.TM2: 0 error(s)``.

Setup and hold slack (ns) by mode and corner, from both ``report.json`` files:

======================  ===========  ===========  ===========  ==========  ==========  ==========
Level, mode             Setup slow   Setup typ    Setup fast   Hold slow   Hold typ    Hold fast
======================  ===========  ===========  ===========  ==========  ==========  ==========
Top, func               +0.140       +1.383       +2.050       +0.259      +0.155      +0.096
Top, sw_off             +0.175       +1.383       +2.050       +0.259      +0.155      +0.096
Top, shift              +0.898       +3.077       +4.254       +0.259      +0.155      +0.096
Top, mbist              +0.140       +1.383       +2.050       +0.259      +0.155      +0.096
Slice, func             +0.032       +1.061       +1.485       +0.362      +0.200      +0.115
Slice, shift            +18.471      +19.002      +19.295      +0.362      +0.200      +0.115
Slice, mbist            +0.032       +1.061       +1.485       +0.362      +0.200      +0.115
======================  ===========  ===========  ===========  ==========  ==========  ==========

The slice's slow-corner and hold figures equal checkout K's. Its setup at typ and fast,
and in shift mode at slow, equal those of run record ``clean_signoff_4`` and checkout I
on the same GDS, not the higher figures that checkouts J and K read. The difference was
not traced.

Other figures of the top:

- 379.49 mW at the typical corner on the ``workload`` run;
- static drops ``VDD_AON`` 0.10%, ``VDD_SW`` 0.27% and ``VSS`` 0.49%, the last at
  ``clkbuf_6_5_0_clk_pix`` in the east column;
- coverage 99.3% of lines and 96.3% of branches;
- 3.091 m of wire.

The slice: 84.61 mW, ``VDD_SW`` 0.41% and ``VSS`` 0.49%, coverage 100% and 99.3%.

Mutants in the whole runs:

- top: 28 of 30, one other proved equivalent, and 15 of 20 in control;
- slice: 27 of 30, four others proved equivalent, and 19 of 20 in control.

The project's own checks then ran in the same ``make`` call, which ended with exit
status 0 after 94 minutes (17:53 to 19:28 UTC):

- ``make gate-checks``: 5 passed, 0 failed (input gates, scan, reset from unknown,
  power cycles in 506 s, BIST through the TAP).
- ``make check-tm2-top``: 38 wide TopMetal2 parts, every close pair at 5.000 um, TM2.bR
  PASS. ``make check-tm2-slice``: no TopMetal2 in the slice, PASS.
- ``make check-antenna-top`` and ``make check-antenna-slice``: 0 markers each (1,514 s
  and 658 s).
- ``make flat-timing``: PASS, 8 sessions. Registers +0.031 ns setup (inside slice 0's
  matcher) and +0.096 ns hold (a table's byte mask input); ports +0.144 ns setup and
  +0.177 ns hold; slice boundaries +0.219 ns setup and +0.287 ns hold. The top's own
  worst setup, +0.142 ns, runs from the clamp register ``u_power.clamp_q`` into
  ``u_threshold.count_hold``.

``make handoff`` there first failed its LEF check on 14 items:

- 13 ``VDD_SW`` ports on TopMetal2, such as (1815.12,112;1831.79,2734.34), that were not
  on TopMetal2 shapes of the GDS;
- 401 TopMetal2 shapes outside the LEF.

The LEF writer printed coordinates in Python's general format, which keeps six digits.
So the slice straps' new 16.665 um lines, with edges such as 1831.785 um, came out 5 nm
off. With the writer mended (commit ``ac75489``, pulled into the checkout), ``make
handoff`` wrote 52 files with 0 misses, and ``make test-handoff`` passed 10 of 10. The
hand-off's IR table gives ``VSS`` into a slice at 0.877% (the top's drop at the slice's
pin and the slice's own), against 1.6% for the two levels together.

CI beside N, at commit ``adc7e34`` (the run records of top run 7 on top of N's commit):
10 passed, 0 failed, 22.8 minutes wall (top function 22.8, slice function 10.6, flow
5.7).
