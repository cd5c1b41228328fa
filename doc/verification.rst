Ayutthaya-MFE verification plan
===============================

The design is checked against a reference model written from the
specification (``model/``). The self-checking testbench (``tb/``) drives
``mfe_top`` at its ports only, and takes its expected values from files that
the model writes into ``tb/vectors/``. This page gives what both sides must
agree on: the test scenes, the checksums and the file formats.

Scenes
------

A scene gives the pixel at frame ``f`` (counted from 0 at the first frame that
a test streams), image row ``y`` and column ``x``. With the scene's motion
``vx`` and ``vy`` in pixels a frame, the texture coordinates are
``u = x - vx * f`` and ``v = y - vy * f`` (signed integers). All arithmetic is
on unsigned 32-bit words, wrapping, and ``>>`` on ``u`` and ``v`` is an
arithmetic shift.

The mixing function is::

    mix(a): a = a ^ (a >> 16); a = a * 0x7FEB352D
            a = a ^ (a >> 15); a = a * 0x846CA68B
            a = a ^ (a >> 16); return a

===========  ==================================================================
Kind         Pixel
===========  ==================================================================
0 blocks     ``mix(((v >> 2) * 65599 + (u >> 2)) ^ seed) >> 24``: a random
             texture of 4 x 4 pixel blocks
1 diagonal   In bands of 64 rows, ``v >> 6`` even: 200 when ``((u + v) >> 3)``
             is odd, else 40. ``v >> 6`` odd: the same with ``(u - v)``. Both
             diagonal orientations appear in every quarter.
2 flat       ``seed & 0xFF`` everywhere: no edges
===========  ==================================================================

The scene is written ``KIND,VX,VY,SEED``, for example ``0,8,0,7``.

Checksums
---------

The flag row checksum is FNV-1a over 32-bit words: start with
``h = 0x811C9DC5``, then for each of the row's 64 beats in order, and for
each word ``flag_data[32k+31:32k]`` with ``k`` from 0 to 3,
``h = (h ^ word) * 0x01000193``.

The vector checksum of a cell row of a window is the sum, modulo 2^32, of
``mix(word)`` over the vector words of that cell row, in any order.

Model output
------------

``model/mfe_model.py`` runs a scenario without power, BIST or reset events:
a scene, register values, and a number of frames. The first streamed frame is
the initial threshold frame, and the first window starts with it. It writes,
in hexadecimal text for ``$readmemh``, one value a line:

=====================  ===========================================================
File                   Contents
=====================  ===========================================================
``flags.hex``          The checksum of flag row ``r`` of frame ``f`` at line
                       ``1024 f + r``, for every streamed frame
``counts.hex``         The four summed counts of each flag row, ``C_0`` in bits
                       [11:0] to ``C_135`` in [47:36], same order
``cells.hex``          For each window that runs its matcher, in order, 128 lines
                       of ``{count[15:0], checksum[31:0]}`` for cell rows 0 to 127
``markers.hex``        The marker words of every window that ends, in order, with
                       no drops
``summary.txt``        Window lengths, histograms and frame ranges, for people
=====================  ===========================================================

A test with power, BIST or reset events sets ``THR_STEP`` to 0, so that every
row uses ``THR_INIT`` whatever rows were frozen, and compares the flag rows
that it sees valid with the event-free model run of the same scene.

Checks in every cycle
---------------------

Besides the flag rows, vectors and replies that it compares with the model, the
testbench checks every top-level output in every cycle against the interface
description (Output values in every cycle), from the ports alone:

=====================  =====================================================================
Output                 Check
=====================  =====================================================================
``flag_*``             Zero whenever ``flag_valid`` is low, from the first reset on, and
                       ``flag_valid`` low whenever ``pwr_en`` is low
``vec_valid``,         Low and zero while ``rst_n`` is low. While ``vec_valid`` is low,
``vec_data``           ``vec_data`` equals the last word offered since reset, or zero. An
                       offered word holds until it is taken
``tdo``                A model of the TAP controller follows ``tms`` and ``trst_n`` at every
                       rising edge of ``tck`` and predicts ``tdo``: low outside Shift-IR and
                       Shift-DR, the instruction register in Shift-IR, and ``IDCODE``,
                       ``BYPASS`` and ``MBIST_CMD`` in Shift-DR. Bits of ``MBIST_STATUS``
                       are predicted only once shifted in, because the status word
                       crosses from ``clk_pix``
``pwr_en``             Low while ``rst_n`` is low and high while ``test_mode`` is high. It
                       rises only after a write that sets ``PWR_REQ``, never while a supply
                       fault is left uncleared, and falls only after a write that clears
                       ``PWR_REQ`` or a loss of ``pwr_ok``
``scan_out[19:4]``     Low whenever ``pwr_en`` is low
=====================  =====================================================================

The register writes that these checks follow are taken from ``pix_data`` as the
design samples it, from the third edge after ``rst_n`` rises. A check of
``test_mode`` starts one edge after the input changes. ``scan_out[3:0]`` and the
streams in test mode are not checked, because their values are not specified.
Each run prints how many cycles it checked.

Runs at the edges of the port rules
-----------------------------------

These runs of the top-level testbench each drive one outcome of the
interface description (Outcomes where requests meet) at the edges that it
names, and check the outcome at the ports. Each run prints where the stimulus
landed and fails if it missed the scenario.

==================  ================================================================
Run                 Drives and checks
==================  ================================================================
``vec_stall``       Scene ``0,8,8,5`` with windows of one frame, the slices powered
                    up in frame 0, so that window n is frame n. ``vec_ready`` is low
                    from the start of frame 2 to input row 20 of frame 5, so that
                    windows 3 and 4 end while a marker waits. The markers must be
                    ``51000000``, ``41007FD0`` and ``4100FFFF`` in that order, with
                    no vector ahead of the third. Each matched window's vectors and
                    drops must add up to 32,768, and ``VEC_DROPPED`` must equal the
                    saturated sum of the drop counts, read after the third marker
                    and at the end.
``late_release``    Stream with the slices off. ``CTRL.PWR_REQ`` is set and
                    ``pwr_ok`` rises during beats 2 to 8 of input row 0, so that the
                    slice reset ends after that row. The clamps must open with flag
                    row 0, and its first beat must carry ``flag_sol`` and
                    ``flag_sof``.
``fault_race``      Slices on with the stream paused. ``pwr_ok`` is low for 50 ns
                    from 1 ns before edge p, and a write of 1 to ``PWR_FAULT`` is
                    sampled at edge p+2, then in a second case at p+1.
                    ``PWR_FAULT`` must stay set and ``pwr_en`` low for 2,000 cycles,
                    and a second write must power the slices up to open clamps and
                    flag rows.
``power_again``     Slices on with the stream paused. ``CTRL`` = 0 is sampled at
                    edge n, so the clamps close at n+2, and ``CTRL`` = 1 at 1, 2
                    and 3 edges after that, each with a switch that stays on and
                    with one that drops ``pwr_ok`` when ``pwr_en`` falls.
                    ``pwr_en`` must fall and rise again, the power-up must reach
                    open clamps with ``PWR_FAULT`` clear, and flag rows must follow.
                    The port checks' ``pwr_en`` model takes any fall of ``pwr_en``
                    with ``PWR_REQ`` set as a fault, so this run holds them off from
                    the first write until ``pwr_en`` is high again, and checks
                    ``flag_valid`` and the slice scan outputs itself meanwhile.
==================  ================================================================

Slice testbench
---------------

The slice has a testbench of its own, ``mfe_slice_tb`` in ``tb/slice``, which
is the slice's main bench at sign-off. It drives the slice's inputs as the top
does, answers its border packets with the neighbours' packets, and compares
every flag row, count, vector row and packet with files that the model writes
for the slice's quarter. It also carries the port checks of the table below, on
the slice's own ports. Its eleven runs cover the four slices, the scenes above,
a BIST run in traffic, a BIST run with the stream stopped, a resets run and a
window that follows a BIST run with ``win_first`` low, and ``make test-slice-bench`` runs it on six copies of the expected files
with one bit flipped, each of which must fail.

The last of these runs uses the slice as a block more freely than the top
does. The top starts every window after a BIST run as a first window, but the
slice's interface lets a frame be taken with ``win_first`` low onto whatever a
map holds, and a passed BIST run leaves every map at zero, since the March test
ends with read 0 (Slice partition ports in the interface description). The run
aborts a first window with a BIST run, accumulates the next frame with
``win_first`` low onto the same map, and matches the frame after it against that
map, so any write that reaches a map after the run changes the vectors.

Second bench
------------

Sign-off counts a second bench of each level for coverage and mutants, but not at
a release. It is the top-level testbench, built with ``MFE_TB_INSIDE``, and runs the
``power`` and ``resets`` tests with probes inside the top: every SRAM holds zeros
when it leaves a passed BIST run, no closed clamp passes a high output, no slice
clock runs while ``pwr_en`` and ``test_mode`` are low, and a slice's ``cnt_data``
changes only with its ``cnt_valid``.

The slice's copy is also built with ``MFE_TB_SLICE`` and checks each slice's
outputs at its ports, sampled between edges of the slice's own clock, against the
interface description's table of slice outputs:

=====================  =====================================================================
Output                 Check
=====================  =====================================================================
every output           Low while the slice reset is asserted
``flg_*``              ``flg_data``, ``flg_sof`` and ``flg_sol`` low whenever ``flg_valid``
                       is low
``cnt_valid``,         One single-cycle pulse 1 to 4 cycles after each flag row's last beat,
``cnt_data``           before the next row ends. ``cnt_data`` changes only with
                       ``cnt_valid`` and is zero from reset
``mv_valid``,          Every vector in one slot of four cycles, counted from the reset
``mv_data``            release, and ``mv_data`` zero whenever ``mv_valid`` is low
``nb_n_out``,          Packets of four beats with bit 16 high on the first beat alone, on
``nb_s_out``           both links together, and zero between packets
``bist_done``,         Low before the first start. Both cleared three cycles after a start.
``bist_fail``          Fail bits only rise during a run, and both hold once
                       ``bist_done`` rises
=====================  =====================================================================

The three-cycle allowance covers the slice's input and output registers. The
slice testbench instantiates the same checks on its design's ports. In the
second bench they are bound inside ``mfe_top``, which sign-off's design check
refuses in a main bench. ``make test-slice-ports`` runs one clean case and 17
cases that each break one rule and must fail the check with its own line.
