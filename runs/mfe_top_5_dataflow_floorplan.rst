Top run 5: a floorplan from the data flow
=========================================

The plan's floorplan (runs 1 and 2) put every pixel pin in a 660 um span in the middle
of the west edge and the table SRAMs at the ends of a 170 um west column. The wide
floorplan (runs 3 and 4) routed, but by widening the same floorplan to 37% of the top's
own area. This run designs the floorplan from the data flow instead, as the
specification's floorplan section now describes it, and is the top's third attempt at
its utilization target. You rebuild it with::

    make gds-top THREADS=6

The default build is now ``TOP_VARIANT=dataflow`` in ``build/mfe_top_dataflow``, with
its settings in ``flow/mfe_top/variant_dataflow.tcl``.

What changed
------------

* Pixel pins by quarter: ``pix_data[64q+k]`` sits on the west edge at the height of
  ``px_data[k]`` of slice ``q``, on Metal5 where a table stands at the edge. Flag pins
  likewise at the height of each slice's ``flg_data`` pins on the east edge. The stream's
  control pins enter in the middle channel.
* The input registers are fixed in the west column's rows nearest their pins, east of a
  table where one stands at the edge, and moved to the next row when a row is full.
* Column supply bars are laid out from the column widths, so any width can be tried.
* Channels of 9 rows (34.02 um) against 14 rows (52.92 um) in the wide floorplan, within
  the specification's 50 um. ``scripts/check_floorplan.py`` now measures every channel,
  and checks that each pixel and flag pin is level with its quarter's slice; the bad
  cases ``floorplan_channel_wide`` and ``floorplan_pixel_pins_away`` fail it.
* The south pins are placed after the power grid, off its vias, and kept under the west
  column (see below).

Trials at global route
----------------------

Each trial ran from the floorplan to the global route, where it was judged. Overflow is
in gcell edges over capacity, WNS at the slow corner on estimated wires (about 0.6 ns
worse than after routing).

=====  ==============  ======  ========  ======  =========  ==========  =========
Trial  Tables          West    Channels  East    Die        Overflow    WNS (ns)
=====  ==============  ======  ========  ======  =========  ==========  =========
1      middle          172     26.46     82      8.996      46,914      -2.121
2      middle          230     26.46     82      9.160      26,877      +0.059
3      middle          230     26.46     120     9.268      22,872      -0.200
4      column ends     230     26.46     120     9.268      3,584       -0.207
5 (1)  column ends     230     26.46     120     9.268      5,742       -0.455
6 (2)  column ends     230     26.46     120     9.268      6,394       -0.290
A      column ends     260     26.46     120     9.352      502         +0.342
B      column ends     280     26.46     120     9.409      1,111       +0.012
C      column ends     260     34.02     120     9.427      0           -0.178
D      column ends     260     34.02     100     9.370      2,827       -0.126
E      column ends     240     34.02     120     9.370      202         -0.934
F      column ends     240     34.02     100     9.313      4,276       -0.012
G      column ends     270     34.02     120     9.456      4,582       +0.027
H      column ends     260     37.80     120     9.465      2,074       -0.979
I      column ends     280     34.02     120     9.484      206         -0.058
J      column ends     280     34.02     130     9.513      5           -0.115
K      column ends     290     34.02     120     9.513      9,620       -1.237
L      column ends     260     34.02     130     9.456      0           -0.195
M (3)  column ends     260     34.02     130     9.456      0           -0.451
M2 (4) column ends     260     34.02     130     9.456      1,015       -0.139
N (4)  column ends     280     34.02     130     9.513      0           -0.417
O (4)  column ends     300     34.02     130     9.570      820         +0.067
P (4)  column ends     280     34.02     150     9.570      391         +0.062
Q (4)  column ends     280     34.02     160     9.598      0           +0.119
R (5)  column ends     280     34.02     160     9.598      9           -0.394
S (6)  column ends     280     34.02     160     9.598      3           -0.394
T (7)  column ends     280     34.02     160     9.598      0           +0.146
=====  ==============  ======  ========  ======  =========  ==========  =========

(1) Placement density 0.60 and the input gates moved to the slice pins. (2) The input
gates moved to the slice pins. (3) South pins held to x = 120 to 300 um. (4) As (3), with
the input gates moved to the slice pins. (5) As (4), with every clamp's output net kept
and a buffer behind each clamp whose loads lie over 100 um off. (6) As (5), over 200 um.
(7) As (6), with the tables' halo at 8 um. Widths in um, die in mm2. Trials 1 to C placed
the south pins before the grid, D on after it.

With the tables stacked in the middle of the column (trials 1 to 3), the congestion
report put the overflow in the column's vertical tracks over its whole height, on the
tables' read data, the controller's write data and bit masks, and the threshold and
count nets::

    ('west', 'Vertical') 5760 29%      region, direction, gcell edges, share (trial 1)
    [('u_threshold.u_table1.rdata', 1158), ('u_threshold.u_table0.rdata', 949),
     ('u_threshold.port_din', 743), ('u_threshold.thr_data', 732), ...]

Each table has 346 signal pins along its 784 um edge, about 290 nets to the controller,
so the controller spreads along the tables in the strip beside them. At the column's
ends (trial 4 on), each strip opens into the full column, where the controller sits
between the tables, and the overflow fell by a factor of six at the same widths.

The east column holds the collector. At 82 to 120 um the placer pushed part of its FIFO
into the channels or crowded it (``u_collector.fifo_mem`` and ``lane_word`` in the
channels' horizontal overflow of trial 2; east vertical overflow of 1,020 and 2,131 edges
in trials G and K), and at 130 um it did not. Trials at the same total width scatter
widely (G, I and K), so the floorplan is chosen with margin in both columns: trial L,
with columns of 260 and 130 um and channels of 34.02 um.

Detailed routing
----------------

Trial L routed globally with no overflow, but its detailed routing was still at 176
markers after 45 minutes and eleven iterations. The south pins had been placed after the
grid, off its vias and the Metal1 rail, which left no slot under the west column, so 33
TAP, scan and power pins sat about 1 um apart between x = 258 and 313 um, under slice 3's
corner, where three rows of margin are all the room there is. With only the vias and
Metal2 kept clear, and the pins held to x = 120 to 300 um, they spread under the column
(pwr_ok at 120.5 um to scan_en at 299.0 um), and the detailed router reached 0 markers in
under five minutes (trial M, the default build).

Input gates and the east column
-------------------------------

Trial M routed to GDS with no marker but missed setup by 0.82 ns. Its worst paths ended
at slice pins (``u_slice0/rst_n``, ``u_slice0/win_last``) and at the slices' scan outputs,
through input gates and clamps that the placer had left up to a millimetre from their
slice pins::

   0.638    5.611 ^ fanout9671/X (sg13g2_buf_2)
   1.013    6.624 ^ fanout9672/X (sg13g2_buf_2)
   0.986    7.609 ^ u_iso_in0.g_bit[43].u_and/X (sg13g2_and2_1)
   0.005    7.614 ^ u_slice0/win_last (mfe_slice)
  -0.401   slack (VIOLATED)

A gate's net to its slice pin is kept from repair, so the wire stays unbuffered. Moving
every gate to its pin, as the wide floorplan does, cured these paths, but put slice 0's
164 input gates in the strip beside the north table, which overflowed at 260 um (trial
M2) and routed at 280 um (trial N). Trial N then missed setup by 0.58 ns on the
collector's paths from each slice's lane word to the head word in the 130 um east
column, where a 1.8 ns inverter drove a detour, and the ECO stage took it from -0.35 to
-0.58 ns. At 150 um the east column overflowed (trial P); at 160 um (trial Q) the route
closed and the ECO stage took setup from -0.051 to +0.088 ns.

A clamp at 304 fF
----------------

The whole sign-off run of trial Q (run ``mfe_top`` of 08:00, kept in a
trial folder outside the repository) passed setup (+0.154 ns), hold (+0.093 ns), DRC, LVS, IR and the
mutants, and failed one electrical item::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_clamp_out3.g_bit[109].u_and/X 304.2 fF (at most 300)

The clamp of slice 3's ``cnt_data[1]`` sat at the slice pin and drove one gate 1.1 mm away,
a cell that the routed repair had remapped and moved. The clamp itself is kept from
repair, but its output net was not. Every clamp's output net is now kept as placed, and
each clamp whose loads lie over 200 um off gets a buffer beside it (269 of them). The
added cells left 9 and then 3 gcell edges over capacity beside the north table's south
corner (trials R and S), where the controller's nets turn to the table's pins and the
column narrows; a halo of 8 um round the tables cleared it (trial T). Sign-off's
electrical and slack checks then passed (setup +0.148 ns, hold +0.104 ns).

Results
-------

Trial T is the default build: die 3372.17 x 2846.34 um (9.60 mm2), columns of 280.32
and 160 um, channels of 34.02 um. Against the wide floorplan of run 4 and the plan's of
run 2:

==============================  ================  ================  ================
Figure                          Run 2 (plan)      Run 4 (wide)      Run 5 (data flow)
==============================  ================  ================  ================
Die (um)                        3162.24 x         3322.24 x         3372.17 x
                                2823.66           2903.04           2846.34
Die area (mm2)                  8.93              9.65              9.60
Columns, west and east (um)     170, 60           230, 160          280, 160
Channels (um)                   26.46             52.92             34.02
Pixel pins                      660 um mid west   660 um mid west   level with slices
Utilization of own area         65.3%             36.8%             37.7%
Global route overflow (edges)   33,843            0                 0
Router markers                  not routed        0                 0
Flow setup, slow (ns)           -0.046 (GR)       +0.168            +0.103
Flow hold, fast (ns)            +0.025 (GR)       +0.093            +0.110
==============================  ================  ================  ================

Run 4's flow figures are run 3's layout before the ECO stage; run 5's are the final
stage's on its own extraction. The floorplan meets the channel limit and the pin plan,
but its die is only 0.5% smaller than the wide one's: the tables' 290 nets each, the
slices' input gates beside the north table and the collector need the columns' width,
and the specification's 64% (9.0 mm2) stays open in ``signoff/pending``.
