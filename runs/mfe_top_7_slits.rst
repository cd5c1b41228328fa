TopMetal2 lines for the slit rule
=================================

The kit's extra rules want slits in TopMetal2 wider than 30 um (Slt.c.TM2, "Max.
TopMetal2 width without requiring a slit = 30.00"). The top's grid broke the rule with
its VSS and VDD_AON buses (36 um), its slice straps (60 um for ``VDD_SW``, 70 um for
``VSS``) and the east column's two bars (76.5 um). The top's sign-off ran the kit's main
deck only (``extra_rules`` off in ``signoff/mfe_top.toml``), which has no slit rule, so
its DRC check passed on that layout (top run record 6).

This record gives the new grid, the ECO stage that followed it and the sign-off runs of
the new layout.

Cuts of the old layout
----------------------

Six windows of the top's GDS (``b9b370507eaa``, run 6) were cut out, flattened and run
through the kit's ``ihp-sg13g2.drc`` and ``sg13g2_maximal.drc``. The windows were:

- the SW, NW and SE corners, 400 x 400 um;
- the south edge at x = 950 to 1350 um;
- a channel at x = 1000 to 1300 um;
- the middle of the east column.

The cuts were made with KLayout scripts kept outside the repository. Markers within 3 um
of a cut's edge were set aside, as the cut made them.

The maximal deck found 27 Slt.c.TM2 markers in the six windows, and 6 more in a seventh
window at x = 2220 um. They covered every bus, slice strap and east column bar. The
main deck's only markers inside the windows were ``metal1_pin_Offgrid``, on pins of the
kit's SRAM cell ``RM_IHPSG13_1P_BLDRV``, which flattening brings into the top cell.

The new grid
------------

No TopMetal2 shape is now wider than 25 um (``tm2_widest`` in
``flow/mfe_top/settings.tcl``; commit ``7c13474``):

- The VSS and VDD_AON buses are each two lines of 15.5 um, 5 um apart. The VDD_SW bus
  (24 um) stays one line.
- Each slice strap is three lines 5 um apart, joined by rungs of 10 um every 60 um. The
  middle line lies over the slice's pin. The rungs are shorter than 30 um, so every
  30 um square of a strap keeps a gap.
- The east column's two bars are now 15 um bars of VDD_AON and VSS in turn, as in the
  west column.
- The taps sit on the bus line nearest the die edge.
- Every line edge is on the 5 nm grid. A first try without that left 96 off-grid router
  markers.

The same six windows of the new layout, before ECO rounds 2 and 3, gave 0 markers in the
design from either deck. The only main-deck markers were again ``metal1_pin_Offgrid`` in
``RM_IHPSG13_1P_BLDRV``.

ECO rounds
----------

With the new grid, one ECO round's repair reached +0.066 ns on its estimate. The changed
nets' new routes then left the clamp-enable path to the collector at -0.105 ns. The ECO
stage now repeats its round on the new extraction while setup is under 0.05 ns or hold
misses, at most three rounds (commit ``0061b7d``):

- setup after rounds 1 to 3: -0.105, +0.035 and +0.074 ns;
- hold: +0.103 ns;
- 0 router markers and 0 antenna violations.

Static drop on VSS
------------------

The first whole sign-off run of the new layout stopped the ``ir`` check on the power
sources: ``power.sources: ['TopMetal2', 16.0, 2757.34] lies on no wire of VDD_AON``. The
taps had moved to the outer bus lines, and ``signoff/mfe_top.toml`` still gave the old
bus centres. With the sources on the taps (``build/signoff_ir_top``), the check read::

    fail drop/VSS: 1.0148 % (at most 0.8), 12.2 mV at _13891_ (1153.95, 1421.43)

Before the redraw, VSS had read 0.64% (clean checkout K).

The voltage map places the worst cells in the channel between slices 1 and 2, at 11 to
12 mV all along it. The slices' own VSS pins read 10.1 to 11.2 mV; cells near the taps
read 3.5 to 4.8 mV. The slices draw most of VSS's current, over the 10 um TopMetal1
stubs under the VDD_AON bus. The current map shows the VSS taps at the corners sending
it along the narrower bus lines. The stub nearest the north middle tap carried the most.

Each change below was tried on a copy of the routed DEF, with the sign-off's ``ir``
check alone:

=========================================================  ================
Change                                                     VSS drop
=========================================================  ================
none (redrawn grid, taps at the corners and north middle)  1.015%, 12.2 mV
rungs of 10 um every 60 um between the two bus lines       0.896%, 10.8 mV
rungs, and the taps on the inner bus line                  0.901%, 10.8 mV
rungs, and five taps spread evenly (three north, two       0.489%, 5.86 mV
south)
rungs, and six taps spread evenly                          0.429%, 5.14 mV
=========================================================  ================

Five taps spread evenly keep the rail's five taps. The grid's stage was then changed to
draw the rungs and spread the VSS taps. That changed the placement, and the timing that
follows:

- First, with rungs on both buses: the ECO ended at -0.039 ns. It left 4 router markers,
  at VDD_AON rungs 1.62 um from VDD_AON straps.
- Then, with rungs on the VSS bus only: the ECO's rounds ended at -0.238, -0.916 and
  -1.299 ns. The worst paths ran from the collector's ``lane_word`` to ``head_word`` and
  ``spare_word`` over long nets.

Nothing routes on TopMetal2. So the grid stage was set back to the grid above, and the
ECO stage now makes the supply change after its last routing round (commit
``fdb5384``). It draws 114 rungs on the two VSS buses and puts the five VSS taps at
x = 562.695, 1686.085 and 2809.475 um on the north edge and 843.545 and 2528.630 um on
the south edge (``doc/pin_map.rst``). The ECO's rounds, the netlist (``5a6862c35e91``)
and the timing are those of the grid above. Only TopMetal2 shapes and the VSS taps
differ. The final DEF is ``a1dc2881e28b`` and the GDS ``795c5e78bcd0``.

``make check-tm2-top`` passes on the new GDS, with every close pair of wide lines at
5.000 um.

Sign-off
--------

``signoff/mfe_top.toml`` now runs the kit's extra rules in the top's DRC check
(``extra_rules = true``, commit ``e0b8857``), and names the new taps as the IR check's
power sources. The whole run of the working tree on this layout, ``signoff run
signoff/mfe_top.toml -D top_build=build/mfe_top -j 4`` (``build/signoff/mfe_top``),
gave::

    PASS  drc          3 of 3 items passed, 2339 s
    PASS  ir           3 of 3 items passed, 1656 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN mfe_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

The DRC check ran 862 rules: the main deck and the maximal deck in six parts. Every part
reported 0 errors, ``Rule Slt.c.TM2: 0 error(s)`` among them. As in every top run, the
check holds ``mfe_slice`` and the kit's SRAM as black boxes. The slice's own run, with
its extra rules, passed (SIGNOFF PASS, 30 passed).

Two more windows of the final GDS went through both kit decks with the same KLayout
scripts:

- the south edge at x = 650 to 1050 um, with a new VSS tap and the rungs;
- the north edge at x = 400 to 800 um.

Both gave 0 markers in the design. The main deck again found only
``metal1_pin_Offgrid`` inside the kit's SRAM cells.

The one open item is the outline goal (9.598 mm2 against 9.0), listed in
``signoff/pending`` as before.

=================================  ============  ============
Top figure                         Run 6 (K)     Run 7
=================================  ============  ============
Setup, slow, func and mbist        +0.069 ns     +0.140 ns
Setup, slow, sw_off                +0.138 ns     +0.175 ns
Setup, slow, shift                 +1.726 ns     +0.898 ns
Setup, typ / fast, func            +1.324 /      +1.383 /
                                   +1.989 ns     +2.050 ns
Hold, slow / typ / fast            +0.240 /      +0.259 /
                                   +0.155 /      +0.155 /
                                   +0.096 ns     +0.096 ns
Power, workload, typical           379.82 mW     379.49 mW
``VDD_AON``                        0.15%         0.10%
``VDD_SW``                         0.26%         0.27%
``VSS``                            0.64%         0.49%
Wire                               3.009 m       3.091 m
Mutants, whole run                 28 of 30      28 of 30
DRC rules run                      main deck     main and
                                                 maximal decks
=================================  ============  ============

VSS's worst cell is now in the east column, ``clkbuf_6_5_0_clk_pix`` at (3220.56,
1247.79), at 5.86 mV.

Setup in shift mode fell from +1.726 to +0.898 ns at the slow corner. The flow read the
same fall, from +1.653 to +0.832 ns. It was not traced. It is still the largest setup
margin of the four modes.

``runs/signoff.csv`` holds this layout's figures. The record check passed against them.
They were written from the working tree's first whole run of the routed layout, which
the supply change does not touch.
