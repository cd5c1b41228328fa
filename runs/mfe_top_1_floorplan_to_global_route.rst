Top run 1: floorplan to global route
====================================

The top was floorplanned again on the routed slice, whose outline is 2931.84 x 680.40 um.
With the west column at 170 um, the east column at 60 um and channels of 25 um (26.46 um
on the row grid), the die is 3162.24 x 2823.66 um (1.12:1). The edge channels above and
below the slices are 11.34 um and hold only the edge pins' routes: the supply buses lie on
TopMetal2 over the slices' outer rows, so the channels need no height of their own. That
keeps the top at 63.8% of its own 949,795 um2, and ``make check-floorplan-top`` passes all
nine items.

Scan
----

Every flop but the TAP's 91 on ``tck`` is swapped for its scan twin before the grid. After
global placement the 3716 flops are ordered through the west column in 40 um strips, the
channels from north to south and the east column, cut into four chains of 928 to 930
flops (75 mm of links), and each chain ends on the flop nearest its scan output, none on
a synchronizer's first stage.

Timing before routing
---------------------

Two causes set the placed timing, as the worst paths showed:

- The reset leaves the west column for about 2300 registers across the die. Generic
  repair strung 45 buffers of drive 1 and 2 along it, and recovery into the collector
  missed by 0.79 ns. A kept tree of ``sg13g2_buf_16`` every 400 um along the west column,
  the channels and the east column, with a branch buffer for each stretch, mends it.
- A placement region that held the collector in the east column (and the FIFO in the
  channels' east ends) made placement worse, not better: the legalizer keeps every other
  cell out of a region, and the east column of 60 um cannot hold the collector's 2035
  registers. Without a region, the committed run meets timing.

================================  ==========  ==========  ==========
Stage (slow setup, fast hold)     WNS (ns)    TNS (ns)    Hold (ns)
================================  ==========  ==========  ==========
Placed, func, before the fixes    -1.570      n/a         n/a
Placed, func                      +0.057      0           n/a
Clock tree, every mode            +0.329      0           +0.093
Global route, every mode          -0.117      -0.237      +0.069
================================  ==========  ==========  ==========

The tree balances the slices' clock pins against their views' insertion delay (0.82 to
1.73 ns at slow), so the gates are reached about 1.9 ns before the top's registers.

Supply
------

The grid feeds each rail from five TopMetal2 taps on three buses over the slices' outer
rows: ``VDD_SW`` 24 um, ``VSS`` and ``VDD_AON`` 36 um each. TopMetal2 straps of 60 um
(``VDD_SW``) and 70 um (``VSS``) lie over the slices' pins, with ``VDD_AON`` ladders of
20 um between them that land on the channels' Metal5 straps. The columns carry TopMetal2
bars over TopMetal1 straps set between the Metal4 stitches, where pdngen stacks vias
down to the rails (over a stitch it made none, which had left the east column on its
channel straps alone). ``VDD_AON`` taps sit at the buses' ends, next to the columns.

A trial with 60 mW in each slice and the top's own estimate (55 mW) at the slow corner:

==========  ============  =========
Rail        Before        After
==========  ============  =========
VDD_AON     2.0%          0.35%
VDD_SW      2.1%          0.75%
VSS         2.6%          1.20%
==========  ============  =========

``VSS`` still misses the top's share of 0.8%, worst in the channels, where the cells hang
on the slices' return current.

Routing
-------

The global route does not close. With the slice's abstract closed on every layer, routes
could cross no slice, and TopMetal1 was asked for 5.5 times its tracks:

.. code-block:: text

   Metal2     83032    106513    128.28%
   TopMetal1   5906     32379    548.24%
   18% of the die asks for more than detailed routing can fill, up to 993% near (43.2, 748.8) um

A detailed route started on it anyway left 299,199 violations after its first pass. The
slice has nothing on TopMetal1 but its supply straps, so the top now reads a copy of its
abstract without the TopMetal1 obstruction (``flow/mfe_top/slice_view.py``). That halved
the gcell edges over capacity, to 44,188 after repair, still 16% of the die. Fixing the
pixel input registers behind their pins took it to 40,932. The congestion lies in the west
column (55%, vertical, over a third of it beside and over the table SRAMs, whose pins all
face a strip of 47 um), in the channels (35%) and in the east column (9%). Of the nets
that cross the west column at 1100 um, 473 in all, the threshold's shared table port
(``port_din``, ``port_bm``, ``port_addr``) and its count registers make about 200: one
register bank drives both tables, at the two ends of the column, 2 mm apart. Columns of 230 and 120 um, at 46.3% of the own area, still left 6% of the
die over capacity, with the same spot at the south table's top edge. Detailed routing is
not started: the stage refuses a global route with overflow.

What failed or went unchecked
-----------------------------

- No routed top exists, so fill, the final database, the GDS merge and a whole sign-off
  run are not done. An early sign-off run on the clock tree's DEF passes lock, sdc,
  constrained and exceptions.
- ``VSS`` drop of the trial is 1.20%, and sign-off's ir check was not run.
- The floorplan needs a decision beyond this record: wider columns cost the own-area
  utilization of 64%, and even at 46% the table SRAMs' pin strips overflow. A port of
  its own at each table would take most of the west column's vertical load; stacking both
  tables at one end is not possible, since the pixel pins need the middle of the edge.
