Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, clock and power
plans, and the design's own hazards. A second review of the plan added the
cases S1 to S6. Every case below held against the plan as it stood, and the
plan or the specification was changed as the fix column says. No requirement
was eased.

The column "Covered by" names the test (a run of the top-level testbench, by
its ``+test`` name) or the flow run that covers the case. The column "Result"
gives what that run returned and names the run. The testbench runs are those
of the whole sign-off runs ``mfe_top`` (commit 9524e9a) and ``mfe_slice``
(commit 1993af8). Each of them runs all eight tests on the RTL, and
``mfe_top`` runs them again on the synthesized and the final netlists from
four start states.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 24 20 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - A reversed slice compared its 45 degree response, which is the image's
       135 degree edge, with ``T_45`` (``T_45`` = 20, ``T_135`` = 120,
       ``|G|`` = 400, ``S`` = 1152 gave a false flag), and ranked shifts in
       arrival order, so rightward motion read as leftward.
     - High
     - A reversed slice exchanges the diagonal responses before the compare,
       negates dx when it ranks, and reports global column ``64q+63-i``.
     - Bench ``diagonal``: diagonal edges in every quarter moving a cell row
       a frame, with ``T_45`` different from ``T_135``, flags and vectors of
       all four slices against the model. Horizontal direction also in
       ``workload`` (rightward) and ``rows126`` (leftward).
     - Pass. ``diagonal``, ``workload`` and ``rows126`` pass in sign-off runs
       ``mfe_top`` and ``mfe_slice``, and on both netlists of ``mfe_top``.
   * - R2
     - Counting every nonzero shift code as moving counted still cells (code
       4), so a static scene kept N = 1.
     - Medium
     - Moving means a code other than 4, with code ``3(dy+1)+(dx+1)``.
     - Bench ``static`` (reaches N = 8 in frame 8) and ``moving`` (falls
       from 2 to 1).
     - Pass. ``static`` and ``moving`` pass in sign-off runs ``mfe_top`` and
       ``mfe_slice``, and on both netlists of ``mfe_top``.
   * - R3
     - Flags run one row behind the pixels, so cell row 127 of a last frame
       is written about 90 cycles into the next frame. Taking new roles at
       ``pix_sof`` overwrote the reference row before the matcher read it.
     - Medium
     - The accumulator takes roles at the flag stream's frame start, and the
       matcher keeps its roles until its cell row 127 is done.
     - Bench ``rows126`` (three windows of N = 1, vectors of cell rows 126
       and 127 checked).
     - Pass. ``rows126`` passes in sign-off runs ``mfe_top`` and
       ``mfe_slice``, and on both netlists of ``mfe_top``.
   * - R4
     - A loss of ``pwr_ok`` left the clamps open for up to three cycles, so
       unknown slice outputs reached the flags, FIFO pointers, histogram and
       threshold table.
     - High
     - The clamp enable includes ``pwr_ok`` directly. On the synchronized
       loss the row's update and the window in flight are discarded.
     - Bench ``power`` (unrequested loss) and ``resets``. ``make
       sim-powercycle`` on the routed netlists of both levels, with the
       slices' nets unknown while off: an unrequested loss in a first window
       and in a matched window.
     - Pass. ``power`` and ``resets`` pass in sign-off runs ``mfe_top`` and
       ``mfe_slice``. In run record ``gate_level`` all 558 clamps close
       before the next edge, the sticky fault is set, the aborted marker is
       written, 0 of 3,945 top flops go unknown, and flags match the model
       from the third row.
   * - R5
     - A reset of one side of the ``tck`` and ``clk_pix`` handshake alone made
       the other side see a toggle: ``rst_n`` alone restarted a finished BIST,
       ``trst_n`` alone invented a command.
     - High
     - Each reset reaches the other side as a peer reset, and the receiver's
       last-seen copy follows its synchronizer while either is asserted.
     - Bench ``resets`` (``rst_n`` alone and ``trst_n`` alone during and
       after a BIST command, and swept through the transfers).
     - Pass. ``resets`` passes in sign-off runs ``mfe_top`` and
       ``mfe_slice``, and on both netlists of ``mfe_top``.
   * - R6
     - Eleven reads in each blanking during a matcher burst need 66 to 88
       reply words, and the shared FIFO held 32, so replies or vectors were
       lost with ``vec_ready`` high.
     - Medium
     - Replies have their own 8-word queue with priority, and at most three
       reads a blanking are accepted, the rest refused and counted.
     - Bench ``config`` (reads in every blanking during a burst, the fourth
       refused).
     - Pass. ``config`` passes in sign-off runs ``mfe_top`` and
       ``mfe_slice``, and on both netlists of ``mfe_top``.
   * - R7
     - A power-down in a window's last frame left its vectors with no
       window-end marker, so the host filed them under the next window.
     - Medium
     - The collector writes an aborted marker, and the next window is a
       first window.
     - Bench ``power`` (power-down in a last frame, aborted marker, next
       window first). ``make sim-powercycle`` on the routed top: a power-down
       at row 120 of a window's last frame.
     - Pass. ``power`` passes in sign-off runs ``mfe_top`` and ``mfe_slice``.
       In run record ``gate_level`` the aborted marker follows 3,328 vectors
       equal to the model and none after it, and the next window is a first
       window.
   * - R8
     - BIST during streaming left March data in the table and maps, and with
       the slices off it waited forever for ``bist_done``.
     - Medium
     - BIST is refused while the slices are off, stops flags, vectors and
       updates, has a time-out, and is followed by the reset rules.
     - Bench ``power`` (BIST during streaming) and ``resets`` (refused with
       the slices off). ``make sim-bist-tap`` on the routed netlists of both
       levels.
     - Pass. ``power`` and ``resets`` pass in sign-off runs ``mfe_top`` and
       ``mfe_slice``. In run record ``gate_level`` all 30 SRAMs pass (done at
       cycle 4,563), and a single stuck bit is reported exactly.
   * - R9
     - With TopMetal1 alone in the columns, ``VDD_SW`` to slice 1 dropped
       about 1.1% against the top's 0.8% share.
     - High
     - TopMetal2 straps run north to south over the whole die, directly over
       the slices' TopMetal1 pins.
     - Static IR drop of both levels on every rail. The top is fed at the
       five TopMetal2 taps a rail, with each slice drawing its own run's
       power.
     - Pass at the workload. Sign-off run ``mfe_slice`` of release 1.0:
       ``VDD_SW`` 0.39%, ``VSS`` 0.44% at 81.4 mW. Sign-off run ``mfe_top``
       of release 1.0: ``VDD_AON`` 0.14%, ``VDD_SW`` 0.25%, ``VSS`` 0.63%
       at 366.0 mW. With the slice's power taken from its own testbench
       (clean checkout at commit ``bacf82e``): slice ``VDD_SW`` 0.41%,
       ``VSS`` 0.49% at 84.6 mW, top ``VDD_AON`` 0.14%, ``VDD_SW`` 0.26%,
       ``VSS`` 0.65% at 378.9 mW. After the TopMetal2 grid was laid as lines
       for the slit rule, with the ``VSS`` taps spread along the buses (top run
       record 7, clean checkout N): top ``VDD_AON`` 0.10%, ``VDD_SW`` 0.27%,
       ``VSS`` 0.49% at 379.5 mW. The earlier trial on the plan's outline gave
       ``VSS`` 1.20%. Memory BIST with the stream running draws more than the
       requirements' peak scene (run record ``power_workload``): over its
       first 620 cycles the levels' ``VSS`` drops add to 1.39%, with 0.99%
       at the top. At 1.25 times that power the sum, 1.74%, would stay
       within 2.0%, but the top's share, 1.24%, would go over 1.0%, which is
       open. With the stream stopped (slice testbench run ``idlebist``) the
       slice draws 1.15 times the workload over the March test and 1.40
       times over its first 620 cycles, and its own drop stays below its
       workload figures. The top bench's ``power`` run ends with BIST with
       the stream stopped: the top then draws 1.17 and 1.40 times the top
       bench's workload (428.6 and 511.0 mW), with its own ``VSS`` drop at 0.71% and
       0.85%, which adds to 1.09% and 1.28% with the slice's.
   * - R10
     - Eight lanes of four 12 x 8 products come to about 24,000 cells, so a
       slice needs about 1.81 mm2 at 62%, not 1.58 mm2.
     - High
     - Slice outline about 2.78 mm x 0.655 mm.
     - Synthesis of the slice and its routed utilization.
     - Pass. Sign-off run ``mfe_slice``: 38,126 cells synthesized, of which
       the lanes take 25,815 (specification, Size), and the routed slice
       fills 61.9% of its 2.93 x 0.68 mm core against 62%.
   * - R11
     - The top's own area was 1.58 mm2 for about 0.47 mm2 of cells and SRAM,
       30% against 64%.
     - High
     - Narrow columns (about 170 um and 60 um) and 25 um channels, about
       0.83 mm2.
     - ``make check-floorplan-top`` on the placed top, and its global route
       (top run records 1, 2 and 4).
     - Open. At the plan's outline the placed top fills 64.1% of its own
       area, and its global route left 33,843 gcell edges over capacity. The
       default build has columns of 230 and 160 um and 50 um channels, routes
       with no overflow and no router marker, and fills 36.8%. The
       utilization target stays open in ``signoff/pending``.
   * - R12
     - Slice port budgets of 2.6 ns let each slice use 3.65 ns inside, so a
       border link through the top had -1.25 ns left.
     - Medium
     - Slice ports carry 3.85 ns of input and output delay, at most 2.6 ns
       inside, 1.25 ns for the top.
     - Each level's own timing with these budgets, and ``make flat-timing``
       on both levels' final netlists and SPEF, every mode at slow and fast.
     - Pass. The slice signs off with 3.85 ns budgets (run ``mfe_slice``,
       setup +0.032 ns) and the top meets its own (run ``mfe_top``, setup
       +0.102 ns). In run record ``flat_timing`` the border links keep at
       least +3.77 ns of setup and +0.38 ns of hold, the flag path +2.36 and
       +0.29 ns, and every slice boundary +0.49 and +0.22 ns.
   * - R13
     - Line buffer 0's 140 nets could not cross line buffer 2, which blocks
       Metal1 to Metal4 in the same column, and detoured up to 1.6 mm.
     - Medium
     - Two line buffers face the lane band, the third the central band
       beside the lanes, with a second register stage at every line buffer
       output.
     - Latency in bench ``workload``, and the routed slice's global route
       and router (slice run records 1 to 4).
     - Pass. Latency 13 cycles against 16 in sign-off runs ``mfe_top`` and
       ``mfe_slice``. The routed slice has no global-route overflow (slice run
       record 4) and no router marker (sign-off run ``mfe_slice``).
   * - S1
     - With ``vec_ready`` held low and three legal reads in every blanking,
       the 8-word reply queue overflowed after a few rows, losing replies or
       pairing a header with the wrong data.
     - Medium
     - A read is accepted only while the queue has room for its whole reply
       beyond the replies already accepted; otherwise it is refused and
       counted.
     - Bench ``config`` (``vec_ready`` low over many rows, three reads a
       blanking, every accepted read answered).
     - Pass. ``config`` passes in sign-off runs ``mfe_top`` and
       ``mfe_slice``, and on both netlists of ``mfe_top``.
   * - S2
     - The top drove slice inputs (pixels, thresholds, the ``slice_id``
       straps) high into an unpowered slice, where a kit antenna diode on an
       input can feed ``VDD_SW`` from ``VDD_AON``.
     - High
     - Every top-driven slice input passes a library AND gate that holds it
       low from before ``pwr_en`` falls until ``pwr_ok`` returns.
     - ``make check-slice-inputs`` on the routed top.
     - Pass. In run record ``gate_level`` every slice input pin is driven by
       such a gate on the input enable (164 of 164 in each slice).
   * - S3
     - At a window's end, cell rows 126 and 127 deliver 512 vectors at one a
       cycle while seven blankings add 42 reply words with priority, so a
       32-word FIFO dropped up to ten vectors with ``vec_ready`` high.
     - Medium
     - The vector FIFO holds 48 words: the backlog is at most 42 reply
       words plus one marker.
     - Bench ``config`` (reads in every blanking across window 2's end, no
       vector lost).
     - Pass. ``config`` passes in sign-off runs ``mfe_top`` and
       ``mfe_slice``, and on both netlists of ``mfe_top``.
   * - S4
     - A dip of ``pwr_ok`` around one clock edge reopened the clamps at once,
       because the registered enable was still high, and top flops captured
       unknown slice outputs for two cycles with no error.
     - High
     - A low ``pwr_ok`` clears a hold flop asynchronously. The flop gates the
       clamps and feeds the loss synchronizer, and only a new power-up sets
       it again.
     - Bench ``resets`` (dips shorter than a cycle). ``make sim-powercycle``
       on the routed top (a 3 ns dip across a rising edge).
     - Pass. ``resets`` passes in sign-off runs ``mfe_top`` and
       ``mfe_slice``. In run record ``gate_level`` the dip closes the clamps
       and sets the fault as a loss does.
   * - S5
     - The slice reset could end inside a row, so the slice missed
       ``px_sol`` of the row whose flag row the clamps opened on, and the
       third row after power-up used line buffer words never written.
     - Medium
     - The slice reset is released only in row blanking at the slice inputs,
       and the slice zeroes every flag whose window reaches an unreceived
       row.
     - Bench ``resets`` (16 power-ups with ``pwr_ok`` rising 4 to 73 cycles
       into a row; flags against the model from the third row).
     - Pass. ``resets`` passes in sign-off runs ``mfe_top`` and
       ``mfe_slice``, and on both netlists of ``mfe_top``.
   * - S6
     - With ``tck`` stopped, a ``rst_n`` pulse cleared the status toggle, and
       a plain synchronizer in the TAP released at the edge at which the
       toggle's change arrived, so the TAP accepted a status word never sent.
     - High
     - The peer reset is asserted asynchronously in the receiver and held
       for four receiver edges, two beyond the synchronizer.
     - Bench ``resets`` (``tck`` stopped through ``rst_n``, with the status
       captured four ``tck`` edges after the restart).
     - Pass. ``resets`` passes in sign-off runs ``mfe_top`` and
       ``mfe_slice``, and on both netlists of ``mfe_top``.

Floorplan review
----------------

The data-flow floorplan of the top (top run record 5) changes the architecture,
so its plan was reviewed in the same way before it was built, against the
requirements and the floorplan section of the specification alone. The
reviewer's copy of that section ended before the margins table, so case F7 is
answered by that table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 24 20 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - F1
     - The top's own area is 1.448 mm2 and its placed cells fill 43% of it. Even
       with both columns cut to 64% (206.6 and 82.3 um) the top would fill 52%,
       because the channels and margins are a quarter of its area. (The built
       floorplan's columns are 280 and 160 um.)
     - High
     - None within the frozen slices. Three distinct floorplans were tried (the
       plan's, the wide one and the data-flow one), and the target stays listed
       with each attempt's figure, as the requirements allow for a target that
       three well-founded attempts miss.
     - ``check_floorplan_top_utilization`` and ``mfe_top:goals:die_area_um2`` in
       ``signoff/pending``
     - Open: 38.3% of the own area, 9.60 mm2 against 9.0 (record 6)
   * - F2
     - The outline is 3372.17 x 2846.34 um, 1.185:1, against about 1.1:1. A
       1.1:1 outline of that height would be 3131 um wide.
     - Low
     - None. The slice outline was fixed at RTL freeze and is signed off, so the
       top's aspect follows from its columns of 280.32 and 160 um and its
       channels. Reshaping the slice would reopen its layout and sign-off.
     - ``make check-floorplan-top`` (aspect), ``check_floorplan_top_aspect`` in
       ``signoff/pending``
     - Open: 1.185:1 (record 5)
   * - F3
     - A table is taller than a slice and its channel (784.48 against 725.76 um),
       so Metal3 pins of slices 1 and 2 could land against a table.
     - Medium
     - A pin whose height falls within a table's span is put on Metal5 by rule,
       and the specification now gives the pin heights: the pixel pins of slices
       1 and 2 lie clear of both tables. The input register rule is reworded.
     - ``make check-floorplan-top`` (pins by slice), ``mfe_top`` DRC
     - Pass: 256 pixel pins level with their slices (record 5)
   * - F4
     - With every slice R0, a border link would have to reach a slice that faces
       the wrong way, over 1.4 mm.
     - None
     - Not a fault. Each slice's links are at the same x on its north and south
       edges, and a reversed slice swaps the roles of its two links by its
       ``slice_id``, so every link crosses one channel straight.
     - Flat timing, border links (R12)
     - Pass: border links meet setup and hold (flat timing record)
   * - F5
     - South pins from x = 130 to 560 um reach past the west column (260.16 um),
       into the 11.34 um margin under slice 3, and the TAP, BIST and sequencer
       share the strip beside the south table.
     - Medium
     - Held as shown: with the pins placed off the grid's vias, 33 of them
       crowded under slice 3's corner, and the detailed router stalled at 176
       markers. The pins are now held to x = 120 to 300 um and placed off the
       vias and the pin layer's supply wires only, which spreads them under the
       column.
     - Top run record 5, ``mfe_top`` DRC
     - Pass: 0 router markers (record 5)
   * - F6
     - The plan gives no power grid, tap split, strap widths or spacing, and no
       IR shares.
     - Medium
     - The floorplan section now describes the grid (straps over the slices'
       pins, 60 and 70 um, 5 um apart, each laid as lines of at most 25 um for
       the kit's slit rule, buses and taps on the north and south edges, column
       and channel straps). The IR shares are in the margins table.
     - ``mfe_top`` ir and grid checks, ``mfe_top`` drc with the kit's extra
       rules (slits), ``make check-tm2-top``
     - Pass: ``mfe_top`` DRC with the kit's extra rules, 862 rules, 0 markers;
       ir and grid pass; ``make check-tm2-top`` passes (top run record 7,
       clean checkout N)
   * - F7
     - No timing budget can be checked from the plan's copy.
     - Low
     - The margins table gives the SRAM read, slice port budget, latency, FIFO
       and IR budgets.
     - Specification, main margins
     - Answered
   * - F8
     - The east column's width at 64% is 82.3 um, not 90 um.
     - Low
     - Corrected: 82 um for the placed cells, 90 um with the tree and repair.
     - Specification
     - Corrected
   * - F9
     - The listed areas give 36% and not 43%, since the channels' 0.097 mm2 was
       not stated.
     - Low
     - The channels' cells (0.09 mm2) and what they are are now stated.
     - Specification
     - Corrected
   * - F10
     - The slice order in the text contradicts the list of heights.
     - Low
     - Each slice's height is now given by name.
     - Specification
     - Corrected
