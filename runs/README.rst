Layout runs
===========

The slice ``mfe_slice`` is laid out by the make targets ``place-slice``, ``cts-slice``,
``final-slice`` and ``gds-slice``, which run from the synthesized netlist to the GDS in
about a minute on eight threads. Each run below changed the flow; its record gives the
failing report lines, the cause, the fix and the figures before and after. Lines quoted
from the place-and-route tool's own logs are kept in ``tools/logs/``.

Slice runs
----------

Slack is at the slow corner for setup and at the fast corner for hold. It is sign-off's
where a sign-off run was made, else the flow's on extracted wires with the capacitance
that sign-off uses (12% over nominal at slow, 12% under at fast), or on estimates where
the run ended before routing. Overflow is that of the global route that the detailed
router starts from. DRC counts the router's markers and the sign-off deck's. Utilization
is cells and SRAMs over the core, fill aside.

===  =====================  ==========  ========  ==========  ===============  ===========================  ======
Run  Stage reached          WNS (ns)    TNS (ns)  Hold (ns)   Overflow         DRC                          Util.
===  =====================  ==========  ========  ==========  ===============  ===========================  ======
1    global route           -0.519      -0.862    +0.073      720 tracks       not routed                   62.4%
2    routed, extracted      -0.347      -3.746    +0.053      21 tracks (1)    0 router                     62.3%
3    sign-off (first)       +0.096      0         +0.102      0                0 router, 245 deck (wells)   62.2%
4    sign-off (second)      +0.032      0         +0.115      0                0 router, 0 deck             61.9%
===  =====================  ==========  ========  ==========  ===============  ===========================  ======

(1) As an incremental route after repair reported it; a fresh route showed 32 tracks
(record 1).

Records
-------

1. ``mfe_slice_1_global_route.rst``: overflow at the mouth of the east column's lower
   channel and beside its middle SRAM, and the skew bound of the clock tree.
2. ``mfe_slice_2_routed_timing.rst``: slack on extracted wires at sign-off's slow
   capacitance, and the margins of repair after routing.
3. ``mfe_slice_3_signoff.rst``: the first sign-off run; netlist names, clock detours round
   the middle SRAM and the wells at the SRAMs' sides.
4. ``mfe_slice_4_signoff.rst``: the second sign-off run, which leaves only the mutant
   score open, and the figures that ``runs/signoff.csv`` records.

``mfe_slice_layout.png`` shows the routed slice of run 4 (``make picture-slice``).

Top runs
--------

The top ``mfe_top`` is laid out by ``floorplan-top``, ``place-top``, ``cts-top`` and
``global-route-top``; ``detail-route-top``, ``final-top`` and ``gds-top`` follow once the
global route leaves no overflow. Slack is at the slow corner for setup and at the fast
corner for hold, on estimated wires. Utilization is cells and SRAMs over the top's own area
outside the slices. Overflow is in gcell edges over capacity.

===  =====================  ==========  ========  ==========  ===============  ===========================  ======
Run  Stage reached          WNS (ns)    TNS (ns)  Hold (ns)   Overflow         DRC                          Util.
===  =====================  ==========  ========  ==========  ===============  ===========================  ======
1    global route           -0.117      -0.237    +0.069      40,932 edges     not routed                   64.1%
2    global route           -0.046      -0.073    +0.025      33,843 edges     not routed                   65.3%
3    routed, extracted (1)  +0.168      0         +0.093      0                0 router                     40.1%
4    sign-off (2)           +0.102      0         +0.099      0                0 router, 0 deck             36.8%
5    routed, extracted (3)  +0.118      0         +0.101      0                0 router                     37.6%
6    routed, extracted (4)  +0.041      0         +0.105      0                0 router                     38.3%
7    sign-off (5)           +0.140      0         +0.096      0                0 router, 0 deck (extra)     38.3%
===  =====================  ==========  ========  ==========  ===============  ===========================  ======

(1) The wide floorplan (``TOP_VARIANT=wide``): west column 230 um, channels 50 um, east
column 120 um, die 3282.24 x 2903.04 um. Slack is the flow's, on the final SPEF at
sign-off's capacitance; sign-off's slack check gave -0.145 ns setup and +0.070 ns hold.

(2) The default build in run 4: east column 160 um, die 3322.24 x 2903.04 um, with the
ECO stage. Slack and DRC are sign-off's (run ``mfe_top``); utilization is the placed
design's.

(3) The data-flow floorplan, the default build since run 5 (``build/mfe_top_dataflow``):
columns of 280 and 160 um, channels of 34.02 um, die 3372.17 x 2846.34 um. Slack is the
final stage's on its own extraction with the kit's cut resistance; the sign-off figures
are in the record.

(4) The data-flow floorplan with the RTL of the port mends (commit ``6eeb312``). Slack is
the final stage's on its own extraction; the sign-off figures are in the record.

(5) The grid of TopMetal2 lines of at most 25 um, for the kit's slit rule. Slack and DRC
are sign-off's, with the kit's extra rules in the deck; the flow's final stage read
+0.074 ns setup and +0.103 ns hold.

1. ``mfe_top_1_floorplan_to_global_route.rst``: the floorplan on the routed slice, scan,
   the reset tree, the supply trial and the global route that does not close.
2. ``mfe_top_2_global_route.rst``: a request bank at each table, kept clamps and input
   gates, the layer derates, the scan stitch on legal places, and what each is worth at
   global route; the 64% floorplan does not close.
3. ``mfe_top_3_wide_floorplan.rst``: the wide floorplan variant, where its last 469 edges
   were, the detours behind -1.25 ns at global route, and the route to a merged GDS.
4. ``mfe_top_4_wide_rebuild.rst``: the wide floorplan as the default build, a wider east
   column, extraction with the kit's cut resistance, the ECO stage and the whole sign-off
   run.

5. ``mfe_top_5_dataflow_floorplan.rst``: a floorplan from the data flow (pins level with
   their slices, tables at the column's ends), 25 trials at global route, the south pins
   that stalled detailed routing, input gates at the slice pins, the east column's width,
   and the comparison with runs 2 and 4.
6. ``mfe_top_6_port_mends.rst``: the layout of the four port mends, the ECO's weight of
   area against slack, and the mode table timed one mode a session.
7. ``mfe_top_7_slits.rst``: TopMetal2 as lines of at most 25 um for the kit's slit rule
   (Slt.c.TM2), the kit's decks on cuts before and after, the ECO in rounds, and the VSS
   taps and bus rungs that the ECO stage adds for the static drop.

The repository now holds the data-flow floorplan alone, built in ``build/mfe_top``; the
switches that built the plan's and the wide floorplans (``TOP_VARIANT``) are gone, so the
commands in records 1 to 4 and the folder ``build/mfe_top_dataflow`` in the later records
belong to the commits those records name. Rebuilt without the switches, at six threads
from the same netlist and slice views, every stage's database and the final DEF
(``d7ae5b0ca0da``), GDS (``e08ae9997361``), netlist (``2797855ad66b``) and SPEF
(``464fe8523335``) kept their SHA-256 (2026-12-27, ``make gds-top final-top THREADS=6``,
about 6 minutes).

``flat_timing.rst`` (both levels timed flat), ``gate_level.rst`` (the project's netlist
checks on the routed netlists), ``tm2_spacing.rst`` (TopMetal2 spacing) and
``antenna_edges.rst`` (antennas across the slice edges) record the checks across the
levels. ``power_workload.rst`` measures every testbench run's power
against the workload's.

``mfe_top_layout.png`` shows the routed top of run 7 (``make picture-top
TOP_PICTURE_DEF=build/mfe_top/final/mfe_top.def``).

Function runs
-------------

``function_mutants.rst`` records the testbench's runs, coverage and the mutant scores of
both levels, with what each added test caught.

Release
-------

``release_1_0.rst`` records release 1.0: ``make signoff`` from a clean checkout, the
release runs of both levels with what failed, the project's own checks on the released
netlists and the hand-off views that ``make handoff`` built there. ``handoff.rst``
describes the views and their checks. ``top_signoff_views.rst`` records the top's timing
on slice views written from the slice's sign-off parasitics, and ``clean_signoff_2.rst``
the clean-checkout sign-off runs after release 1.0, with the slice's own testbench as its
main bench. ``clean_signoff_3.rst`` records clean checkout E, after the slice testbench's
``afterbist`` run was added. ``clean_signoff_4.rst`` records clean checkout F, after its ``idlebist``
run, with three release runs, ``clean_signoff_5.rst`` clean checkout G, after the top
bench's BIST with the stream stopped, with CI beside it, and ``clean_signoff_6.rst`` clean
checkout H, the first with the antenna check across the slice edges, and
``clean_signoff_7.rst`` clean checkout I, the first with the data-flow floorplan alone,
with CI beside it and three release runs. ``clean_signoff_8.rst`` records clean checkouts
J and K, after the port mends, and ``clean_signoff_9.rst`` clean checkouts M and N, after
TopMetal2 was laid as lines for the kit's slit rule.
