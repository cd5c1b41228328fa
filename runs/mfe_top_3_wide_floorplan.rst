Top run 3: the wide floorplan
=============================

The wide floorplan is a variant of the top's, built with ``TOP_VARIANT=wide`` in
``build/mfe_top_wide``. It has a west column of 230 um, channels of 50 um and an east
column of 120 um (``TOP_WEST_COLUMN``, ``TOP_CHANNEL`` and ``TOP_EAST_COLUMN``), with the
settings of ``flow/mfe_top/variant_wide.tcl`` appended to the top's own. The die is
3282.24 x 2903.04 um (1.13:1), and the routed cells fill 40.1% of the top's own
1,549,178 um2. The plan's floorplan stays the default, with its folder, settings and
results unchanged. You run the variant through every stage as follows::

    make gds-top final-top TOP_VARIANT=wide TOP_SLICE_VIEWS_DIR=build/mfe_top/slice_views THREADS=4

The variant reaches a routed, filled GDS merged with the slice's, with no router marker
and no antenna violation. Every mode meets on the flow's extracted wires, and sign-off
misses setup by 0.145 ns on three endpoints (see Sign-off).

Where the 469 edges were
------------------------

The trial of run 2 (west column 230 um, channels 50 um, east column 60 um) was rebuilt as
the variant's first step and gave the same route: 469 gcell edges over capacity after
repair. Gcells over capacity in its congestion report, by region and direction:

===============================  ==========  ==========
Region                           Direction   Gcells
===============================  ==========  ==========
West column                      vertical    1193
Middle channel                   horizontal  835
East column                      vertical    683
Over the slices and elsewhere                345
===============================  ==========  ==========

By layer, in a second route of the same database (479 edges), Metal2 (vertical) and
Metal3 (horizontal) held almost all of it, with a total congestion of 4103 and 3729
against 153 on Metal4, 140 on Metal5 and 62 on TopMetal1. The
worst spot was at 281% of what detailed routing can fill, at (3124.8, 1483.2) um, at the
east end of the middle channel. Three causes were found:

- The east column is 60 um wide, and most of its TopMetal1 is taken by the supply straps
  under its bars. The collector's nets run north and south in it, between the slices'
  east edges at every height and the output pins in the middle of the edge.
- The middle channel holds the collector's FIFO and lane words, 56.6% full of cells, with
  the clock trunk running east along it.
- In the west column, the vertical overflow sits beside the tables (x 120 to 160 um) at
  the ends of the pixel pin span (y 700, 1100 and 1700 um), where the distributor's pixel
  words leave the pin band for the end slices. Metal2 keeps a quarter of its tracks for
  pin access there, although the column is a third full.

Each fix was judged at global route:

=========================================================  ================  ==============
Change                                                     Edges over        func, slow
                                                           capacity          setup (ns)
=========================================================  ================  ==============
Trial: 230 um west, 50 um channels, 60 um east             469               -1.247
East column of 120 um                                      1501              -1.243
And placement density 0.72 to 0.60                         1232              +0.436
Same database, derates of Metal2 and Metal3 0.25 (1)       1344
Same database, derates 0.1 (1)                             431
Same database, derates 0.05 (1)                            301
Same database, no derate (1)                               0
Flow: no derate, east column's bars over its full width    0                 -0.292
And repair on the final routes                             0                 +0.354
=========================================================  ================  ==============

(1) A route only, on the repaired and filled database of the line above. With a derate of
0.05, Metal2 held 297 of the 301 edges, and every edge over its derated capacity still had
free tracks: the reserve itself was what overflowed.

The wider east column ends its overflow (7 gcells in place of 683), and the lower
density spreads the collector out of the middle channel's east end. What was left was
Metal2 beside the tables, which only the derate closes. At 39% of the own area, the
detailed router found pin access without the reserve: it left no marker.

The -1.25 ns at global route
----------------------------

The worst path of the trial ran from the power controller's ``hold`` register, placed at
(1428, 737) um in the south channel, along the clamp enable's buffer tree to
``u_clamp_out3.g_bit[59].u_and`` at the south slice's east edge (3156, 722) um, then
through ``rebuffer7444``, an ``sg13g2_buf_1`` at (3171, 1108) um, to an ``or4`` before
``u_collector.vector_word[24]`` at (3168, 1750) um. The buffer's net spans 640 um. On
placement estimates it has 0.169 pF, on its global route 0.645 pF: the east column had no
vertical track left, so the route went round over the slice on TopMetal1, and the buffer
took 3.04 ns. The other failing path, from the FIFO's read pointer to ``lane_word[1][4]``,
had the same form: an ``sg13g2_buf_1`` with 0.360 pF on a 700 um detour (1.73 ns).

Repair at global route did not see these paths as they were reported. It follows
``repair_design``, whose buffered nets and its own moves are timed on estimated wires
until they are routed again. It started at -0.641 ns where the report gave -1.679 ns,
and it ended at +0.355 ns in its own view. Two changes close it:

- With no overflow left, the detours go, and the path from ``hold`` meets.
- A second repair of setup and hold runs on the final global routes
  (``repair_final_routes``). It started at -0.292 ns (an ``sg13g2_a22oi_1`` of the
  collector's lane mux at 2.86 ns) and met with resized cells alone.

Detailed route and final
------------------------

Three faults, each common to the default flow, stopped the first routed build:

- Four south-edge pins (``tms``, ``tdi``, ``trst_n``, ``pwr_ok``) were placed from the
  span's west end, right over the VSS via stack of a TopMetal1 strap at 130 um on the
  die's first rail, and the router shorted them to VSS. The variant keeps the pins off
  that stack and off the Metal4 stitches at 160 and 200 um (``pin_excludes``).
- Every TopVia2 array of the supply grid was centred off the 5 nm manufacturing grid,
  127,840 router markers. The variant centres them on it (``snap_supply_vias``).
- The kept reset trunk names each net after its buffer, which a Verilog netlist cannot
  hold. The final stage renames the 63 nets apart (``pix_reset_west_3_net``).

The final stage now writes the SPEF at both corners (nominal extraction, wire capacitance
12% up at slow and 12% down at fast) and times every mode on it. At a routed repair
margin of 0.4 ns the collector's lane mux still missed by 0.043 ns at sign-off's
capacitance, so the variant repairs to 0.6 ns.

=====================================  ==========  ==========  ==========  ==========
Stage (slow setup, fast hold)          func (ns)   sw_off      shift       mbist
=====================================  ==========  ==========  ==========  ==========
Clock tree, flow constraints           +0.425
Global route, flow constraints         +0.377
Routed, repair to 0.4 ns               -0.043      -0.043      +0.979      -0.043
Routed, repair to 0.6 ns               +0.238      +0.267      +0.977      +0.267
Routed, gates at pins (committed)      +0.168      +0.295      +1.362      +0.295
Routed, TNS                            0           0           0           0
Routed, hold at slow (1)               +0.264      +0.264      +0.264      +0.264
Routed, hold at fast (1)               +0.093      +0.093      +0.093      +0.093
=====================================  ==========  ==========  ==========  ==========

(1) With the gates at their pins, as committed.

Setup at the fast corner has +2.227 ns. The global route had no gcell edge over
capacity in its first and repaired routes, the router left 0 markers and the antenna
check 0 violations. The GDS holds 2762 cells with the slice's own GDS merged in.

Sign-off
--------

Sign-off ran ``slack``, ``electrical``, ``routing``, ``antenna``, ``placement``,
``macros`` and ``grid`` on the variant's final DEF and GDS, from a copy of
``signoff/mfe_top.toml`` whose files and supply sources are the variant's. Slack, routing,
antenna, placement, macros and grid passed (setup +0.084 ns, hold +0.083 ns). Electrical
failed 25 of 37 items: at the slow corner 54 slice output pins were over their 300 fF
limit (``u_slice3/mv_data[11]`` 520 fF) and 72 pins over the slew limit, and the port
``pwr_ok`` meets logic with no buffer.

The slice pins over their limits belonged to kept nets. Global placement pulls each clamp
towards its loads, up to 1 mm from its pin (``u_clamp_out3.g_bit[46]`` sat 1000 um north
of ``u_slice3/mv_data[11]``), and repair may not buffer a kept net. The variant now moves
every clamp and input gate to its slice pin after global placement and legalizes it there
(``gates_at_pins``), so that the long wire lies behind the clamp, where repair buffers it:

==========================================  ================  ================
Sign-off item                               Gates placed      Gates at pins
                                            freely
==========================================  ================  ================
Electrical items passed                     12 of 37          36 of 37
Slice pins over capacitance, slow           54                0
Pins over slew, slow                        72                0
Setup, worst mode (ns)                      +0.084            -0.145
Hold (ns)                                   +0.083            +0.070
Routing, antenna, placement, macros, grid   pass              pass
==========================================  ================  ================

With the gates at their pins, the flow's final report gives every mode met (func +0.168
ns), but sign-off misses by 0.145 ns on three endpoints in func and mbist, from the power
controller's ``clamp_q`` through a clamp at the north slice's BIST pins to
``u_mbist.slice_fail_q[5]`` at the south end of the west column, where an
``sg13g2_buf_2`` drives 454 fF. A routed repair margin of 0.9 ns in place of 0.6 made it
worse (-0.204 ns, with 7 slew pins over). The flow's timer reads the same 467 fF on that
wire but gives the ``sg13g2_a22oi_1`` at its far end 0.79 ns, where sign-off gives 1.68 ns,
so the flow's report does not see the miss. Buffering every wire over 800 um at global
route left 185 gcell edges over capacity and -0.060 ns there, and was dropped.

Before and after
----------------

===========================================  ==================  ==================
Figure                                       Trial (run 2)       Wide variant
===========================================  ==================  ==================
Die (um)                                     3222.24 x 2903.04   3282.24 x 2903.04
Columns, west and east (um)                  230, 60             230, 120
Own area used                                43.6%               40.1%
Gcell edges over capacity, repaired          469                 0
Global route, func, slow setup (ns)          -1.247              +0.377
Routed, worst mode, slow setup (ns)          not routed          +0.168
Sign-off, slow setup (ns)                    not routed          -0.145
Routed, fast hold (ns)                       not routed          +0.093
Router markers                               not routed          0
===========================================  ==================  ==================

What failed or went unchecked
-----------------------------

- Sign-off misses setup by 0.145 ns in func and mbist, on three paths from
  ``u_power.clamp_q`` through the north slice's clamped BIST outputs to
  ``u_mbist.slice_fail_q``, 2 mm south. The flow's own final report shows them met
  (+0.168 ns), so its extraction reads these long nets lighter than sign-off does.
- The port ``pwr_ok`` meets logic with no buffer (sign-off's port_buffers item): repair
  removes the buffer that placement puts behind it.
- The floorplan leaves the plan: the west column is 230 um (plan 170), the east column
  120 um (plan 60) and the channels 50 um, the plan's upper bound. The own-area
  utilization is 40%, against the plan's 64%.
- The west column's bars still cover its first 169 um, so the cells east of them draw
  their supply along the rails. The supply trial and sign-off's ir check were not run on
  the variant, and sign-off's power sources in ``signoff/mfe_top.toml`` are the plan's
  die positions, which miss the variant's buses (its copy for this run used the taps of
  the variant's DEF).
- The scan simulation, the equivalence check, LVS and the kit's DRC deck were not run on
  the routed netlist and GDS.
- The default flow carries the same pin, via, clamp and naming faults. Only the variant
  turns the pin, via and clamp fixes on, so that the default's results do not change.
