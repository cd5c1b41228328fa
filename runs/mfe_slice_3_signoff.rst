Run 3: first sign-off of the routed slice
=========================================

The first whole sign-off run (``signoff run signoff/mfe_slice.toml``) of the routed slice
passed slack (+0.096 ns setup, +0.102 ns hold), electrical, lvs, antenna, grid, routing
and placement, and failed in three ways that the flow had not shown.

Netlist names. Every check that reads the routed netlist stopped on the reset spine, whose
nets took the names of their buffers:

.. code-block:: text

   ERROR: Cannot add cell `\rst_n_branch_0_0' because a signal with the same name was already created

The spine's nets are now named ``rst_n_trunk_net_*`` and ``rst_n_branch_net_*``, and the
final stage fails on any net that shares its name with an instance.

Clocks. The registers of the matcher in the east column's upper and lower channels were
clocked up to 0.61 ns after the mean, and three clock pins had 161 ps of slew at the
typical corner:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk_pix: 0.61407 ns (at most 0.5), u_matcher.vector_row[4]$_DFFE_PN0P_/CLK at 1.979, mean 1.365; 49 of 5049 port registers over
   fail slew/func/typ_1p20V_25C: 160.64 ps (at most 150), u_matcher.mismatch[8][4]$_DFFE_PN0P_/CLK; 3 of 5049 pins over

Clock nets that joined the two channels went round ``u_map1_lo`` by its west side, up to
2.4 mm of wire for a net of 0.4 mm span, since the 5 um strip east of it was closed to
vertical routes (run 1). The tree builder had planned them straight across the SRAM. The
SRAM now stands 25.44 um off the east edge, with no rows in the channel that this opens,
so that routes between the channels cross beside it. It moves after the pins are placed,
so every pin keeps its place.

Wells. The deck found 245 markers of three well rules along the SRAMs' side edges:

.. code-block:: text

   fail rule/NBL.c: 41 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um'
   fail rule/NBL.d: 119 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um'
   fail rule/NW.b1: 85 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'

Rows stopped one site (0.48 um) from the SRAMs, and the cells' n-wells overhang the cells
by 0.24 um. Rows are now cut 4.32 um (nine sites) from the SRAMs' sides, also after the
pins.

==================================  =========================  ==========================
Sign-off item                       Run 3                      Run 4
==================================  =========================  ==========================
Port register skew at slow          0.614 ns                   0.123 ns
Clock slew at typical               160.6 ps                   72.4 ps
Well markers (NW.b1, NBL.c, NBL.d)  245                        0
Checks on the routed netlist        stopped                    pass
==================================  =========================  ==========================
