Ayutthaya-MFE integration notes
===============================

You integrate ``mfe_top`` as one hard block on the sensor's logic die. It has
three supplies, one pixel clock, a TAP, scan ports and a handshake with the
board's load switch. Function, ports and registers are in the specification
and the interface description.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/handoff/``. Each level has its own set, and the top is built on the
slice's views.

==============================  ================================================
View                            File
==============================  ================================================
Layout                          ``mfe_top.gds``, ``mfe_slice.gds``
Abstract                        ``mfe_top.lef``, ``mfe_slice.lef``
Timing models                   ``<level>_slow.lib``, ``_typ.lib``, ``_fast.lib``
Netlists                        ``mfe_top.v``, ``mfe_slice.v``
Parasitics                      ``<level>_<corner>.spef``
Constraints                     ``constraints/mfe_top/*.sdc``, one a mode
Power intent                    ``upf/mfe_top.upf``
IR drop results                 ``build/signoff/<level>/ir/``
==============================  ================================================

Supplies
--------

``VDD_AON`` and ``VSS`` must be on whenever the block is used. ``VDD_SW``
comes from the board's load switch and feeds only the four slices. Both rails
are 1.2 V. Each rail enters at five TopMetal2 taps along the north and south
edges. The block holds no power switch.

Drive the load switch from ``pwr_en`` and return its power-good signal on
``pwr_ok``. ``pwr_en`` comes from a register and may change in any cycle.
``pwr_ok`` is asynchronous. A low ``pwr_ok`` while the slices are on is a
fault: the block closes its clamps at once, powers the slices down, and sets
``STATUS.PWR_FAULT``, which the host must clear before the next power-up.

Clocks and resets
-----------------

``clk_pix`` runs at up to 155 MHz (6.45 ns) and enters on the west edge.
``tck`` runs at up to 20 MHz and is asynchronous to it. Hold ``rst_n`` low for
at least 2 ``clk_pix`` cycles and ``trst_n`` for at least 2 ``tck`` cycles;
either may be asserted at any time, alone or together.

Pixel stream
------------

Rows must be 64 consecutive beats with at least 11 cycles of blanking between
them, and frames 1024 rows. The block has no way to stall the stream. Send
configuration packets only with ``pix_valid`` low, and at most three reads in
one blanking.

Port timing
-----------

The budgets below are counted from the mean clock arrival at the block's
registers, so the block's clock tree is inside them.

=====================================  ==============  ====================
Ports                                  Budget          Clock
=====================================  ==============  ====================
``pix_*``                              2.9 ns input    ``clk_pix``
``flag_*``, ``vec_*``                  2.6 ns output   ``clk_pix``
``vec_ready``                          2.6 ns input    ``clk_pix``
``tms``, ``tdi``, ``tdo``              20 ns           ``tck``
``scan_*``, ``test_mode``              20 ns           ``clk_pix`` at 25 MHz
``rst_n``, ``trst_n``, ``pwr_ok``,     asynchronous    one ``clk_pix`` period
``pwr_en``
=====================================  ==============  ====================

Test
----

Scan has 20 chains (``scan_in[19:0]`` to ``scan_out[19:0]``), four in the top
and four in each slice, none crossing a domain. Hold ``test_mode`` high and
``pwr_ok`` high during scan: ``test_mode`` keeps the slices powered, clamped
open and clocked, and a low ``pwr_ok`` would clear the sequencer's hold flop.
Memory BIST runs through the TAP (``MBIST_CMD`` and ``MBIST_STATUS``) and
needs the slices on.
