Ayutthaya-MFE specification
===========================

Ayutthaya-MFE is the motion feature extraction engine of a stacked sensor's
logic die. It takes a 2048 x 1024, 8-bit pixel stream at one 32-pixel beat a
cycle, marks edges in four orientations against a per-row adaptive threshold,
and turns the edge maps of a window of frames into one motion vector for every
8 x 8 cell. It runs on ``clk_pix`` at 155 MHz in IHP SG13G2.

The design has two levels. Four identical hardened partitions (``mfe_slice``,
instances ``u_slice0`` in the north to ``u_slice3`` in the south) sit on the
switched supply ``VDD_SW``. The rest of the design (``mfe_top``) sits on the
always-on supply ``VDD_AON``. Ports, packet and word formats and registers are
given in the interface description (``doc/interface.rst``). This document
gives the function, the sequences and the derived sizes.

The sizing parameter ``LANES`` (``mfe_pkg``) is the number of pixels a slice
takes each cycle. The customer accepts 4 to 8. The design is built and
verified at 8, which gives one beat a cycle. The RTL stops at elaboration for
any other value. The size of both levels at 8 lanes is given under Size.

Pixel stream
------------

A frame is 1024 rows. A row is exactly 64 consecutive beats with
``pix_valid`` high, followed by at least 11 cycles with ``pix_valid`` low (the
row blanking). The first beat of every row carries ``pix_sol``. The first beat
of row 0 also carries ``pix_sof``. At 11 blanking cycles a frame takes
1024 x 75 = 76,800 cycles, which is 2,018 frames a second at 155 MHz.

Each beat holds 32 pixels, eight from each quarter row. Quarter ``q``
occupies ``pix_data[64q+63:64q]`` and lane ``j`` of that quarter occupies
``pix_data[64q+8j+7:64q+8j]``. Quarters 0 and 2 are read forward, so beat
``b``, lane ``j`` is image column ``512q+8b+j``. Quarters 1 and 3 are read in
reverse, so beat ``b``, lane ``j`` is column ``512q+511-8b-j``. Every border
pair between quarters therefore arrives in one beat: columns 511 and 512 and
columns 1535 and 1536 in beat 63 (lane 7 of both quarters), columns 1023 and
1024 in beat 0 (lane 0 of both quarters).

Slice ``q`` processes quarter ``q`` in arrival order. Its arrival index
``k = 8b + j`` runs from 0 to 511. The neighbour of its arrival index 0 on
the far side is the "before" pixel, and the neighbour of arrival index 511 is
the "after" pixel. The distributor passes each slice one halo pixel from each
neighbouring quarter every beat, from a fixed lane:

======  =========================  =========================
Slice   ``px_halo_n``              ``px_halo_s``
======  =========================  =========================
0       0                          quarter 1, lane 7
1       quarter 0, lane 7          quarter 2, lane 0
2       quarter 1, lane 0          quarter 3, lane 7
3       quarter 2, lane 7          0
======  =========================  =========================

An even slice's north side is its start in arrival order and an odd slice's
north side is its end. So an even slice takes its before pixel from
``px_halo_n`` in beat 0 and its after pixel from ``px_halo_s`` in beat 63. An
odd slice takes its before pixel from ``px_halo_s`` in beat 0 and its after
pixel from ``px_halo_n`` in beat 63.

Edge flags
----------

For the pixel at image row ``y`` and column ``x``, let ``P(r, c)`` be the
pixel at row ``y+r`` and column ``x+c`` for ``r, c`` in -1, 0, 1 (row -1 is
the earlier row). The four kernel responses are

================  ====================================
Orientation       Kernel, rows r = -1, 0, 1
================  ====================================
0 degrees         ``[-1 -2 -1] [ 0  0  0] [ 1  2  1]``
45 degrees        ``[-2 -1  0] [-1  0  1] [ 0  1  2]``
90 degrees        ``[-1  0  1] [-2  0  2] [-1  0  1]``
135 degrees       ``[ 0 -1 -2] [ 1  0 -1] [ 2  1  0]``
================  ====================================

Each row of a kernel lists the weights for ``c = -1, 0, 1``. The response
``G_o`` is the sum of the weights times the pixels, so ``|G_o|`` is at most
1020. The 3 x 3 sum ``S`` is the sum of the nine pixels (at most 2295). With
the row's threshold factor ``T_o`` (8 bits) the flag is

``F_o = 1`` when ``144 * |G_o| > S * T_o``, else 0.

All terms are exact integers, so no rounding is involved. ``T_o`` is a factor
of ``T_o / 16`` on the local mean ``S / 9``.

Pixels on the frame border (rows 0 and 1023, columns 0 and 2047) have all four
flags zero. In arrival order, column 0 is arrival index 0 of slice 0 and column
2047 is arrival index 0 of slice 3.

A reversed slice (1 and 3) sees the image mirrored left to right. Its window
in arrival order is the mirror of the image window, which leaves ``|G_0|``,
``|G_90|`` and ``S`` unchanged and exchanges the 45 and 135 degree responses.
It therefore applies the 135 degree kernel to its arrival-order window to get
the image's 45 degree response and the reverse, before the compare, so each
response meets its own orientation's threshold. Flags are always reported in
image orientation.

Flag stream
~~~~~~~~~~~

``flag_data[127:0]`` keeps the input beat's pixel order. The flags of lane
``j`` of quarter ``q`` are in ``flag_data[32q+4j+3:32q+4j]``, with bit 0 for 0
degrees, bit 1 for 45, bit 2 for 90 and bit 3 for 135.

The flags of output row ``r`` leave while input row ``r+1`` enters, beat for
beat. If beat ``b`` of input row ``r+1`` is sampled at ``pix_data`` on rising
edge ``n``, beat ``b`` of flag row ``r`` is sampled at ``flag_data`` on rising
edge ``n + 13``. The latency from the beat that completes a window to the beat
that carries its flags is therefore 13 cycles for lanes 0 to 6 and 12 cycles
for lane 7, whose window is completed by the next beat. The specification's
bound is 16 cycles.

``flag_valid`` is high on the 64 beats of each flag row, ``flag_sol`` on its
first beat and ``flag_sof`` on the first beat of flag row 0. Flag row 1023 of
a frame leaves while row 0 of the next frame enters. ``flag_data`` is zero
whenever ``flag_valid`` is low.

A slice sends one flag row with every input row that it receives, the first
after its reset included. It zeroes every flag whose window needs a row that
it has not received since its reset. A slice that leaves reset in the blanking
before input row ``R`` therefore sends flag rows ``R-1`` and ``R`` as zeros,
and flag row ``R+1`` is the first computed from its own rows. Zeroed rows
count zero edges. A BIST run overwrites the line buffers, so it restarts
this count as a reset does: rows that start during the run and the two after
it are zeros.

Row counts and threshold control
--------------------------------

Each slice counts, for every output row and orientation, the flags set in its
512 columns (0 to 512). The threshold controller adds the four slices' counts
to ``C_o`` (0 to 2048) and updates that row's threshold for the next frame:

* ``T_o + STEP``, limited to 255, when ``C_o > TARGET + BAND``;
* ``T_o - STEP``, limited to 1, when ``C_o < TARGET - BAND`` (never when
  ``BAND`` is at least ``TARGET``);
* ``T_o`` otherwise.

``T_o`` is the value that the row used in this frame. ``TARGET``, ``BAND`` and
``STEP`` are registers, and the controller takes their values at the start of
each output row, so a write during a row applies from the next row's update.

The table holds 1,024 rows x 4 orientations x 8 bits in two 256 x 64 SRAMs,
two rows a word. Row ``r`` is in table SRAM ``r[9]``, word ``r[8:1]``, bits
``[31:0]`` for even rows and ``[63:32]`` for odd rows, with ``T_0`` in the
lowest byte and ``T_135`` in the highest. The controller reads the word of
output row ``r`` while input row ``r`` enters, sends the four thresholds to
the slices before input row ``r+1`` starts, and writes the updated half word
with the bit mask after the four counts of row ``r`` arrive.

After a reset or a BIST run the table holds nothing valid. The controller then
runs an initial frame: from the end of the reset (or BIST) to the first
``pix_sof``, and for the whole frame that starts there, every row uses the
initial threshold register ``THR_INIT``. In the frame that starts at that
``pix_sof`` the controller writes ``THR_INIT`` into every row of the table,
whether the slices are on or not. It writes into every row the ``THR_INIT``
value that the row used. Rows before it have no known index and are
not written. From the next frame on, rows use the table.

The start of output row ``r`` is the cycle in which beat 0 of flag row ``r``
is at the slice outputs, 11 cycles after ``pix_sol`` of input row ``r+1`` is
in the west input register. The controller takes ``TARGET``, ``BAND`` and
``STEP`` there, the window controller decides at row 12, and the collector
writes markers at row 10.

Updates are frozen (the table row is left as it is) for every output row
whose flags are not valid: while the slices are off or being powered, for
the two zeroed rows after a power-up (a row is updated only from the third
complete set of counts after any gap), during and after a BIST run until the
next initial frame, and for the row in flight at a loss of ``pwr_ok``. Rows 0
and 1023 are updated like any other row, from their zero counts.

Cell maps and accumulation
--------------------------

A cell is 8 x 8 pixels, so a frame is 256 x 128 cells and a slice holds 64
cell columns. Each beat of a row is one cell column of the slice. A cell has
four bits, one for each orientation, which are the OR of that orientation's
flags over the cell's 64 pixels and over every frame of the window.

Each slice has two maps, map 0 and map 1. A map holds the slice's 64 x 128
cells in two 256 x 64 SRAMs, the "lo" SRAM for cell rows 0 to 63 and the "hi"
SRAM for rows 64 to 127. A word holds 16 cells (4 words a cell row, address
``{row[5:0], word[1:0]}``), cell ``i`` of the word in bits ``[4i+3:4i]``, in
arrival order. A cell's bits follow the flags' order (bit 0 for 0 degrees to
bit 3 for 135 degrees). In each window one map is the current map, which accumulates,
and the other is the reference map, which holds the previous window's result.
At the end of a window the two change roles.

The accumulator ORs a cell row in registers while its eight flag rows pass,
then writes it into the current map. In the first frame of a window it writes
without reading. In other frames it reads the old cell row and writes the OR.
The accumulator takes a frame's roles at the start of the flag stream's frame
(flag row 0), one row after ``pix_sof``, so cell row 127 of a frame, which is
written about 90 cycles into the next input frame, keeps its own frame's
roles.

Block matcher
-------------

For cell ``(X, Y)`` (global cell column 0 to 255, cell row 0 to 127) and
shift ``(dx, dy)`` with ``dx, dy`` in -1, 0, 1, the mismatch ``M(dx, dy)`` is
the number of differing bits between the current map's 3 x 3 block around
``(X, Y)`` and the reference map's 3 x 3 block around ``(X+dx, Y+dy)``, so 0
to 36. Cells outside the frame read as zero in both maps. The shift code is
``3(dy+1) + (dx+1)`` in image orientation, so code 4 is no motion. The lowest
mismatch wins. A tie with code 4 goes to code 4, and any other tie to the
lowest code.

The matcher runs during the last frame of each window that has a reference
(every window but the first after a reset, a power-up, a BIST run or an
abort). It matches cell row ``Y`` once cell row ``Y+1`` of the current map is
written, so it trails the accumulation by two cell rows. Rows 126 and 127
are matched back to back once row 127 is written, and finish about 620 cycles
into the next input frame. The matcher latches its roles when it starts cell
row 0 of a frame and keeps them until cell row 127 is done.

A reversed slice works in image orientation too. It negates ``dx`` when it
evaluates and ranks shifts, and it reports global cell column ``64q+63-i`` for
its arrival-order cell column ``i`` (a forward slice reports ``64q+i``).

Each slice evaluates one cell every four cycles. Counting the rising edges
from its reset release (the cycle after the first edge is count 1), a slice
drives ``mv_valid`` only in cycles whose count modulo 4 equals its slice
index. All four slices
leave reset in the same cycle, so the collector merges the four vector
streams into at most one vector a cycle without arbitration.

Border trade
~~~~~~~~~~~~

The matcher needs one cell column of the current map and two of the
reference map beyond each edge of the slice. For every cell row ``Y`` that it
matches, each slice sends each neighbour a 52-bit border packet over a 17-bit
link in four beats: bit 16 marks the first beat, and beat ``t`` carries packet
bits ``[16t+15:16t]``. The packet holds, in this order from bit 0, the
current map's cells at the slice's own column nearest that edge for rows
``Y-1``, ``Y``, ``Y+1`` (12 bits), then the reference map's cells at that
column for rows ``Y-2`` to ``Y+2`` (20 bits), then the reference map's cells
at the next column inward for rows ``Y-2`` to ``Y+2`` (20 bits). Bits 52 to 63
are zero. Rows outside 0 to 127 read as zero. The receiver places the columns
by distance from its own edge, which is correct for every pair because the
pairs always meet edge to edge (slice 0's end against slice 1's end, slice
1's start against slice 2's start, slice 2's end against slice 3's end).

Every link passes a clamp in the top. Slice 0's north and slice 3's south
inputs are tied to zero, which gives the zero cells outside the frame. All
slices run the same schedule, so a packet always arrives a fixed number of
cycles before the border cell is matched.

Window control
--------------

A window is 1, 2, 4 or 8 frames (``N``). A window starts at the ``pix_sof``
of its first frame, where ``WIN_STATUS`` changes, and its slices accumulate
from the flag frame start one row later. After a power-up, the first window
starts at the first ``pix_sof`` after the slice reset is released. An abort
after that ``pix_sof`` ends the window with an aborted marker. The first frame of a window writes the current map without reading,
the last frame runs the matcher, and at the window's end the maps change
roles. After a reset, a power-up, a BIST run or an abort the next window is a
first window: it accumulates but has no reference, so its matcher does not
run and it emits no vectors. ``N`` is set from ``WIN_CTRL.LEN`` whenever a
first window starts.

The collector counts a window's vectors, and those whose code is not 4, at
its input, before the FIFO, so drops never change the counts. These two sums
are all that the rule below reads of the window's histogram. At the
start of output row 12 of a window's first frame, if the previous window ran
its matcher to the end, the controller decides that window's length from the
previous window's histogram. With ``total`` its vector count and ``moving``
the vectors whose code is not 4:

* ``N`` halves (not below 1) when ``256 * moving > HIGH * total``;
* ``N`` doubles (not above 8) when ``256 * moving < LOW * total``;
* ``N`` is kept otherwise.

If both hold, ``N`` halves. ``HIGH`` and ``LOW`` are the 8-bit limits in ``WIN_CTRL``. The new window's
matcher cannot start before output row 16, so the decision is always in
time.

The top sends the roles to the slices over ``win_first``, ``win_last``,
``win_map`` and ``win_valid``. A pulse with ``win_last`` low is sent as input
row 0 of each frame of a window enters, with ``win_first`` and ``win_map``
(the current map) for the frame whose flag rows start next. A pulse with
``win_last`` high is sent as input row 13 enters, only in the last frame of a
window that has a reference. A slice takes the first kind at its next flag
frame start and accumulates that frame only if one arrived. It runs its
matcher in a frame only if the second kind arrived in that frame.
``bist_start`` clears both and stops the matcher.

After a window ends, the collector writes a window-end marker at the start
of output row 10 of the next frame, after all the window's vectors. A marker
is written for every window, first windows included. An abort (a power-down,
a loss of ``pwr_ok`` or a BIST start) ends every window in flight with one
marker flagged as aborted. It carries the oldest such window's length and
first bit, and its drop count covers every window that it ends. A window whose
marker is not yet written counts as in flight, so an abort before the marker's
write at output row 10 closes it in the one aborted marker.
The FIFO keeps room for one marker; if even that is taken, the marker waits
in a holding register and holds back later vectors. A window that ends while
a marker waits there joins that marker, which then ends both windows. The
marker keeps its first bit and length, is flagged aborted if either window was
ended by an abort, and adds the joining window's drops to its drop count,
saturating at 65,535. However long ``vec_ready`` stays low, every window's end
therefore leaves before any vector of a later window. Vectors that reach the collector with no window
expecting them (after an abort) are discarded and not counted.

Vector stream
-------------

The east vector stream carries four word types: vectors, window-end markers,
reply headers and reply data (formats in the interface description). A word
moves when ``vec_valid`` and ``vec_ready`` are both high at a rising edge, and
``vec_valid`` and ``vec_data`` hold while ``vec_ready`` is low.
``vec_data`` is zero after reset and then keeps the last word offered while
``vec_valid`` is low. The order of
vectors within a window is free, because each word carries its cell address.
A window's marker follows all its vectors and precedes every vector of the
next window.

Vectors and markers share a 48-word FIFO. A vector is written only when at
least two words are free, so a marker always has room. A vector that finds
no room is dropped and counted, both in the next marker and in
``VEC_DROPPED``. Replies have their own 8-word queue, which takes priority where words enter
the output stage. Up to two words already in the output register and its skid
buffer leave before a waiting reply. A reply's header and data leave back to
back.

Configuration
-------------

A beat with ``pix_cfg`` high and ``pix_valid`` low carries one configuration
packet. Writes take effect at once and are never refused. A read is accepted
only while the reply queue has room for its complete reply beyond the
replies already accepted, and only as the first, second or third read of the
current blanking. A reply frees its room in the queue when its data word
enters the output stage. The read count restarts at every beat with
``pix_valid`` high and after every 75 cycles without one. A read sampled 76,
151, ... edges after the last beat with ``pix_valid`` high counts in a new
blanking. After a reset with no such beat yet, the count runs as if one had
been sampled at edge 1, counting edges as under Resets. Refused reads count toward the three too. A refused read is counted in
``READS_REFUSED`` and gets no reply. So the reply queue can never overflow,
however long ``vec_ready`` stays low. A register is read in the cycle its
packet is accepted.

Resets
------

``rst_n`` is the reset of the ``clk_pix`` domain. It is asserted
asynchronously and released through a two-flop synchronizer: the logic leaves
reset at the second rising edge of ``clk_pix`` after ``rst_n`` rises, and the
first input that it takes is the one sampled at the third edge. Its minimum
low time is 2 ``clk_pix`` cycles (12.9 ns). It resets every register of the
domain, the slices (through the sequencer, which also drives ``pwr_en`` low)
and the ``clk_pix`` side of the TAP handshakes. The TAP keeps its state.
After reset the ingress ignores pixel beats until the next ``pix_sol``, but
takes configuration packets at once.

``trst_n`` resets the TAP alone, asynchronously, to Test-Logic-Reset with
``IDCODE`` selected. Its minimum low time is 2 ``tck`` cycles (100 ns), and
``tck`` need not run while it is low. The ``clk_pix`` domain keeps running; a
BIST run in progress goes on.

The slice reset is driven by the power sequencer from a register. It holds
the slice for 16 cycles with its clock running and is released only in row
blanking as seen at the slice inputs, so the first ``px_sol`` that the slice
samples starts a whole row.

Every control register has an asynchronous reset. SRAM contents and the
storage words of the vector FIFO with their read-ahead copies, which are
never used before they are written, are not reset.

Crossings between ``tck`` and ``clk_pix``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The TAP's BIST command goes from ``tck`` to ``clk_pix``, and the BIST status
word goes from ``clk_pix`` to ``tck``, each by a toggle handshake. The sender
holds the word and inverts its request toggle. The receiver passes the toggle
through a two-flop synchronizer, and when the output differs from its
last-seen copy it takes the word and updates the copy. The last-seen copy
goes back through a two-flop synchronizer as the acknowledge, and the sender
may send again once the acknowledge equals its request. The status word is
sent again whenever the previous transfer is acknowledged, so the TAP's copy
follows within a few cycles of the slower clock.

Each side's reset reaches the other side as a peer reset, asserted
asynchronously in the receiver and released after four of the receiver's
clock edges. While the receiver's own reset or its peer reset is asserted,
its last-seen copy follows its synchronizer output. Because the peer reset
outlasts the two synchronizer stages by two edges, the copy has settled when
it ends, even when the receiver's clock was stopped during the other side's
reset. A reset of one side alone therefore drops a transfer in flight and
never repeats or invents one.

Power domains and sequencing
----------------------------

``VDD_SW`` feeds the four slices and ``VDD_AON`` the top. Every slice output,
the scan outputs and the border links included, passes a library AND gate
(``sg13g2_and2_1``) in the top whose enable comes from the sequencer. Every
top-driven slice input except its clock also passes such a gate, with the
input enable, so that no input is high while the slice is unpowered. The
slice's clock comes from a clock gate that is off while the slice is off.

The clamp enable is the AND of the sequencer's registered enable and a hold
flop that a low ``pwr_ok`` clears asynchronously. The hold flop is set again
only in a complete new power-up, so even a short dip of ``pwr_ok`` closes the
clamps at once and keeps them closed.

Power-up starts when ``CTRL.PWR_REQ`` is set and ``STATUS.PWR_FAULT`` is
clear:

#. ``pwr_en`` goes high.
#. The sequencer waits for the synchronized ``pwr_ok``, then sets the hold
   flop and releases the input gates.
#. The slice clocks run with the slice reset held for 16 cycles.
#. The reset is released in the next row blanking.
#. The clamps open at the start of the first flag row that the slices send
   after the release.

A slice has no earlier rows in its line buffers after the release, so it
zeroes its first two flag rows. Flags match the reference model from the
third flag row after the clamps open. The threshold updates of the two zeroed
rows are frozen. The first window starts at the first ``pix_sof`` after the
slice reset is released (Window control).

Power-down starts when ``CTRL.PWR_REQ`` is cleared. At the end of the current
flag row the clamps close (that row's counts are cut, so its update is
frozen), the window in flight is aborted, the slice clocks
stop, the slice reset is asserted, the input gates close, and then
``pwr_en`` goes low. Clamps open and close only at a row boundary of the flag
stream, so whole flag rows pass. A BIST start or a loss of ``pwr_ok`` can cut a
flag row short. A BIST run stops the flags in the collector and leaves the
clamps open, so ``STATUS.ON`` stays 1.

A loss of ``pwr_ok`` while the slices are on closes the clamps at once. On
the synchronized loss the sequencer discards that row's threshold update,
aborts the window in flight, sets ``STATUS.PWR_FAULT`` and runs the full
power-down. No new power-up starts until the host clears ``PWR_FAULT``.

While the slices are off, ``flag_valid`` stays low, no vectors leave, and
configuration and replies work.

A few points of the sequence are worth noting:

* A loss counts as a fault from the moment the hold flop is set until the
  clamps close for a requested power-down, so a dip during the reset hold or
  before the clamps open is a fault too. A dip before the sequencer has seen
  ``pwr_ok`` is taken as the supply's ramp.
* An abort is signalled only when open clamps close. A power-up cancelled
  before the clamps open aborts nothing.
* If ``PWR_REQ`` is set again before the flag-row boundary, the pending
  power-down is not taken.
* ``test_mode`` forces ``pwr_en``, the clamps, the input gates and the slice
  clocks on, so the supply stays on during scan, and ``STATUS.ON`` reads 1.
  Scan must hold ``pwr_ok`` high, because a low ``pwr_ok`` clears the hold
  flop through its reset pin.

Memory BIST
-----------

The BIST runs through the TAP. It tests all 30 SRAMs through their own BIST
ports, the two table SRAMs from the top's controller and each slice's seven
from its own engine, all at once. The algorithm is March C- with solid
backgrounds (all zeros, all ones) on all 64 bits: up write 0; up read 0 write
1; up read 1 write 0; down read 0 write 1; down read 1 write 0; read 0.

A start is refused, with ``refused`` set in the status word, while the slices
are off or a run is in progress. Otherwise the run stops flags, vectors and
threshold updates and aborts the window in flight. It ends when all engines
are done, or after 8,192 cycles with ``timeout`` set. After a run the reset
rules apply: the next frame is an initial threshold frame, the next window is
a first window, and flags resume with flag row 0 of the next frame. Flags
stay stopped until flag row 0 of the first frame that starts after the run,
whether the slices are on or off at its ``pix_sof``. A power-up after that
follows its own rule.

``done`` is set at the end of every run, a timed-out one included, and
``timeout`` tells them apart. A refused start sets only ``refused`` and keeps
the previous results. The table SRAMs' fail bits collect during the run, and
the slices' are taken when the run ends.

Scan
----

There are 20 scan chains: chains 0 to 3 in the top, and chains ``4+4q`` to
``7+4q`` in slice ``q``. No chain crosses a power domain, and no chain ends
on a synchronizer's first stage. ``test_mode`` forces the sequencer's outputs
to the powered state (clamps and input gates open, slice clocks enabled) and
bypasses the reset synchronizers, so that scan reaches every slice. TAP
registers on ``tck`` are not scanned. Chains are inserted by the layout flow.

Size
----

The first estimates were 27,000 cells for a slice and 17,000 for the top.
At ``LANES`` = 8 the slice synthesizes to 38,126 cells, 11,126 (41%) over its
estimate, and that is its planned size. The top synthesizes to 16,473 cells,
the slices and SRAMs apart, within its estimate, so its planned size stays
17,000. The specification's limits give 54,000 and 34,000 cells, twice the
estimates. They are ceilings for sign-off's size check, which counts the same
netlists without buffers and ties (36,552 and 15,075 cells) and allows up to
1.5 times the limit. They are not the plan.

The slice's estimate was not split by unit. The only unit figure of the plan
is about 24,000 cells for the lanes' four 12 x 8 products (design review
R10). The lanes exceed that figure by 1,815 cells (8%) and take 96% of the
whole slice estimate by themselves. The matcher adds 6,766 cells with 1,356
flops, of which 640 hold the map words of the rows around the cell row being
matched, registers that the estimate left out. Together the two units come to
32,581 cells, 5,581 over the estimate before the other units (5,545 cells)
are counted.

The tables give each unit's share of the synthesized netlists that the
sign-off runs ``mfe_slice`` and ``mfe_top`` read. Synthesis flattens the
design but keeps register names, so a flop is counted in the unit whose
instance its name starts with. A gate is counted in the unit whose flops,
SRAM pins or output ports it drives, through other gates, and a gate that
drives into more than one unit is counted as shared. Gates that the RTL
instantiates (input gates, clamps, clock gates) keep their instance names and
are counted by them. Buffers and ties are included, the SRAMs and the slices
are not. ``scripts/unit_cells.py`` writes the top's table from its netlist.

======================================  ======  =====
Slice unit                              Cells   Flops
======================================  ======  =====
Lanes (8 x ``slice_lane``)              25,815  1,752
Matcher (``slice_matcher``)              6,766  1,356
Accumulator (``slice_accum``)            2,010    553
Line buffers (``slice_linebuf``)         1,427    758
March engine (``slice_mbist``)             739     63
Slice ports and phase (``mfe_slice``)      711    467
Row counters (``slice_count``)             468    100
Shared between units, port buffers         190      0
Total                                   38,126  5,049
======================================  ======  =====

=========================================  ======  =====
Top unit                                   Cells   Flops
=========================================  ======  =====
Collector (``mfe_collector``)               8,355  2,037
Threshold controller (``mfe_threshold``)    3,618    790
Window controller (``mfe_window``)            842    140
Ingress and registers (``mfe_ingress``)       781    425
Slice input gates (``u_iso_in*``)             656      0
BIST controller (``mfe_mbist``)               626    124
Output clamps (``u_clamp_out*``)              554      0
TAP (``mfe_tap``)                             371     91
Distributor (``mfe_distributor``)             316    316
Sequencer, clock gates, reset sync            124     26
Shared between units, port buffers            230      0
Total                                      16,473  3,949
=========================================  ======  =====

The four clock gates of the sequencer's row are cells of their own and are
not counted as flops.

Workload power
--------------

The static IR drop bars count from the workload's power, so the workload
must be the peak one. Sign-off takes the power of the testbench's
``workload`` run at the typical corner: the scene ``0,8,0,7`` (random blocks
of 4 x 4 pixels moving 8 pixels a frame), three frames at full rate with 11
blanking cycles a row, windows of one frame, 232,613 cycles in all. The slice
draws 81.39 mW (run ``mfe_slice``, with the activity of ``u_slice0``). The top
draws 366.0 mW with each slice at that figure (run ``mfe_top``). The power
reports of both runs show the following activity, as the fraction of the
run's cycles in which a signal is high.

==========================  =========================================  ================
Item                        Activity in the workload run               Power each
==========================  =========================================  ================
Pixel stream                ``pix_valid`` high 85.1%
Lanes, 8 in ``u_slice0``    pixel bits toggle 0.43 times a cycle in    1.83 to 2.07 mW
                            every lane
Line buffers, 3 a slice     ``A_MEN`` 95.0 to 95.1%, ``A_REN`` 66.6    5.78 to 5.80 mW
                            to 66.8%, ``A_WEN`` 28.4%
Map SRAMs, 4 a slice        ``A_MEN`` 1.09 to 1.21%, ``A_REN`` 0.98    2.8 to 3.2 uW
                            to 0.99%, ``A_WEN`` 0.11 to 0.22%
Table SRAMs, 2 in the top   ``A_MEN`` 1.10 and 1.12%                   27.7 uW
BIST port of every SRAM     ``A_BIST_EN`` never high
Slices 0 to 3 at the top    ``flg_valid`` 85.1%, ``mv_valid`` 7.07%,
                            ``cnt_valid`` 1.33% in each
==========================  =========================================  ================

Every lane and every one of the 30 SRAMs is therefore active in the
workload: the seven SRAMs of ``u_slice0`` and the two table SRAMs by their
own enables, the other three slices by port activity equal to that of
``u_slice0``.

Since the slice has a testbench of its own, its sign-off takes the power of
that bench's ``workload`` run, slice 0 over the same three frames of the same
scene and windows: 84.61 mW, 4.0% over the figure above. The top then draws
378.89 mW with each slice at 84.61 mW. Both runs were made at commit
``bacf82e`` (sign-off runs ``mfe_slice`` and ``mfe_top``). The table below keeps
the top-level testbench's activity, against which its ratios were measured.
Every other run stays within 1.5% of the slice's new figure, apart from memory
BIST.

The other runs of the testbench were measured with the same power check, on
the same netlists and parasitics, over whole runs and over windows inside
them (run record Workload power against the other runs). Only ``static`` and
``moving`` have windows longer than one frame, and only ``power`` and
``resets`` run memory BIST. A BIST run lasts 2,563 cycles, and its March test
enables the map and table SRAMs in all of them and the line buffers in the
first 640. The top's figure counts four slices at the slice's figure for the
same window.

==============================================  ==============  ============  ======  =====
Run and window                                  Slice mW        Ratio         Top mW  Ratio
==============================================  ==============  ============  ======  =====
``workload``, whole                                      81.39          1.00   366.0   1.00
``workload``, frames 1 and 2 (matched)                   83.53          1.03   375.2   1.03
``static``, whole                                        83.86          1.03   375.3   1.03
``static``, frames 5 to 7 (a long window)                85.83          1.05   383.9   1.05
``moving``, whole                                        83.18          1.02   372.6   1.02
Other runs, whole                               34.87 to 81.19  0.43 to 1.00
``power``, BIST in traffic (2,540 cycles)               115.04          1.41   518.2   1.42
``power``, BIST's first 620 cycles                      136.22          1.67   603.6   1.65
BIST, stream stopped (slice ``idlebist``, top ``power``)  93.82          1.15   428.6   1.17
BIST's first 620 cycles, stream stopped                 114.24          1.40   511.0   1.40
==============================================  ==============  ============  ======  =====

The other runs are ``config``, ``diagonal``, ``rows126``, ``power`` and
``resets``. The stream-stopped rows come from the slice testbench's
``idlebist`` run, which runs BIST before its first pixel row with every input
idle, and from the BIST that ends the top bench's ``power`` run, after the
stream has stopped. The top's figures add four such slices to the top's own
power in that BIST (53.3 and 54.0 mW). Against the top's sign-off figure
of 379.5 mW, with slices at the slice testbench's 84.61 mW, they are 1.13 and
1.35 times. Frames 5 to 7 of ``static`` are the later frames of a four-frame
window. The requirements define the peak workload as a textured moving scene
at 2,000 fps with every lane and SRAM active. Over the frames and whole runs
of such scenes the highest figure is 5.5% over the workload run, which the
factor of 1.25 covers. Memory BIST while the pixel stream goes on lies outside
that definition and draws more, 1.41 times the workload over the March test
and 1.67 times over its first 620 cycles, which the factor of 1.25 does not
cover. These figures include the line buffers' functional
accesses (``A_MEN`` 95%), which the power check charges in BIST although the
SRAMs take every control from their BIST port while ``A_BIST_EN`` is high.
Without them the slice would draw about 1.20 and 1.46 times the workload.

The static drop measured at the BIST's power still meets the budget of 2.0%
a rail, and each level stays within 1.0%. On ``VSS`` the top's drop and the
slice's add to 0.85% + 0.38% = 1.23% over the March test and 0.99% + 0.40%
= 1.39% over its first 620 cycles, and on ``VDD_SW`` to 0.67% and 0.74%. The
top's ``VSS`` drop exceeds the 0.8% that its sign-off run allows at the
workload's power. Taken 1.25 times higher, the ``VSS`` sum of 1.74% would
still meet the 2.0% budget, while the top's share, 1.24%, would not meet its
half. You should therefore not run BIST with the pixel stream at full rate
where the supply is near its low limit. With the stream stopped, the March
test as a whole stays within the factor of 1.25 at both levels, and the
slice's drop stays below its drop at the workload (``VDD_SW`` 0.33%, ``VSS``
0.38% over the March test and 0.43% over its first 620 cycles). The top's
own drop is then ``VSS`` 0.71% and ``VDD_SW`` 0.29% over the March test, and
0.85% and 0.35% over its first 620 cycles, so the two levels' ``VSS`` drops add
to 1.09% and 1.28%. Those first 620 cycles, in which the line buffers are
tested too, still draw 1.40 times the workload at both levels, and the top's ``VSS`` drop there, 0.85%, is over the 0.8% that its sign-off
run allows at the workload's power, though within 1.0%. Run BIST with the stream
stopped.

Glitch power, the reversed slices (every slice counts with the activity of
``u_slice0``) and peaks shorter than a frame, other than the BIST's first 620
cycles, were not measured.

Floorplan and clocking
----------------------

The block is a rectangle of 3372.17 x 2846.34 um (9.60 mm2, 1.185:1). The four
slices are strips of 2931.84 x 680.40 um, stacked from ``u_slice0`` in the north
to ``u_slice3`` in the south with channels of 34.02 um (9 rows), all R0 at
x = 280.32 um. Their lower left corners are at y = 2154.60 um (``u_slice0``),
1440.18 um (``u_slice1``), 725.76 um (``u_slice2``) and 11.34 um (``u_slice3``). The top's
logic fills a west column of 280.32 um and an east column of 160 um, and the
channels hold the border-link clamps and the clock trunk. Supply enters at five
TopMetal2 taps per rail along the north and south edges.

The floorplan follows the data flow:

* Each quarter's pixel pins sit on the west edge level with the slice pins that
  their words reach (``pix_data[64q+k]`` at the height of ``px_data[k]`` of slice
  ``q``), so a pixel word runs east through its input and distributor registers
  into its own slice, and only the halo pixels cross a channel. Each input
  register is fixed in the row nearest its pin's height, at the west end of that
  row, which lies east of the table where a table stands at the edge. A pin whose
  height falls within a table's span (with its halo) is on Metal5, which crosses
  the table, and every other pin is on Metal3. At these heights that is every
  pixel pin of slices 0 and 3, and none of slices 1 and 2, whose pixel pins lie
  between y = 1557 and 2007 um and between y = 843 and 1293 um, clear of the
  tables (which end at y = 784.48 and start at y = 2060.10 um).
* ``clk_pix``, ``rst_n``, ``pix_valid``, ``pix_sof``, ``pix_sol`` and ``pix_cfg``
  fan out to all four quarters, so they enter in the middle channel, 2 um apart.
* Each quarter's flag pins sit on the east edge level with the slice's
  ``flg_data`` pins (``flag_data[32q+k]`` at the height of ``flg_data[k]``), so the
  flags run straight through their clamp and output register. ``flag_valid``,
  ``flag_sof``, ``flag_sol`` and the vector stream's pins are in the middle of the
  east edge beside the collector, which merges all four slices.
* The TAP, scan, ``pwr_en`` and ``pwr_ok`` pins are on the south edge from
  x = 120 to 300 um, off the grid's vias, near the TAP, BIST controller and
  sequencer in the south of the west column. The slices' scan outputs leave on
  the south edge at its east end.

The two table SRAMs (784.48 x 118.78 um, 346 signal pins along one long edge)
are turned R90 against the west edge at the north and south ends of the west
column, pins facing east, and the threshold controller lies between them. The
choice comes from the wire counts. Each table joins the controller by about 290
nets (address, data in and out, bit mask, the BIST port and controls), against
41 count nets from each slice and 33 threshold nets to all four, so the
controller belongs at the tables' pins, and the tables where their pin edge
faces the widest logic. Stacked in the middle of the column, the tables left the
controller a strip of 47 to 137 um beside 1.6 mm of pins, and global routes of
three such floorplans left 22,872 to 46,914 gcell edges over capacity. At the
column's ends each table's strip opens into the full column, where the
controller sits level with the middle slices and within one slice's height of
every slice's count pins.

The columns are sized from the placed cells that belong on each side. The west
column holds 0.19 mm2 of cells (input and distributor registers, threshold and
window controllers, BIST, TAP, sequencer and input gates) and the tables, and
the east column 0.15 mm2 (collector with its 48-word FIFO, output clamps and
registers). At 64% the east column would need 82 um (90 um with the clock
tree and repair), but at 82 to 120 um the collector spilled into the channels or
crowded the column and the global route overflowed, and at 130 um the routed
collector missed setup by 0.58 ns on its lane-to-head paths, so it is 160 um. The west
column is 280 um because the slices' input gates sit at the slice pins, beside
the north table, and at 260 um that strip overflowed. The channels hold 0.09 mm2
of cells (the border-link clamps and registers, the clock trunk, reset and scan
buffers, and cells that the placer draws out of the columns' ends). Channels of 26.46 um (7 rows) left 502 edges over capacity with the same
columns, against none at 34.02 um (top run record 5).

The top's own area outside the slices is 1.62 mm2, which its placed cells fill
to 38.3% (top run record 6), against the specification's 64%. The specification's
outline goal of 9.0 mm2 assumes the top's cells and tables at 64% of its own
area. The three floorplans tried are the plan's (3162.24 x 2823.66 um, 64%,
33,843 edges over capacity after three rounds of fixes, top run records 1 and
2), the wide one (3322.24 x 2903.04 um, 9.65 mm2, 37%, routed and signed off
but for the utilization, records 3 and 4) and the data-flow floorplan above
(record 5), which routes and meets timing at 9.60 mm2. Both the utilization target and the
outline goal stay open in ``signoff/pending`` with these figures.

The slice's outline follows from its cells. Synthesis gives 0.558 mm2 of cells
at ``LANES`` = 8, the scan flops add 0.073 mm2, and the clock tree and repair
are allowed 10%, which makes 0.695 mm2. With 0.524 mm2 of SRAM at 62% the core
is 1.966 mm2. Its height of 178 rows (680.40 um with the margins) sets the
top's height: four slices, three channels of 34.02 um and the margins make
2846.34 um. The top's columns of 280.32 and 160 um beside the slices' 2931.84 um
make it 3372.17 um wide, which is 1.185:1 against the requirements' about 1.1:1
(3131 um at that height). The aspect stays open in ``signoff/pending``. The slice's
seven SRAMs stand in three columns of 784 um. Line buffers 0 and 1 are at the
north (R0) and south (MX) edges of the west column, facing the lane band
between them, and line buffer 2 faces the central band beside the lanes. The
four map SRAMs fill the other slots, one of them in the middle of the east
column, 25 um off its edge so that clock and signal routes pass beside it.

The top's grid is made for the slices' supply. TopMetal2 straps run north to
south over the whole die, directly over the slices' TopMetal1 supply pins, 60 um
wide for ``VDD_SW`` and 70 um for ``VSS``, with ``VDD_AON`` ladders of 20 um midway
between them. No TopMetal2 shape is wider than 25 um, since the kit's slit rule
Slt.c.TM2 wants slits in TopMetal2 wider than 30 um: each slice strap is three
lines 5 um apart, joined by rungs of 10 um every 60 um, with the middle line over
the slice's pin. Every two TopMetal2 lines wider than 5 um keep at least 5 um
apart (TM2.bR). Buses on TopMetal2 along the north and south edges join the
straps and carry the five taps of each rail: two lines of 15.5 um, 5 um apart,
for ``VSS`` and ``VDD_AON``, and one of 24 um for ``VDD_SW``, with the taps on
the line nearest the edge. The ``VDD_AON`` straps cross both lines of their
bus, and rungs of 10 um every 60 um join the two lines of each ``VSS`` bus. The
``VDD_AON`` taps sit at the corners, which the columns draw from, and at the
middle of the north edge; the ``VDD_SW`` and ``VSS`` taps are spread evenly
along the buses, since the slices draw most of the current and ``VSS`` returns
it. Each column has TopMetal1 straps every 20 um under
TopMetal2 bars of 15 um, ``VDD_AON`` and ``VSS`` in turn, Metal4 stitches every
40 um and Metal1 rails, and each channel has a ``VDD_AON`` and a ``VSS`` strap on
Metal5 that the TopMetal2 straps land on, so the clamps in the channels are fed
from both edges. The tables' Metal4 supply pins join the column's TopMetal1
straps. The IR drop shares are in the margins table.

``clk_pix`` enters on the west edge. The slice clock gates sit in the west
column, and the top's tree is balanced against the slices' insertion delay as
their timing views give it. Every SRAM's clock pins are reached ahead of the
registers that capture its outputs, by 0.2 to 0.4 ns at the slow corner.

Main margins
~~~~~~~~~~~~

===========================  ==========================================================
Item                         Derivation
===========================  ==========================================================
SRAM read                    6.45 ns less 5.2 ns clock-to-output, 0.2 ns uncertainty,
                             setup and derate leaves about 0.5 ns, so every SRAM output
                             goes straight into a register at the macro
Slice port budget            3.85 ns outside, so 2.6 ns inside on each side; a border
                             link from one slice to the next leaves the top 1.25 ns
Latency                      13 register stages from the input pins to the flag pins
                             against the bound of 16
Vector FIFO                  48 words: rows 126 and 127 send 512 vectors at one a cycle
                             while seven blankings add at most 42 reply words ahead of
                             them, and a marker needs one more
Static IR drop               2.0% of the supply on each rail at 1.25 times the workload's
                             power, half to each level. Static drop scales with current,
                             so each level's bar of 0.8% at the workload's power is 1.0% at
                             1.25 times it. A slice cell sees the top's drop at the slice's
                             pins plus the slice's own, so on ``VDD_SW`` and ``VSS`` the
                             two levels' worst drops add to at most 1.0% + 1.0% = 2.0%.
                             ``VDD_AON`` feeds the top alone. At the workload the sums are
                             0.27% + 0.41% = 0.68% on ``VDD_SW`` and 0.49% + 0.49% = 0.98%
                             on ``VSS`` (0.85% and 1.22% at 1.25 times the power), and
                             ``VDD_AON`` drops 0.10% (sign-off runs ``mfe_top`` and
                             ``mfe_slice`` of clean checkout N, top run record 7). BIST
                             with the stream running draws more than 1.25 times the
                             workload; on the layout before the grid's redraw the
                             ``VSS`` sum was then 1.39%, with 0.99% at the top (Workload
                             power)
Slice cells                  38,126 synthesized at ``LANES`` = 8, which is the planned
                             size, against 27,000 estimated (Size)
Top cells                    16,473 synthesized, the slices and SRAMs apart, within the
                             17,000 estimated and planned (Size)
===========================  ==========================================================
