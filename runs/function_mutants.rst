Function runs: bench, coverage and mutants
==========================================

The top-level testbench runs eight times (``+test=`` workload, config, diagonal,
static, moving, rows126, power, resets) against the model's expected files. All
eight pass on the RTL in 18 to 25 s of simulation together (21 s in run ``top_2``).
The workload run gives 2,018 fps with 8 lanes a slice (252 fps a lane) and a latency
of 13 cycles. Coverage of lines and branches passes:

======================  ==============  =======
Coverage (``top_2``)    Covered         Bar
======================  ==============  =======
Lines                   1605 of 1617    90%
Branches                673 of 699      90%
======================  ==============  =======

The mutant checks draw 30 mutants over all modules (26 must be caught) and 20 in
control logic (14). Each survivor was traced to its cause, and a test was added
where the change can reach a port:

=====================  ===============  ===============  ==========================================
Level and run          All modules      Control          Change between the runs
=====================  ===============  ===============  ==========================================
Top, first             24 of 30         passed           none
Top, second            25 of 30         15 of 20         S6 capture after a stopped ``tck`` (17)
Top, third             25 of 30         15 of 20         none (slice reset bypass now a library
                                                         multiplexer in ``mfe_power``)
Slice, first           23 of 30         19 of 20         none
Slice, second          25 of 30         19 of 20         up-and-left scene across rows 126 and 127
                                                         (10); survivor 9 proved equivalent
Slice, third           25 of 30         19 of 20         none
=====================  ===============  ===============  ==========================================

The third runs are ``top_2`` (``--only bench,coverage,mutants``) and ``slice_2``
(``--only bench,mutants``) under ``build/mutants/``. The mutants-only runs ``top_1``
and ``slice_1`` before them drew the same mutants with the same verdicts, so the new
multiplexer did not move the draw. Both levels stay one mutant short of the bar, and
both rows of ``signoff/pending`` stay open::

    fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    control: 75 % (at least 70), 15 of 20 caught (2 others proved equivalent)
    fail all: 83.333 % (at least 85), 25 of 30 caught (5 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

Survivors
---------

No test was added in the third runs, because none of the ten survivors can change a
port of ``mfe_top`` under the stream, power and BIST sequences that the specification
allows. Each was traced from its change to the port where it would have to show:

=====  =====  ========================================  ==========================================
Level  No.    Change                                    Why no port shows it
=====  =====  ========================================  ==========================================
Top    11     Clamp of ``u_slice0``'s output bit 48     The four output clamps share one enable,
              (``mv_data[13]``) stays open              so every clamped ``mv_valid`` is low while
                                                        this bit leaks. The collector stores the OR
                                                        of the four ``mv_data`` buses only with a
                                                        clamped valid.
Top    12     Start pulse to the slices at a frame      The slices write that frame into the
              start where no window may start           current map without reading, and the top's
                                                        next first window writes the same map in
                                                        full before any read. The power run
                                                        reaches this once (BIST across the start
                                                        of frame 5) and still matches.
Top    21     SCE of ``u_slice_cg3`` inverted, so       The sequencer stops the slice clocks one
              slice 3's clock runs outside test mode    cycle before it asserts the slice reset.
                                                        Slice 3 sees one more edge with its clamps
                                                        closed, and the reset then clears every
                                                        register. No SRAM is read after a power-up
                                                        before it is written.
Top    24     March background inverted in              Write and expected data are inverted
              ``u_slice2``'s map engine                 together, so fault-free SRAMs pass in the
                                                        same cycles. The maps are left all ones,
                                                        and the first window after a BIST rewrites
                                                        them before any read.
Top    25     Fetch drain also waits for an edge        Edge and fetch reads of a cell row start
              read one cycle from its return            together at its release, edge reads first.
                                                        A drain meets an edge read only in the
                                                        fills before cell row 0, where the slot is
                                                        ready well ahead of the border engine.
Slice  1      BIST start leaves the accumulator         The stale role lasts until the slice's
              active with its old roles                 next flag frame start. Writes during the
                                                        run go nowhere, and later ones land in the
                                                        map that the next first window rewrites.
Slice  3      Line-buffer March stops after its         The slice's done waits for the longer map
              second element                            March. The buffers end all ones, and every
                                                        flag row whose window holds a row started
                                                        before the run ended is zeroed.
Slice  8      ``cnt_data`` reloaded in every cycle      The top takes ``cnt_data`` only with
              of a flag row                             ``cnt_valid``, and the value at that pulse
                                                        is unchanged.
Slice  17     Fetch drain also waits for an edge        As 25. The probe below never saw an edge
              read held in the request register         request held during a drain.
Slice  19     WAIT decoded as EDGE_SEND for             ``edge_beat`` is 0 or 7 outside
              ``edge_ready``                            EDGE_SEND (proved below), so the extra
                                                        branch never sets ``edge_ready``.
=====  =====  ========================================  ==========================================

Survivors 17 and 25 would need the matcher to fall behind the accumulator, so that a
row release comes while a stream is still running. A cell row takes at least 600
cycles to accumulate (eight rows of 75 cycles) and about 270 to match, so no legal
stream reaches it. Rows 126 and 127 are released together, but the packet of row 127
reads nothing. A probe bound into the matcher for all eight runs (not part of the
bench, which reads only ports) found an edge tag during a drain only before cell row 0,
for one or two cycles a slice in each matched window, and an edge request during a
drain never. In the diagonal run the slot was ready 15 cycles before the border engine
at the start of row 0.

The invariant behind survivor 19 is proved by induction in ``tb/formal/edge_beat.sby``.
Run it from the project's root with ``sby -d build/mutants/edge_beat -f
tb/formal/edge_beat.sby``. It passes at depth 4, and a copy that claims ``edge_beat``
is 7 outside EDGE_SEND fails in its base case. The sign-off command did not settle the
mutant itself within its time limit, so it still counts as a survivor.

Survivors 3 and 24 would show only with a faulty SRAM, which no port can inject.
Survivors 11, 12 and 21 were argued from the RTL's structure and were not proved.

The diagonal scene was also changed to move a cell row a frame, so that the R1 run
checks vectors of moving diagonal content: a copy of the RTL whose reversed slices
rank shifts in arrival order passed the old run and fails the new one.
