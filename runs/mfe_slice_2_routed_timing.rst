Run 2: timing on extracted wires
================================

Sign-off extracts the slice with the kit's nominal rules and takes the wire capacitance
12% higher at the slow corner and 12% lower at the fast one. The final stage does the
same: it writes the nominal SPEF and a copy for each corner with the scaled capacitance
unit, and times both corners from those. The first routed slice, repaired on global
routes only, missed setup:

.. code-block:: text

   slack stages  start -> end
  -0.347    27  u_linebuf.window_early[40]$_DFF_PN0_/Q -> u_lane[3].u_filter.sum_k[10]$_DFF_PN0_/D
  -0.335    32  u_linebuf.window_late[24]$_DFF_PN0_/Q -> u_lane[2].u_filter.sum_k[10]$_DFF_PN0_/D
  -0.095    20  u_accum.step[0]$_DFFE_PN0P_/Q -> u_accum.u_map0_lo.u_macro/A_DIN[13]

The same layout read -0.108 ns with nominal capacitance. Repair on extracted wires with
a setup margin of 0.3 ns closed the lane paths but left the write data of
``u_map0_lo`` at -0.097 ns: a hold buffer (``sg13g2_buf_1``, 0.18 pF) and an
``sg13g2_inv_1`` driving 0.27 pF on the bus that all four map SRAMs share. Weak drivers
on long wires are what the higher slow-corner capacitance hurts most, so repair now keeps
40% of the slew limit and 30% of the capacitance limit in hand, and repairs setup on
extracted wires to 0.4 ns, since nominal and scaled slack differed by up to 0.35 ns.

=======================================  ==========  ==========
Routed slice, scaled capacitance         Before      After
=======================================  ==========  ==========
Setup WNS at slow                        -0.347 ns   +0.092 ns
Setup TNS at slow                        -3.746 ns   0
Hold WNS at fast                         +0.053 ns   +0.122 ns
Router violations                        0           0
=======================================  ==========  ==========

Sign-off's figures for the same layout (run 3) were +0.096 ns setup and +0.102 ns hold,
so the flow's scaled extraction foretells sign-off to within about 0.02 ns.
