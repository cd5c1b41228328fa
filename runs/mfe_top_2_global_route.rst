Top run 2: global route with a request bank at each table
=========================================================

The top was synthesized again on the RTL in which each table SRAM has its own request
registers, so the threshold's write data, byte mask and address no longer run 2 mm up the
west column from one bank to both tables. The netlist has 16,349 cells (15,913 before).
The floorplan is that of run 1: die 3162.24 x 2823.66 um, west column 170 um, east column
60 um, channels 26.46 um, with the slice's abstract open on TopMetal1 between its supply
straps. After repair the cells fill 65.3% of the top's own 949,795 um2.

Clamps and input gates
----------------------

The 1214 ``sg13g2_and2_1`` cells of ``u_clamp_out*`` and ``u_iso_in*`` and the 1214 nets
between them and the slice pins are marked do-not-touch when placement starts, so no
repair buffers, resizes or removes them. The slice-edge diodes of the global route stage
still land on these nets: the mark is lifted for the connection and set again.
``make check-slice-inputs`` passes on the netlist written from the placed database and on
the one written from the global-routed database: 164 of 164 inputs of each slice are
driven by their AND gate, and each slice clock comes from its clock gate.

Where the route overflows
-------------------------

The router's congestion report lists the worst 20,000 gcell edges. Sorted by region and
direction, before the route fixes (the new netlist on run 1's flow) and after them:

==============================  ==========  ===========  ==========
Region                          Direction   Before       After
==============================  ==========  ===========  ==========
West column, beside the tables  vertical    15.3%        15.6%
West column, elsewhere          vertical    18.8%        18.5%
Channels                        horizontal  17.9%        13.2%
Over the slices (1)             horizontal  28.7%        35.4%
Over the slices                 vertical    8.1%         9.8%
East column                     vertical    7.6%         5.8%
Other                                       3.6%         1.7%
==============================  ==========  ===========  ==========

(1) Metal3 and Metal5 have no capacity over a slice. These are east-west wires that found
no room in the channels and were laid across a slice, most of them more than 70 um from
its edge, so they count with the channels.

The west column is short of vertical tracks over its whole width, worst at the tables'
inner ends (the hottest gcell is at 172.8, 2073.6 um, next to the north table's lower end,
at the edge of ``u_slice0``). Beside a table only a strip of 47 um is left for Metal2 and
Metal4, and over the table only TopMetal1 runs vertically, between the straps of the
column and the table. The nets that load it most are the tables' read data, which the
capture registers take at pins spread over 784 um, the distributor's pixel data to the end
slices, and the ingress data and row counts in the middle of the column. In the channels
the collector's FIFO and lane words run east and west, since the collector's 2035
registers cannot fit in the east column and spread west along the channels.

Per layer, in a first route on the same tree (after the fixes):

==========  ==================  ==================
Layer       Usage, old derate   Usage, new derate
==========  ==================  ==================
Metal2      102.4%              80.9%
Metal3      86.0%               77.0%
Metal4      73.4%               64.8%
Metal5      42.6%               36.8%
TopMetal1   39.3%               24.2%
==========  ==================  ==================

The demand is the same in both columns. The lower usage comes from the capacity that the
new derates give back.

Fixes judged at global route
----------------------------

==================================================  ================  ===============
Change                                              Edges over        Edges over
                                                    capacity before   capacity after
==================================================  ================  ===============
Request registers at each table (flow, repaired)    40,932            36,208
Derates 0.4, 0.35, 0.1 to 0.25, 0.25, 0 (2)         35,865            33,072
Scan chains stitched on legal places (flow)         36,208            33,843 (3)
No derate on any layer (2), trial only              33,928            29,326
West column of 230 um, 56.4% (flow), trial only     33,843            19,143
Channels of 50 um, 50.1% (flow), trial only         33,843            21,593
Both, 43.6% (flow), trial only                      33,843            469
==================================================  ================  ===============

(2) First route on one tree, without the slice-edge diodes. (3) Together with the derate
change, after repair.

Layer derates. The flow kept 60% of Metal2, 65% of Metal3 and 90% of the upper layers for
global routes, a reserve meant for dense logic. In the top's columns the scarce resource
is vertical tracks past the tables, not pin access, and above Metal3 the straps already
take their share. Metal2 and Metal3 now keep 75% and the upper layers all of their
capacity. Set to zero one at a time on the tree before the fixes, Metal2's derate is worth
1,365 edges, Metal3's 252 and the upper layers' 439. Even with no reserve left for pin
access, the route would not close.

TopMetal1 over the slices. The top's copy of the slice abstract is open there between the
slice's straps, as in run 1. It carries only north-south wires, and with the new derates
TopMetal1 is 24% used, so it is not what limits the route. In the west column, TopMetal1
is taken by the column's and the tables' straps, which could give way only at the cost of
the VSS drop, already at 1.20% against a 0.8% share.

Column logic in the columns. The legalizer moves a few cells up to 683 um, from where the
global placement left them over a slice into the nearest channel. Of the 5679 cells in the
channels, 162 carry the name of a west column module (window, TAP, BIST, threshold,
distributor), against 741 of the collector and 300 clamps and input gates, most of them on
the border links. The rest are synthesized logic and buffers that the netlist names after
no module, so no region can hold them to a column. A region that keeps the collector in
the east column made placement worse in run 1, so the placement is unchanged. A
routability-driven global placement gave the same database, because the placer already
weighs routes.

Scan order. The chains were stitched on the global places, before the legalizer moved
flops across a slice into the next channel, which left links of about 700 um over the
slices. The chains are now stitched after legalization. Links over 200 um fell from 23
(13.5 mm) to 12 (6.3 mm) and all links from 79.7 to 70.5 mm, measured on the placed DEF.
What is left long are the joints between the column and the channels and the links to the
scan ports. The overflow gain is within what a new placement moves by itself: on the new
tree with the old derates the first route was 1,937 edges worse than on the old tree.

Before and after
----------------

===============================================  ===============  ===============
Figure                                           Run 1            Run 2
===============================================  ===============  ===============
Cells, synthesized                               15,913           16,349
Own area used, placed                            64.1%            65.3%
Placed, func, slow setup (ns)                    +0.057           +0.092
Clock tree, every mode, slow setup (ns)          +0.329           +0.350
Clock tree, fast hold (ns)                       +0.093           +0.096
Global route, worst mode, slow setup (ns)        -0.117           -0.046
Global route, TNS (ns)                           -0.237           -0.073
Global route, fast hold (ns)                     +0.069           +0.025
Gcell edges over capacity, repaired              40,932           33,843
Share of the die over capacity                   18%              17%
Scan links                                       75 mm            71 mm
===============================================  ===============  ===============

The worst setup path at global route is in func, sw_off and mbist alike. Shift meets by
1.76 ns.

What failed or went unchecked
-----------------------------

- The global route does not close within the 64% floorplan, so detailed routing, antenna
  repair, fill, the final DEF, netlist and SPEF and the GDS merge are not done. The
  detailed route stage refuses a global route with overflow.
- A west column of 230 um or channels of 50 um each take the overflow to about 20,000
  edges. Both together leave 469 edges on a die of 3222.24 x 2903.04 um at 43.6% of the
  top's own area, with func at -1.25 ns on estimated wires, on paths into the collector
  from the power controller's hold register and the FIFO's read pointer. Closing needs
  room in both directions and takes the top well below 64% of its own area. That is a
  floorplan decision.
- The upper layers have no derate now. Whether the detailed router finds the tracks that
  the global router counts there is unproven.
- The supply trial was not repeated, the scan simulation and the equivalence check were
  not run on the new netlist, and the four top chains now hold 963 to 965 flops each.
