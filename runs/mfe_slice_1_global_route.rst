Run 1: global route of the slice
================================

The first global route of the built tree, with layer adjustments of 0.65 on Metal2, 0.5
on Metal3 and 0.15 above, left 720 tracks over capacity on 492 gcell edges. The congestion
report put them in two places: across the west mouth of the east column's lower channel
(x 2100 to 2200 um, y 100 to 300 um), where the data buses of ``u_map1_hi`` and
``u_map1_lo`` leave the channel that both SRAMs face with their pins, and along the 5 um
strip between ``u_map1_lo`` and the east die edge, which vertical routes between the
column's two channels took:

.. code-block:: text

   Horizontal congestion  capacity:19 usage:24  (2188.8, 136.8) - (2196.0, 144.0)
   Vertical congestion    capacity:12 usage:21  (2923.2, 273.6) - (2931.8, 280.8)

Routability-driven placement gave the same placement, so the fixes went into the
floorplan and the routing settings, each judged at global route:

- a partial placement blockage of 30% over the lower channel's mouth;
- routing obstructions on Metal2 and Metal4 in the strips under 10 um between an SRAM
  and the die edge;
- adjustments of 0.4, 0.35 and 0 on Metal2, Metal3 and Metal4 to Metal5 (overall use was
  30%);
- via stacks from the Metal1 rails to the TopMetal1 straps held to four cuts across the
  strap, which freed the vertical tracks under the straps in front of the line buffers'
  pins.

The clock tree of this run spread the registers' clock arrival over 825 ps without a
bound, since the builder spends skew on data paths. A bound of 0.3 ns keeps the port
registers near the mean arrival that the port budgets count from.

=================================  ==========  ===========
Global route                       Before      After
=================================  ==========  ===========
Tracks over capacity               720         0
Setup WNS at slow after repair     -0.519 ns   +0.117 ns
Hold WNS at fast                   +0.073 ns   +0.098 ns
=================================  ==========  ===========

An incremental global route after repair reports no overflow of its own. The stage now
routes the repaired netlist afresh before detailed routing and counts that route's
overflow, which the flow report gate holds at zero.
