Ayutthaya-MFE integration guide
===============================

You integrate ``mfe_top`` as one hard block on the sensor's logic die. Four
hardened slices sit on the switched supply ``VDD_SW`` under the always-on
logic of the top on ``VDD_AON``. The pixel stream enters on the west edge,
flags and vectors leave on the east edge, and the TAP, scan and supply
handshake pins are on the south edge. The block has one functional clock,
``clk_pix``, and the TAP clock ``tck``. It holds no power switch, no pad and
no level shifter.

Function, ports, registers and the outcome of every request are in the
specification and the interface description. This guide gives what you need
around the block, and names the source of each figure: the specification,
its limits, or a named run. The block is not signed off yet (README, Status).

The pin map that follows is generated from the top's final DEF and is
generated again with each new layout of the top. The bits of a bus
do not lie along the edge in index order, because the pins follow the
registers behind them, so route each bit by its position in the map.

.. include:: pin_map.rst

Port timing
-----------

Every budget below is the part of the period outside the block. It counts
from the mean arrival of the clock at the block's port registers, so the
block's own clock tree is inside the budget. In the sign-off run ``mfe_top``
(runs/signoff_excerpts.rst) that arrival is 2.46 ns after the ``clk_pix`` pin
at the slow corner, 1.54 ns at typical and 1.01 ns at fast, and the port
registers sit within 0.150 ns of it. The ``tck`` registers see their clock
0.70 ns after the pin at slow.

For an input with a budget of 2.9 ns, your data must therefore reach the pin
at most 2.9 ns after the clock reaches the block's registers (about 5.4 ns
after the edge at the ``clk_pix`` pin at slow), and hold until that arrival.
An output with a budget of 2.6 ns is valid 2.6 ns before the next edge at the
block's registers and holds until that edge.

.. list-table::
   :header-rows: 1
   :widths: 50 8 18 24

   * - Ports
     - Dir
     - Budget (max)
     - Clock
   * - ``pix_data``, ``pix_valid``, ``pix_sof``, ``pix_sol``, ``pix_cfg``
     - in
     - 2.9 ns
     - ``clk_pix``
   * - ``flag_data``, ``flag_valid``, ``flag_sof``, ``flag_sol``, ``vec_data``, ``vec_valid``
     - out
     - 2.6 ns
     - ``clk_pix``
   * - ``vec_ready``
     - in
     - 2.6 ns
     - ``clk_pix``
   * - ``tms``, ``tdi``
     - in
     - 20 ns
     - ``tck``
   * - ``tdo``
     - out
     - 20 ns
     - ``tck``, falling edge
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 20 ns
     - ``clk_pix`` at 40 ns
   * - ``scan_out``
     - out
     - 20 ns
     - ``clk_pix`` at 40 ns
   * - ``rst_n``, ``trst_n``, ``pwr_ok``
     - in
     - asynchronous
     -
   * - ``pwr_en``
     - out
     - asynchronous
     -

Every minimum is 0 ns. The budgets are the specification's limits. The scan
budgets hold in scan shift; in the other modes the scan ports carry no data
and keep a nominal 1 ns (the top's sign-off configuration). The asynchronous
ports have no budget outside the block. Inside it, each is held to one
``clk_pix`` period (6.45 ns) between its pin and the registers it meets.

Every input is timed as driven by an ``sg13g2_buf_4``, and every output as
loading 20 fF (the specification's limits). Drive each input at least that
strongly and buffer each output near the pin. With these budgets the top met
setup by +0.140 ns at slow and hold by +0.096 ns at fast in every mode
(sign-off run ``mfe_top``).

Clocks
------

You provide both clocks. No clock is generated inside the block, apart from
the four gated slice clocks, which come from ``clk_pix`` through clock gates
in the west column.

=============  ==================================  ==================================
Clock          Frequency                           Source and use
=============  ==================================  ==================================
``clk_pix``    155 MHz (6.45 ns) in function and   Your pixel clock. It runs the whole
               BIST, 25 MHz (40 ns) in scan shift  ``VDD_AON`` domain, the slices and
                                                   the power sequencer.
``tck``        up to 20 MHz (50 ns)                Your test clock. It runs the TAP
                                                   alone and is asynchronous to
                                                   ``clk_pix``.
=============  ==================================  ==================================

The constraints allow 0.2 ns of setup and 0.05 ns of hold uncertainty on
both clocks (the specification's limits), which must cover your jitter and
the skew between your launching registers and the block's clock pin.
``clk_pix`` must run whenever the block is in use. The reset release, every
power-up and power-down and every BIST run step on its edges, and the slices
stop when it stops. ``tck`` may stop at any time. ``tdo`` changes on the
falling edge of ``tck``.

Resets, power-up and power-down
-------------------------------

``rst_n`` resets the ``clk_pix`` domain and ``trst_n`` the TAP. Both are
asserted asynchronously, at any time, alone or together. Their minimum
lengths, what each clears and the edges their release needs are in the
interface description (Reset lengths): 2 ``clk_pix`` cycles for ``rst_n`` and
2 ``tck`` cycles for ``trst_n``. Release ``trst_n`` with ``tms`` high or
``tck`` stopped.

Note that ``rst_n`` also powers the slices down. It drops ``pwr_en`` and
closes the clamps at once, and after the release ``CTRL.PWR_REQ`` is 0. The
slices stay off until the host sets ``PWR_REQ`` again.

Your load switch on ``VDD_SW`` follows ``pwr_en`` and returns its
power-good signal on ``pwr_ok``. ``pwr_en`` comes from a register.
``pwr_ok`` is asynchronous and must be low whenever ``VDD_SW`` is outside its
range. A low ``pwr_ok`` of any length while the slices are on is a fault.
``pwr_en`` can be low for a single ``clk_pix`` cycle when the host sets
``PWR_REQ`` again just after a power-down has started (interface description,
Outcomes where requests meet). Your switch must then either stay on or pull
``pwr_ok`` low until ``VDD_SW`` is good again.

The power-up runs as follows. Edges are ``clk_pix`` edges, as the RTL counts
them.

====  ====================================================  ==========================================
Step  When                                                  What happens
====  ====================================================  ==========================================
1     Write of ``CTRL`` with ``PWR_REQ`` = 1, sampled at    ``pwr_en`` rises after edge n+2, unless
      edge n                                                ``STATUS.PWR_FAULT`` is set.
2     Your switch                                           ``VDD_SW`` ramps. You raise ``pwr_ok``
                                                            once it is good.
3     Sixth edge after ``pwr_ok`` rises                     The input gates open and the slice clocks
                                                            start, with the slice reset held.
4     After 16 slice clock edges, at the first edge in      The slice reset is released.
      row blanking
5     Next flag row boundary, within 10 cycles while rows   The clamps open and ``STATUS.ON`` reads 1.
      stream
6     First two flag rows                                   The slices send zeros (``flag_valid`` is
                                                            high). Their threshold updates are frozen.
7     Third flag row on                                     Flags are computed from the slices' rows.
8     First ``pix_sof`` after step 4                        A first window of N = 2^``LEN`` frames
                                                            starts. It has no reference and sends no
                                                            vectors, and its marker carries the first
                                                            bit.
9     Last frame of the following window                    That window's vectors leave, the last
                                                            about 620 cycles into the next frame.
====  ====================================================  ==========================================

From ``pwr_ok`` rising to the clamps opening takes 24 to 97 cycles (0.15 to
0.63 us), depending on where the slice reset ends in a row. With ``LEN`` at
its reset value of 0, a power-up completed in frame F gives a first window in
frame F+1, whose marker leaves at output row 10 of frame F+2, and the first
vectors in frame F+2. The ``workload`` run of the sign-off run ``mfe_top``
shows this with the slices powered before the stream: frame 0's marker
``51000000`` follows no vector, and frames 1 and 2 each send 32,768 vectors.

The power-down runs as follows.

====  ====================================================  ==========================================
Step  When                                                  What happens
====  ====================================================  ==========================================
1     Write of ``CTRL`` with ``PWR_REQ`` = 0, sampled at    ``PWR_REQ`` clears after edge n+1.
      edge n
2     First edge at a flag row boundary from edge n+2 on    The clamps close and ``STATUS.ON`` reads
      (an edge with no flag row in flight counts as a       0. A window in flight ends with an aborted
      boundary, so with the stream paused the clamps close  marker, and the row's threshold update is
      at edge n+2)                                          frozen.
3     One, two and three edges later                        The slice clocks stop, the slice reset is
                                                            asserted and the input gates close.
4     Four edges after the clamps close                     ``pwr_en`` falls.
5     Your switch                                           ``VDD_SW`` goes off and ``pwr_ok`` falls.
                                                            This is no fault.
====  ====================================================  ==========================================

Since the clamps close only between flag rows, ``pwr_en`` falls at most
about one row (75 cycles) after the write. A loss of ``pwr_ok`` with the
slices on closes the clamps before the next edge, through a hold flop that
``pwr_ok`` clears directly. At the third edge the sequencer takes the loss:
it discards the row's threshold update, aborts the window in flight and sets
``STATUS.PWR_FAULT``. ``pwr_en`` falls at the seventh edge. The host must
write 1 to ``PWR_FAULT`` before the slices can power up again, and the
power-up then starts by itself if ``PWR_REQ`` is still 1.

Supplies
--------

``VDD_AON`` and ``VSS`` must be on whenever the block is in use. ``VDD_SW``
feeds only the four slices. All rails are 1.2 V, and the block is signed off
from 1.08 V at 125 C to 1.32 V at -40 C (the sign-off corners). Each rail
enters at five TopMetal2 taps of 30 x 8 um, whose centres are in the pin map
above. The taps feed TopMetal2 buses along the north and south edges and
straps from north to south over the whole die.

===========  ================  =======  =============================
Rail         Power (workload)  Current  Static drop inside the block
===========  ================  =======  =============================
``VDD_AON``  41.0 mW           34 mA    top 0.10%
``VDD_SW``   338.4 mW          282 mA   top 0.27%, slice 0.41%
``VSS``      379.5 mW          316 mA   top 0.49%, slice 0.49%
===========  ================  =======  =============================

The powers are those of the ``workload`` run at the typical corner in the
sign-off run ``mfe_top``, with each slice at its own run's 84.61 mW (sign-off
run ``mfe_slice``, the slice testbench's ``workload`` run), and the currents
follow at 1.2 V. Both runs were made from a clean checkout at commit
``0d8cb3e`` (clean checkout N, run record ``clean_signoff_9``). The drops are
static, with ideal supplies at the taps for the top and at the slice's
TopMetal1 pins for the slice, from the same two runs. Each level may drop
0.8% of the supply on each rail at the workload's power, which is 1.0% at
1.25 times that power, so the two levels together stay within 2.0% on each
rail (specification, Main margins). The drop of your own grid up to the
taps is not in these figures, so budget it on top of them. Longer windows
and every scene stay within 1.055 times the workload, but memory BIST draws
more (specification, Workload power). With the pixel stream running a slice
draws 1.41 times the workload over the March test and 1.67 times over its
first 620 cycles. With the stream stopped it draws 1.15 and 1.40 times, and
its own drop stays below the workload's. Run BIST with the stream stopped,
and allow for the first 620 cycles where your supply is near its low limit.
The peak within a frame was not measured.

Layers above the block
----------------------

The block leaves no layer free above it. Its signals use the metal layers
up to TopMetal1, and its supplies use TopMetal2 over the whole die (sign-off run
``mfe_top``: no signal above TopMetal1, and no net above TopMetal2). Route
none of your wires across the block, and connect to it only at its pins and
taps. Where your TopMetal2 runs beside the block's buses, keep it 5 um away
from any line wider than 5 um over a run of more than 50 um (TM2.bR, run
record ``tm2_spacing``).

Test access
-----------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, and Capture-IR
loads 0101 (interface description, TAP).

===========  ======  ===========================================================
Instruction  Length  Use
===========  ======  ===========================================================
0001         32      ``IDCODE`` 0x14D46001, selected after Test-Logic-Reset. Its
                     manufacturer field is 0, to be assigned at chip integration.
1000         1       ``MBIST_CMD``: Update-DR with 1 starts a BIST run
1001         34      ``MBIST_STATUS``: fail bits, ``done``, ``busy``, ``refused``,
                     ``timeout``
1111, other  1       ``BYPASS``
===========  ======  ===========================================================

``tdo`` has no three-state driver and is low outside Shift-IR and Shift-DR,
so select it with a multiplexer if you chain the block's TAP with others.

Memory BIST tests all 30 SRAMs at once with March C- through their own BIST
ports. Power the slices up first, because a start with the slices off is
refused. Then load ``MBIST_CMD``, update it with 1, and read
``MBIST_STATUS`` until ``done`` is set. A run takes ten operations on each
SRAM word, 2,560 cycles for the largest SRAMs (RTL), and times out after
8,192 cycles with ``timeout`` set. It stops flags, vectors and threshold
updates, and after it the next frame is an initial threshold frame and the
next window a first window (specification, Memory BIST). In run record
``gate_level`` all 30 SRAMs pass through the TAP on the routed netlists, and a
single stuck bit is reported as that bit alone.

Scan has 20 chains, which the layout flow stitches. Shift them at 25 MHz on
``clk_pix`` with ``scan_en`` and ``test_mode`` high. ``test_mode`` forces
``pwr_en``, the clamps, the input gates and the slice clocks on, so your
switch must keep ``VDD_SW`` on and ``pwr_ok`` must stay high through scan,
since a low ``pwr_ok`` clears the clamp hold flop through its reset pin. The
91 TAP flops on ``tck`` are not on a chain. The lengths are those that run
record ``gate_level`` traced and shifted on the routed netlists.

=======================  ==========================  ==============================
Chains                   Level                       Lengths
=======================  ==========================  ==============================
0 to 3                   ``mfe_top``                 963, 963, 963, 965
4+4q to 7+4q             slice ``q`` (0 to 3)        1,263, 1,262, 1,262, 1,262
=======================  ==========================  ==============================

The chains hold 24,050 flops. Only shifting was checked; scan capture was
not simulated.

What you provide
----------------

* ``clk_pix`` at 155 MHz and 25 MHz for scan shift, and ``tck`` up to
  20 MHz, each within the uncertainty above.
* ``rst_n`` and ``trst_n``, each for at least its minimum length.
* ``VDD_AON`` and ``VSS`` at the five taps of each, and ``VDD_SW`` through
  a load switch that follows ``pwr_en`` and answers on ``pwr_ok``.
* The pixel stream in the specification's format (64-beat rows with at
  least 11 blanking cycles, 1024-row frames), with configuration packets
  only in blanking and at most three reads a blanking. The block cannot stall
  the stream.
* A receiver for the vector stream that takes a word when ``vec_valid`` and
  ``vec_ready`` are both high.
* Input drivers and output loads as above, within the port budgets.
* No wiring across the block, a ``tdo`` multiplexer if the TAP is chained,
  and the IDCODE manufacturer field.
* ``test_mode`` low and ``scan_en`` low in function.

Hand-off views
--------------

``make handoff`` gathers the views of both levels into ``build/handoff/`` from the
final layouts and their whole sign-off runs, which must exist, and writes a manifest
(``manifest.tsv``) with each file's sha256 and the run or stage that wrote it:

=======================================  =================================================
View                                     Files
=======================================  =================================================
Layout                                   ``mfe_top.gds`` (merged with the slices),
                                         ``mfe_slice.gds``
Abstract                                 ``mfe_top.lef``, ``mfe_slice.lef``. TopMetal2
                                         is given as the supply pins' ports, Metal1 to
                                         TopMetal1 as obstruction over the whole outline
Timing model                             ``LEVEL_slow.lib``, ``LEVEL_typ.lib``,
                                         ``LEVEL_fast.lib``, each written with one
                                         corner loaded on sign-off's parasitics, and
                                         within 8.5 ps of the routed level at every port
Netlists                                 ``LEVEL.v`` for simulation and timing, and
                                         ``LEVEL_lvs.v`` with fill, tap, decap and diode
                                         cells and the supply ports
Parasitics                               ``LEVEL_CORNER.spef``, sign-off's own extraction
Constraints                              ``LEVEL_MODE_CORNER.sdc``, one a mode and corner,
                                         with numeric port delays counted from that
                                         corner's clock arrival at the port registers
Power                                    ``mfe_top.upf`` and ``ir/`` (drop per rail and
                                         level, drop maps of the top)
=======================================  =================================================

Keep at least 0.63 um of clearance beyond the north and south edges, where supply via
stacks on TopMetal1 reach past the outline. Constrain ``rst_n``, ``trst_n``,
``pwr_ok`` and ``pwr_en`` by your own crossing rules, since a timing model cannot hold
their ``set_max_delay`` limits, and hold ``scan_en`` and ``test_mode`` by case analysis
outside test. Run record ``runs/handoff.rst`` gives each view's check. In release 1.0
every check passed (run record Release 1.0).
