Ayutthaya-MFE interface
=======================

This is what you see at the ports and registers of ``mfe_top``, and at the
ports of the ``mfe_slice`` partition. The function behind them is in the
specification (``doc/specification.rst``). All synchronous ports are sampled
and driven on the rising edge of their clock.

Top-level ports
---------------

=====================  =====  =========  ==========  ==========================================
Port                   Dir    Edge       Clock       Function
=====================  =====  =========  ==========  ==========================================
``clk_pix``            in     west                   Pixel clock, 155 MHz
``rst_n``              in     west       async       Reset of the ``clk_pix`` domain, active low
``pix_data[255:0]``    in     west       clk_pix     32 pixels, or a configuration packet
``pix_valid``          in     west       clk_pix     Beat carries pixels
``pix_sof``            in     west       clk_pix     First beat of a frame
``pix_sol``            in     west       clk_pix     First beat of a row
``pix_cfg``            in     west       clk_pix     Beat carries a packet (with ``pix_valid`` low)
``flag_data[127:0]``   out    east       clk_pix     Four flags for each of the 32 pixels
``flag_valid``         out    east       clk_pix     Beat carries flags
``flag_sof``           out    east       clk_pix     First beat of flag row 0
``flag_sol``           out    east       clk_pix     First beat of a flag row
``vec_data[31:0]``     out    east       clk_pix     Vector, marker or reply word
``vec_valid``          out    east       clk_pix     Word is offered
``vec_ready``          in     east       clk_pix     Receiver takes the word
``tck``                in     south                  TAP clock, up to 20 MHz
``tms``                in     south      tck         TAP mode select
``tdi``                in     south      tck         TAP data in
``tdo``                out    south      tck         TAP data out, driven on the falling edge
``trst_n``             in     south      async       TAP reset, active low
``scan_en``            in     south      clk_pix     Scan shift enable
``test_mode``          in     south      static      Scan test mode
``scan_in[19:0]``      in     south      clk_pix     Scan chain inputs
``scan_out[19:0]``     out    south      clk_pix     Scan chain outputs
``pwr_en``             out    south      async       Request for ``VDD_SW``, from a register
``pwr_ok``             in     south      async       ``VDD_SW`` is good
=====================  =====  =========  ==========  ==========================================

Configuration packet
--------------------

A beat with ``pix_cfg`` high and ``pix_valid`` low is one packet. Bits not
listed are ignored.

===================  ============================================
Bits of pix_data     Field
===================  ============================================
``[1:0]``            Opcode: 1 write, 2 read, 0 and 3 no operation
``[15:8]``           Tag, returned in the reply header
``[23:16]``          Register address
``[63:32]``          Write data
===================  ============================================

Vector stream words
-------------------

``vec_data[31:30]`` gives the word type. Unlisted bits are zero.

==========  =============  ===============================================
Type        Bits           Field
==========  =============  ===============================================
0 vector    ``[24:17]``    Global cell column, 0 to 255
            ``[16:10]``    Cell row, 0 to 127
            ``[9:6]``      Shift code ``3(dy+1)+(dx+1)``
            ``[5:0]``      Mismatch count, 0 to 36
1 marker    ``[29]``       Aborted
            ``[28]``       First window (no reference, no vectors)
            ``[27:24]``    Window length N (1, 2, 4 or 8)
            ``[15:0]``     Vectors of the window dropped, saturating
2 header    ``[29:22]``    Tag of the read packet
            ``[21:14]``    Register address
            ``[1:0]``      Register bits ``[31:30]``
3 data      ``[29:0]``     Register bits ``[29:0]``
==========  =============  ===============================================

Registers
---------

Addresses not listed read as zero, and writes to them are ignored. Bits not
listed read as zero, and writes to them are ignored. Writes to read-only
fields are ignored.

=======  =================  ======  ============  =============================================
Address  Name               Access  Reset         Fields
=======  =================  ======  ============  =============================================
0x00     ``ID``             RO      0x4D464531    Design identifier
0x01     ``CTRL``           RW      0x00000000    [0] ``PWR_REQ``: slices wanted on
0x02     ``STATUS``         RO,     0x00000000    [0] ``ON``: clamps open; [1] ``PWR_FAULT``:
                            W1C                   sticky loss of ``pwr_ok``, cleared by
                                                  writing 1; [2] ``BIST_BUSY``
0x03     ``THR_INIT``       RW      0x20202020    Initial thresholds: [7:0] 0, [15:8] 45,
                                                  [23:16] 90, [31:24] 135 degrees
0x04     ``THR_TARGET``     RW      0x00200100    [11:0] ``TARGET`` count a row;
                                                  [27:16] ``BAND``
0x05     ``THR_STEP``       RW      0x00000001    [7:0] ``STEP``
0x06     ``WIN_CTRL``       RW      0x00400800    [1:0] ``LEN``: N = 2^LEN for a first window;
                                                  [15:8] ``LOW``; [23:16] ``HIGH``, in 1/256
0x07     ``WIN_STATUS``     RO      0x00000000    [1:0] log2 of the current N; [2] the
                                                  current window is a first window. Not
                                                  specified while no window is in flight:
                                                  slices off, after an abort, before the
                                                  first window
0x08     ``VEC_DROPPED``    RO      0x00000000    [15:0] vectors dropped since reset,
                                                  saturating
0x09     ``READS_REFUSED``  RO      0x00000000    [15:0] reads refused since reset,
                                                  saturating
0x0A     ``FRAME_COUNT``    RO      0x00000000    [15:0] ``pix_sof`` beats since reset
=======  =================  ======  ============  =============================================

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads 0101. Data registers shift least significant bit first.

===========  ======  ===========================================================
Instruction  Length  Data register
===========  ======  ===========================================================
0001         32      ``IDCODE`` 0x14D46001 (version 1, part 0x4D46, manufacturer
                     field 0, to be assigned at chip integration). Selected after
                     Test-Logic-Reset
1000         1       ``MBIST_CMD``: Update-DR with 1 sends a BIST start, unless a
                     command is still in flight, in which case it is ignored
1001         34      ``MBIST_STATUS``, captured from the TAP's copy of the status
                     word: [29:0] fail bits, [30] done, [31] busy, [32] refused,
                     [33] timeout
1111, other  1       ``BYPASS``
===========  ======  ===========================================================

Fail bits: [0] table SRAM 0, [1] table SRAM 1, then seven bits for each slice
``q`` at ``[2+7q+6:2+7q]`` in the order line buffers 0, 1, 2, map 0 lo, map 0
hi, map 1 lo, map 1 hi. An accepted start clears done, refused, timeout and
the fail bits. Capture-DR loads 0 into ``MBIST_CMD`` and ``BYPASS``. ``tdo``
is low outside the Shift-IR and Shift-DR states, since the port has no
three-state driver.

Outcomes where requests meet
----------------------------

Where two requests meet on one resource, the outcome is fixed as below, or the
order is free where the table says so. Edges are rising edges of ``clk_pix``.

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - Resource
     - Requests
     - Outcome
   * - Register file
     - ``pix_cfg`` high with ``pix_valid`` high
     - A pixel beat. No packet is taken or counted.
   * -
     - Write, then read of the same register
     - The read returns the written value when its packet is sampled at
       a later edge. Packets act in the order they arrive. A write of 1
       to ``PWR_FAULT`` clears it one edge later, so a read sampled at the
       next edge still shows it set.
   * -
     - Read of a register that changes
     - The reply holds the value right after the edge that samples the
       packet.
   * -
     - Fourth read in one blanking
     - Refused and counted, no reply.
   * -
     - Read with no room for its reply
     - Refused and counted, no reply.
   * -
     - Reads in one blanking
     - Replies leave in packet order.
   * - Thresholds and windows
     - Write to ``THR_TARGET`` or ``THR_STEP`` while a row's update is
       in flight
     - The update of the row in flight uses the values taken at its
       start. The write applies from the next row.
   * -
     - ``THR_INIT`` written in a frame that uses it
     - Rows whose thresholds are read after the write (at beat 31 of
       the input row) take the new value.
   * -
     - Write to ``WIN_CTRL``
     - ``LEN`` applies at the next first window, the limits at the next
       decision.
   * - Power sequencer
     - ``PWR_REQ`` cleared in a window's last frame
     - Power-down at the end of the flag row. The window ends with an
       aborted marker.
   * -
     - ``PWR_REQ`` cleared during power-up
     - Power-up stops and power-down runs.
   * -
     - ``PWR_REQ`` set again after the clamps closed for a power-down
     - The power-down completes and the power-up follows at once, so
       ``pwr_en`` can be low for a single cycle.
   * -
     - ``PWR_REQ`` set while ``PWR_FAULT`` is set
     - No power-up. It starts once ``PWR_FAULT`` is cleared, with no
       new write.
   * -
     - ``pwr_ok`` low while on, for any length
     - Clamps close at once and stay closed. Power-down runs and
       ``PWR_FAULT`` is set.
   * -
     - ``pwr_ok`` low in the slice reset hold or before the clamps open
     - A fault, as with the slices on.
   * -
     - ``pwr_ok`` low before the sequencer has seen it high
     - Taken as the supply's ramp, not as a fault.
   * -
     - Write of 1 to ``PWR_FAULT`` near the edge that takes a loss of
       ``pwr_ok``
     - A write of 1 clears only a fault taken before the edge that samples
       the write. A loss taken at that edge or later wins, and
       ``PWR_FAULT`` stays set.
   * - BIST
     - BIST start while streaming
     - Accepted. Flags and vectors stop, and the window in flight ends
       with an aborted marker.
   * -
     - BIST start while flag rows stream
     - Flags stop from the cycle after the start is accepted, which
       cuts the row in flight, and resume with flag row 0 of the first
       frame that starts after the run.
   * -
     - BIST start while the slices are off or BIST runs
     - Refused, ``refused`` set in the status.
   * -
     - BIST start during power-up or power-down, with the clamps closed
     - Refused, as with the slices off.
   * -
     - Second ``MBIST_CMD`` update before the first is acknowledged
     - Ignored, and ``refused`` is not set.
   * -
     - ``PWR_REQ`` cleared during a BIST run
     - Power-down at the next flag row boundary, with no marker. If the
       clamps close before the run is done, it ends by its time-out
       with ``done`` and ``timeout`` set and the slices' fail bits at
       0.
   * -
     - ``pwr_ok`` lost during a BIST run
     - As a loss with the slices on, and the run ends as above.
   * -
     - ``PWR_REQ`` set during a BIST run
     - No effect, since the slices are on.
   * - TAP handshakes
     - ``rst_n`` alone during a BIST command or status transfer
     - The transfer is dropped. The TAP's status copy follows the reset
       status.
   * -
     - ``trst_n`` alone during a transfer
     - The transfer is dropped and no command is invented. A BIST run
       goes on.
   * -
     - ``rst_n`` during a BIST run
     - The run stops at once and the status word clears. The TAP's copy
       follows after a transfer.
   * -
     - ``trst_n`` during a BIST run
     - The run goes on. ``MBIST_STATUS`` reads 0 until the next status
       transfer.
   * -
     - ``MBIST_STATUS`` captured while the status changes
     - The TAP's copy trails the ``clk_pix`` side by up to two
       transfers, about six ``tck`` periods.
   * - Vector stream
     - Reply and vector ready in the same cycle
     - The reply goes first, and its two words leave back to back.
   * -
     - Reply while words wait in the output register and skid buffer
     - Those words (two at most) leave first, then the reply's header
       and data, ahead of the FIFO.
   * -
     - Vectors of one window
     - Free order. Each word carries its cell address.
   * -
     - A window's vectors and its marker
     - The marker follows every vector of the window and precedes every
       vector of the next.
   * -
     - Reply among a window's vectors and marker
     - Free: a reply can leave between any two of those words.
   * -
     - Vector with fewer than two FIFO words free
     - Dropped and counted in the next marker.
   * -
     - Marker that finds no free FIFO word
     - It waits in a holding register. Vectors that arrive meanwhile
       are dropped and counted in the next marker and in
       ``VEC_DROPPED``.
   * -
     - Window that ends while a marker waits in the holding register
     - The window's end joins the waiting marker, which then ends both
       windows. The marker keeps its first bit and length, is flagged
       aborted if either window was ended by an abort, and adds the
       joining window's drops to its count, saturating at 65,535. A
       marker can therefore end several windows, and no vector of the
       joining window reaches the stream.
   * -
     - Vector that no window expects (after an abort)
     - Discarded and not counted.
   * -
     - ``vec_ready`` low for any length of time
     - ``vec_valid`` and ``vec_data`` hold. No reply is lost. Every
       window's end leaves, in its own marker or joined to a waiting one,
       after the window's vectors and before any vector of a later
       window, and the markers' drop counts add up to ``VEC_DROPPED``
       until it saturates. Vectors are dropped and counted while fewer
       than two FIFO words are free.

Reset lengths
-------------

Each reset must stay asserted long enough to clear every clock domain,
pipeline and handshake that it owns. Every register that any of the three
resets clears has an asynchronous reset, so none of them needs a clock edge
while it is asserted. The registers without reset, the vector FIFO's storage
words and their read-ahead copies, are never read before they are written.
The SRAMs are not cleared: after a reset the threshold table is rewritten in
the initial frame, the maps by a first window, and the line buffers are read
only for rows received since the reset. The length of a reset therefore has
to cover only the minimum pulse width of the reset pins it reaches. What
needs clock edges is the release, and the table gives those edges too.
Edges are rising edges of the clock named, counted from the release.

.. list-table::
   :header-rows: 1
   :widths: 12 18 36 34

   * - Reset
     - Minimum length
     - Clears at once
     - After the release
   * - ``rst_n``
     - 2 ``clk_pix`` cycles (12.9 ns)
     - Every register of the ``clk_pix`` domain, the ``clk_pix`` side of
       both TAP handshakes and, through the TAP's peer reset, its status
       capture. The sequencer drops ``pwr_en``, closes the clamps and input
       gates, stops the slice clocks and asserts the slice reset.
     - The domain leaves reset at edge 2 and takes its first packet or
       beat at edge 3 (pixel beats from the next ``pix_sol``). A BIST start
       can be taken from edge 7. The TAP takes a status word from its fifth
       ``tck`` edge after edge 2. ``PWR_REQ`` is 0, so the slices stay off
       until you set it.
   * - ``trst_n``
     - 2 ``tck`` cycles (100 ns). ``tck`` need not run.
     - Every TAP register: Test-Logic-Reset with ``IDCODE``, the command
       toggle, the status copy and both synchronizers. Outside test mode
       also the BIST controller's peer reset in ``clk_pix``.
     - The TAP leaves Test-Logic-Reset on the first ``tck`` edge with
       ``tms`` low, so release ``trst_n`` with ``tms`` high or ``tck``
       stopped. A command toggle is followed, not taken, until ``clk_pix``
       edge 4, and a status word until ``tck`` edge 4. ``MBIST_STATUS``
       reads 0 until the next status transfer. A BIST run goes on.
   * - Slice reset
     - At least 16 slice clock edges, then a release edge in row blanking:
       17 to 81 edges in all
     - Every register of the slice. The slice's inputs are gated low until
       the input gates open, in the cycle that starts its clock.
     - All four slices leave reset at the same edge, so their vector
       phases stay apart. The first ``px_sol`` that a slice samples starts
       a whole row. The clamps open at the next flag row boundary, at most 10
       cycles after the release while rows stream.

The minimum lengths are the specification's (Resets), and the testbench
applies exactly these (``resets`` run, both resets at their minimum length
and swept through the BIST transfers). They are far above the reset pins'
minimum pulse width. The peer resets last four edges of the receiving clock
after the release, two beyond its synchronizer, so a toggle that changed while the other side was in reset has settled before
it can be taken, even when that clock was stopped. The slice has no
synchronizer or handshake of its own, so its 16 edges are margin too. The
sequencer runs the slice clock through them with every SRAM enable low.

Slice partition ports
---------------------

Every slice input and output is registered at the slice edge. Times are in
``clk_pix`` cycles at the slice's ports.

========================================  =====  =====  ================================================
Port                                      Dir    Edge   Function
========================================  =====  =====  ================================================
``clk_pix``                               in     west   Gated slice clock
``rst_n``                                 in     west   Slice reset from the sequencer, active low
``slice_id[1:0]``                         in     west   Slice index strap (odd slices run in reverse)
``px_data[63:0]``                         in     west   Quarter's eight pixels in arrival order
``px_halo_n[7:0]``                        in     west   Halo pixel from the north quarter
``px_halo_s[7:0]``                        in     west   Halo pixel from the south quarter
``px_valid``, ``px_sof``, ``px_sol``      in     west   As at the top, two cycles later
``thr_data[31:0]``                        in     west   Thresholds ``T_0`` (low byte) to ``T_135``
``thr_valid``                             in     west   One pulse a row, see below
``win_first``, ``win_last``, ``win_map``  in     west   Roles, see the specification's window control
``win_valid``                             in     west   Roles pulse
``cnt_data[39:0]``                        out    west   Row counts: [9:0] 0, [19:10] 45, [29:20] 90,
                                                        [39:30] 135 degrees
``cnt_valid``                             out    west   One pulse a flag row
``bist_start``                            in     west   One-cycle pulse starts the slice's March run
``bist_done``                             out    west   High from the end of a run to the next start
``bist_fail[6:0]``                        out    west   Fail bits, order as in the TAP's status
``scan_en``, ``test_mode``                in     west   Scan controls
``scan_in[3:0]``                          in     west   Scan inputs
``scan_out[3:0]``                         out    east   Scan outputs
``flg_data[31:0]``                        out    east   Lane ``j``'s flags in bits ``[4j+3:4j]``
``flg_valid``, ``flg_sol``                out    east   As at the top
``flg_sof``                               out    east   First beat of the flag row after an input
                                                        row whose ``px_sof`` the slice sampled
``mv_data[24:0]``                         out    east   Vector word bits [24:0]; zero when not valid
``mv_valid``                              out    east   Vector, on the slice's own phase
``nb_n_out[16:0]``                        out    north  Border link to the north neighbour
``nb_n_in[16:0]``                         in     north  Border link from the north neighbour
``nb_s_out[16:0]``                        out    south  Border link to the south neighbour
``nb_s_in[16:0]``                         in     south  Border link from the south neighbour
========================================  =====  =====  ================================================

Timing at the slice ports:

* Pixels reach the slice two cycles after the top samples them.
* ``thr_valid`` for output row ``r`` comes after ``px_sol`` of input row
  ``r`` and at least two cycles before ``px_sol`` of input row ``r+1``. The
  slice applies those thresholds to all of output row ``r``.
* If the slice samples ``px_sol`` of input row ``r+1`` at edge ``m``, the
  top samples ``flg_sol`` of flag row ``r`` at edge ``m+10``, and the top's
  east register is the 13th stage.
* ``cnt_valid`` for flag row ``r`` comes 1 to 4 cycles after the row's last
  ``flg_valid`` beat. Rows that the slice zeroes count zero.
* ``win_valid`` with ``win_last`` low arrives at least 60 cycles before the
  slice's next flag frame start. ``win_valid`` with ``win_last`` high arrives
  at or after flag row 12 starts and before flag row 15 ends.
* ``mv_valid`` is high at most once every four cycles, in the cycles whose
  count since the slice's reset release, modulo 4, equals ``slice_id``.
* A border packet goes out on both links in four consecutive cycles, and the
  neighbour's packet for the same cell row arrives one cycle after it leaves.

A frame taken with ``win_first`` high writes its cells into the map ``win_map``
without reading it. A frame taken with ``win_first`` low reads the map and ORs
its cells into what the map holds. A passed BIST run leaves every map and line
buffer at zero, because the March test ends with read 0 (Memory BIST in the
specification), and ``bist_start`` drops the frame roles in flight, so no later
write reaches a map until a roles pulse arrives. A frame taken with
``win_first`` low after a run therefore holds its own cells alone. The top
always starts the window after a run with ``win_first`` high; the slice
testbench also uses the other order.

Output values in every cycle
----------------------------

Every output holds a defined value in every cycle of its clock, whether or not
it carries data, and the testbench checks the top's outputs in every cycle.
The values come from the specification. Where it is silent, they are those of
the RTL frozen at commit ``c2dde60`` and are marked (RTL).

=====================  ==================================================================
Top-level output       Value
=====================  ==================================================================
``flag_valid``         High on the beats of every flag row that leaves, low otherwise. A
                       row has 64 beats unless a BIST start or a loss of ``pwr_ok`` cuts it
``flag_sof``,          High only together with ``flag_valid``, on the first beat of flag
``flag_sol``           row 0 and of every flag row
``flag_data``          Zero whenever ``flag_valid`` is low
``vec_valid``          High from the edge that offers a word until the edge at which
                       ``vec_ready`` takes it
``vec_data``           The offered word while ``vec_valid`` is high. While it is low, the
                       last word offered since reset, or zero if there was none
``tdo``                Bit 0 of the selected register in Shift-IR and Shift-DR, changed on
                       the falling edge of ``tck``. Low in every other TAP state
``pwr_en``             High from the start of a power-up to the end of the power-down
                       that follows it, and whenever ``test_mode`` is high
``scan_out[3:0]``      The top's chains. Zero until the layout flow stitches them. In the
                       routed netlist the last flop of each chain, whose value outside scan
                       is not specified
``scan_out[19:4]``     The slices' chains through the output clamps. Low whenever the
                       clamps are closed, otherwise as ``scan_out[3:0]``
=====================  ==================================================================

The table below gives the values around resets, power and BIST. Outputs that
it does not name follow the table above.

=============================  ============================================================
Condition                      Outputs
=============================  ============================================================
``rst_n`` low, up to the       ``flag_*`` and ``vec_valid`` low, ``vec_data`` zero, ``pwr_en``
second edge after it rises     low unless ``test_mode`` is high. ``tdo`` is not affected
After the ``rst_n`` release    ``flag_valid`` stays low, because the slices are off.
                               ``vec_data`` stays zero until the first word
``trst_n`` low                 ``tdo`` low at once and in Test-Logic-Reset after it. No other
                               output changes
Slices off (``pwr_en`` low)    ``flag_valid`` low and ``scan_out[19:4]`` low. Replies leave,
                               as do vectors and markers already in the FIFO
Power-up                       ``pwr_en`` rises a few cycles after the write that sets
                               ``PWR_REQ`` with ``PWR_FAULT`` clear. ``flag_valid`` stays low
                               until the clamps open at the start of a flag row. That row and
                               the next leave with ``flag_data`` zero
Power-down requested           The flag row in flight leaves whole, then ``flag_valid`` stays
                               low. A window in flight ends with an aborted marker after
                               its last vector. ``pwr_en`` falls four cycles after the
                               clamps close (RTL)
``pwr_ok`` lost while on       ``flag_valid`` falls at the next edge, cutting the row in
                               flight. A window in flight ends with an aborted marker, and
                               no vector follows it until a window with a reference runs its
                               matcher. ``pwr_en`` falls once the sequencer has seen the
                               loss, and stays low until ``PWR_FAULT`` is cleared
BIST run                       ``flag_valid`` falls a few cycles after the Update-DR that
                               starts an accepted run, and stays low until flag row 0 of the
                               first frame that starts after the run. From that row on, flags
                               are computed from rows received after the run. The window
                               in flight ends with an aborted marker, and no vector follows
                               it until a window with a reference runs its matcher.
                               ``pwr_en`` is not affected
``test_mode`` high             ``pwr_en`` high and the clamps open, so the flag and vector
                               streams carry what the slices compute. The rules of the
                               first table still hold
=============================  ============================================================

The slice's outputs that the top reads hold these values (RTL where marked).
While the slice reset is asserted, every output is low, and while the clamps
are closed the top sees every output low whatever the slice drives.

=======================  ================================================================
Slice output             Value
=======================  ================================================================
``flg_valid``            High on the 64 beats of one flag row for every input row
``flg_sol``              High only together with ``flg_valid``
``flg_data``             Zero whenever ``flg_valid`` is low, and in every row that the slice
                         zeroes
``cnt_valid``            One cycle for every flag row, two cycles after its last
                         ``flg_valid`` beat (RTL)
``cnt_data``             Takes the row's counts with ``cnt_valid`` and holds them until the
                         next pulse. Zero from reset (RTL)
``mv_valid``             At most once in four cycles, in the slice's own slot
``mv_data``              Zero whenever ``mv_valid`` is low
``bist_done``            Low from reset and from each start until the run ends, then high
``bist_fail``            Zero from reset and from each start. Collects during the run and
                         holds after it (RTL)
``nb_n_out``,            Zero except in the four beats of a border packet, with bit 16 high
``nb_s_out``             in the first
``scan_out``             Zero until the layout flow stitches the chains
=======================  ================================================================

The top does not read ``flg_sof``. The collector marks flag row 0 from the
input stream, so ``flag_sof`` comes even when the slices were released after
input row 0.

Not every slice value can reach a port of ``mfe_top``. The collector passes
``flg_data`` only on beats where all four ``flg_valid`` are high, the
threshold controller takes ``cnt_data`` only with ``cnt_valid``, and a
neighbour reads a border link only in the four beats of a packet. A slice
value outside those cycles therefore changes no top-level output. ``mv_data``
is different, because the collector ORs the four slices' buses into every
vector word, so a slice that drives ``mv_data`` outside its own slot corrupts
the vector of the slice whose slot it is.
