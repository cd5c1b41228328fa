Function runs: bench, coverage and mutants
==========================================

The top-level testbench runs twelve times (``+test=`` workload, config, diagonal,
static, moving, rows126, power, resets, and since clean checkout J vec_stall,
late_release, fault_race and power_again) against the model's expected files. Since
the runs of ``build/mut3/`` it also checks every top-level output in every cycle,
as the interface description specifies (Output values in every cycle). The first eight
runs passed on the RTL in 30.2 s together in ``top_2`` and 32.9 s in ``slice_2``,
which ran side by side under a load average of 2 to 9, and in 24 to 30 s when run
alone. All twelve pass in the bench's other simulator in 26.8 s (``make
bench-verilator``, one after another). The workload run gives 2,018 fps with 8 lanes a slice and a latency of 13
cycles.

======================  ==============  ==============  =======
Coverage (``top_2``)    Top             Slice           Bar
======================  ==============  ==============  =======
Lines                   1605 of 1617    825 of 825      90%
Branches                673 of 699      298 of 300      90%
======================  ==============  ==============  =======

Mutant scores
-------------

The mutant checks draw 30 mutants over all modules (26 must be caught) and 20 in
control logic (14). The second bench, built with ``MFE_TB_INSIDE``, adds probes
inside the design to the power and resets runs. It counts in these runs, but not at
a release, where only the main bench counts.

================================  ===============  ===============  ===================
Level and run                     All modules      Control          Main bench alone
================================  ===============  ===============  ===================
Top, third (``build/mutants``)    25 of 30         15 of 20         same
Top, whole run with probes        28 of 30         15 of 20         25 of 30, 15 of 20
Top, ``top_1`` (``build/mut3``)   28 of 30         15 of 20         25 of 30, 15 of 20
Top, ``top_2`` (``build/mut3``)   28 of 30         15 of 20         25 of 30, 15 of 20
Slice, third (``build/mutants``)  25 of 30         19 of 20         same
Slice, whole run with probes      25 of 30         19 of 20         24 of 30, 19 of 20
Slice, ``slice_1``                25 of 30         19 of 20         24 of 30, 19 of 20
Slice, ``slice_2``                25 of 30         19 of 20         24 of 30, 19 of 20
Top, release 1.0 whole run        28 of 30         15 of 20         25 of 30, 15 of 20
Top, release 1.0 ``--release``    25 of 30         15 of 20         same
Slice, release 1.0 whole run      26 of 30         19 of 20         24 of 30, 19 of 20
Slice, release 1.0 ``--release``  24 of 30         19 of 20         same
Slice, checkout F whole run       27 of 30         19 of 20         26 of 30, 19 of 20
Slice, checkout F ``--release``   25 of 30         19 of 20         same
Slice, checkout F, ``-j 2``       26 of 30         19 of 20         same
Top, checkout F whole run         28 of 30         15 of 20         25 of 30, 15 of 20
Top, checkout F ``--release``     25 of 30         15 of 20         same
Slice, checkout G whole run       26 of 30         19 of 20         25 of 30, 19 of 20
Top, checkout G whole run         28 of 30         15 of 20         25 of 30, 15 of 20
Slice, checkout H whole run       26 of 30         19 of 20         25 of 30, 19 of 20
Top, checkout H whole run         28 of 30         15 of 20         25 of 30, 15 of 20
Slice, checkout H ``--release``   26 of 30         19 of 20         same
Top, checkout H ``--release``     25 of 30         15 of 20         same
Slice, checkout I whole run       27 of 30         19 of 20         26 of 30, 19 of 20
Top, checkout I whole run         28 of 30         15 of 20         25 of 30, 15 of 20
Slice, checkout I ``--release``   25 of 30         19 of 20         same
Slice, checkout I, alone          27 of 30         19 of 20         same
Top, checkout I ``--release``     25 of 30         15 of 20         same
================================  ===============  ===============  ===================

The release 1.0 runs are recorded in ``runs/release_1_0.rst``. In both slice runs the
prover left mutant 9 undecided again.

Runs ``top_1`` and ``slice_1`` had the new checks, and ``top_2`` and ``slice_2``
(``--only bench,coverage,mutants``, the two levels side by side at 4 threads each)
the final bench, which also leaves the probe-only processes out of the main bench.
Both pairs gave every mutant the same verdict. The sign-off lines of ``top_2``::

    all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    all: 83.3% by the design's own bench alone, which is what binds at a release
    control: 75.0% by the design's own bench alone, which is what binds at a release

and of ``slice_2``::

    fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
    all: 80.0% by the design's own bench alone, which is what binds at a release
    control: 95.0% by the design's own bench alone, which is what binds at a release

Neither level reaches 26 of 30 with the main bench alone, and no port test can
change that: every survivor below was traced to the port where it would have to
show, and none can change a port of ``mfe_top`` under the stream, power, reset and
BIST sequences that the specification allows. Both control scores pass.

Slice mutant 9 was proved equivalent in the third run, in about 5 s. In both runs of
``build/mut3`` the prover stopped at its CPU limit of 20 s after reaching its limit
of 8 time frames, so the mutant counts as a survivor and mutant 34, which the bench
catches, is not drawn in its place. With that proof settled the slice scores 25 of
30 with the main bench alone, still one short.

Checks in every cycle
---------------------

The new checks are listed in the verification plan (Checks in every cycle). In the
mutant runs they were the first to fail on three mutants, which the earlier runs
caught with other checks later in the same run (a second vector for one cell, clamps
that did not open, a read without a reply):

=======  =========================================  ==========================================
Mutant   Change                                     First failure (``test=resets``)
=======  =========================================  ==========================================
Top 109  ``vec_valid`` stuck at 1                   ``vec_valid 1 and vec_data 00000000 with
                                                    rst_n low`` at cycle 15
Top 111  ``pwr_en`` inverted                        ``pwr_en high with rst_n low`` at cycle 15
Top 20   Reset of the BIST acknowledge              ``vec_data 00000000 while vec_valid is
         synchronizer inverted in test mode         low, the last word offered was c0000001``
                                                    at cycle 183996, in the test mode phase
=======  =========================================  ==========================================

The other checks were seen to fail on a copy of the RTL in ``build/mut3/bad/``
whose faults plusargs switch on. The same build passes the power run with no fault:

=====================================  ============  ==================================================
Fault                                  Run           First failure
=====================================  ============  ==================================================
``pwr_en`` rises without ``PWR_REQ``   power         ``pwr_en rose with PWR_REQ 0 and PWR_FAULT 0``
``pwr_en`` falls with ``PWR_REQ`` set  power         ``pwr_en fell with PWR_REQ set and no loss of
                                                     pwr_ok``
``pwr_en`` falls when ``PWR_REQ`` is   power         ``flag_valid high while pwr_en is low``
cleared, ahead of the row boundary
``scan_out[4]`` high while clamped     power         ``slice scan outputs 0001 while pwr_en is low``
``pwr_en`` ignores ``test_mode``       resets        ``pwr_en low with test_mode high``
``tdo`` driven in Exit1-DR             resets        ``tdo 1 outside the shift states (state
                                                     EXIT1_DR)``
=====================================  ============  ==================================================

Survivors
---------

The reasons hold for the draws of both runs, which are those of the earlier whole
runs. Where a reason rests on timing, a probe bound into the matcher of every slice
(``build/mut3/probe/``, not part of either bench) measured it over all eight runs.

=====  ========  ==========================================  ==============================================
Level  No.       Change                                      Why no port of ``mfe_top`` shows it
=====  ========  ==========================================  ==============================================
Top    11        Clamp of ``u_slice0``'s ``mv_data[13]``     The four output clamps share one enable, so
                 stays open                                  every ``mv_valid`` is low while this bit
                                                             leaks, and the collector stores a vector word
                                                             only with a valid (proved, below). The second
                                                             bench's clamp probe catches it.
Top    12        Start pulse at a frame start where no       A window is refused a start only while the
                 window may start                            slice reset is held, which loses the pulse,
                                                             or during BIST. There the slices accumulate
                                                             one frame into the map that the next first
                                                             window writes in full before any read.
Top    21        Slice 3's clock runs outside test mode      The slice reset is held whenever the clock
                                                             would stop, except for one edge at a
                                                             power-down with the clamps closed. Only SRAM
                                                             contents differ, and none is read after a
                                                             power-up before it is written. The second
                                                             bench's clock gate probe catches it.
Top    24        March background inverted in                Write and expected data are inverted together,
                 ``u_slice2``'s map engine                   so fault-free SRAMs pass in the same cycles.
                                                             The maps are left all ones, and the first
                                                             window after a BIST writes them before any
                                                             read. The second bench's SRAM probe catches it.
Top    25        Fetch drain also waits for an edge read     An edge tag was present in 2 to 5 drains a run
                 one cycle from its return                   and in no drain's last cycle, so no slot
                                                             became ready later.
Top    97 (c)    ``finalist_valid`` of ``u_slice1`` never    Every power-up clocks the slice 16 times with
                 reset                                       its reset held, which clears the flop through
                                                             its input, and ``mv_valid`` is reset itself.
                                                             In test mode ``rst_n`` lasts at least two
                                                             edges with the clock running.
Top    99 (c)    ``transit_sol`` of ``u_slice1`` never       As 97: its input is a reset register, so the
                 reset                                       reset hold clears it before the release.
Top    104 (c)   ``u_slice0``'s BIST done ignores its map    The run ends when the table engine and all four
                 engine                                      slices are done. Slices 1 to 3 and the table
                                                             end with slice 0's map engine, so the end and
                                                             the fail bits taken there do not change.
Top    106 (c)   Every set of counts taken as complete       Counts go missing only while the clamps are
                                                             closed, and then ``slices_on`` is low and has
                                                             cleared the streak before the row's update.
                                                             The row before an opening is updated before
                                                             the clamps open.
Top    110 (c)   ``mv_valid`` of ``u_slice1`` ignores the    Only a BIST start clears the matcher with a
                 matcher's clear                             vector in flight. The top clears
                                                             ``vec_expect`` at the abort, four cycles
                                                             before that word reaches the collector, which
                                                             discards it uncounted (its data is zero).
Slice  1         BIST start leaves the accumulator active    The matcher is disarmed by the start. Writes
                 with its old roles                          during the run go nowhere, and later ones land
                                                             in a map that the next first window writes in
                                                             full before any read. Caught since the slice
                                                             testbench's ``afterbist`` run (below), which
                                                             reads that map with ``win_first`` low.
Slice  3         Line-buffer March stops after its second    The slice's done waits for the longer map
                 element                                     March. The buffers end all ones, and every
                                                             flag row whose window holds a row started
                                                             before the run ended is zeroed. The second
                                                             bench's SRAM probe catches it.
Slice  8         ``cnt_data`` reloaded in every cycle of a   The top takes ``cnt_data`` only with
                 flag row                                    ``cnt_valid``, and the value at that pulse is
                                                             unchanged. The second bench's count probe
                                                             catches it (``build/mut4``).
Slice  9         Read register of ``u_map0_hi`` never reset  Equivalent: the register reloads from the macro
                                                             at every edge of the reset hold. Proved in the
                                                             third run, not settled in these.
Slice  17        Fetch drain also waits for an edge read     No edge request was held during any drain.
                 held in the request register
Slice  19        WAIT decoded as EDGE_SEND for               ``edge_beat`` is 0 or 7 outside EDGE_SEND,
                 ``edge_ready``                              proved by induction in
                                                             ``tb/formal/edge_beat.sby``.
Slice  103 (c)   Fetch drain never waits                     A slot marked ready at the start of its drain
                                                             would still be read only after its last word:
                                                             row starts come at least 1 cycle after the last
                                                             return, because the border packet takes longer,
                                                             and word ends at least 8 cycles after.
=====  ========  ==========================================  ==============================================

Mutants marked (c) are from the control draw. The maps and line buffers are never
read before they are written, which covers 1, 12, 21 and 24: every window's first
frame writes its current map in full without reading it, the matcher reads only the
current map and the previous window's, and a slice zeroes every flag row whose
window holds a row that it has not written since its reset or a BIST run.

The matcher's schedule, which 25, 17 and 103 depend on, follows only the release
of cell rows and the vector slots. A cell row takes at least 600 cycles to
accumulate and about 270 to match, so no legal stream presents the matcher with
another order of reads than the runs did. The accumulator never writes a map within
600 cycles of a release, so every request of the matcher is taken at once.

The proof behind 19 runs from the project's root with ``sby -d
build/mutants/edge_beat -f tb/formal/edge_beat.sby``. It passes at depth 4, and a
copy that claims ``edge_beat`` is 7 outside EDGE_SEND fails in its base case.

The collector's part of the reason for top survivor 11 is proved in
``tb/formal/collector_valid.sby``: two copies of ``mfe_collector`` see the same inputs,
except that their vector words may differ in every cycle in which every ``mv_valid`` is low,
and every output of the two copies stays equal in every cycle. The proof starts in reset,
with the storage words that have no reset equal in both copies, and holds by induction at
depth 2 with the copies' state equal except for the vector word while it is not valid. It
took 39 s. Its bad task lets the words differ in every cycle, and it fails at step 2. The
other part, that the four output clamps share one enable, is the RTL's own wiring: each
``u_clamp_out0`` to ``u_clamp_out3`` in ``rtl/mfe_top.sv`` takes ``.en (clamp_en)``, and
``mv_data`` of the slices reaches only the collector. ``make prove-survivors`` runs this
proof, its bad task and the proof behind 19.

Survivors 3, 11, 21 and 24 change only values inside the design (SRAM contents, a
clamp output under a low valid, a clock while the slice is held in reset). Only
the second bench, whose probes reach inside, can see them, and it does not count
at a release.

Count probe
-----------

Slice survivor 8 (``rtl/slice_count.sv:73``, ``!beat_valid`` stuck at 1) reloads
``cnt_data`` in every cycle of a flag row. The interface description (Output values in
every cycle) says that a slice's ``cnt_data`` takes the row's counts with ``cnt_valid``
and holds them until the next pulse, and is zero from reset. The top reads
``cnt_data`` only with ``cnt_valid``, so no top-level port shows the mutant, but the
slice's own output does. The second bench now checks that output.

The count probe is bound by cell name, as the clamp probe is, so it finds the same
cells in the RTL and in the flattened netlists of the mutant runs. Each probe takes its
slice and bit from its own path:

=========================================  =====  ==========================
Cell of slice N                            Pin    Signal
=========================================  =====  ==========================
``u_clamp_outN.g_bit[147:108].u_and``      A      ``cnt_data[39:0]``
``u_clamp_outN.g_bit[107].u_and``          A      ``cnt_valid``
``u_iso_inN.g_bit[163].u_and``             X      ``rst_n`` of the slice
=========================================  =====  ==========================

The probes sample at every falling edge of ``clk_pix``, once the rising edge at which
``cnt_data`` and ``cnt_valid`` change together has settled. A ``cnt_data`` bit that has
changed since the previous falling edge fails the run unless ``cnt_valid`` is high, the
slice's ``rst_n`` is low, or that ``rst_n`` has not been released yet. The first failure
of each slice is printed with its cycle and bit. The run also fails when any of the
4 x 41 output bits or of the 4 slice resets has no probe. Every run prints the probes it found
and the cycle of each slice's first counts, so a probe that sees nothing shows in the
log.

The slice and top runs (``--only bench,coverage,mutants``) ran side by side at 6
threads each, under a load average of 9 to 18. Both benches passed on the RTL in both,
and coverage did not change:

==================  ======================  ======================  ======================
Score               Slice, ``slice_2``      Slice,                  Top,
                    (``build/mut3``)        ``build/mut4/slice``    ``build/mut4/top``
==================  ======================  ======================  ======================
All modules         25 of 30                26 of 30                28 of 30
Control             19 of 20                19 of 20                15 of 20
Main bench alone    24 of 30, 19 of 20      24 of 30, 19 of 20      25 of 30, 15 of 20
Mutant 8            survived                caught
==================  ======================  ======================  ======================

The second bench's ``test=resets`` run caught mutant 8, and every other verdict is
that of ``slice_2`` and ``top_2``. The sign-off lines of the slice's run::

    all: 86.667 % (at least 85), 26 of 30 caught (4 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)
    fail pending/*: nothing fails under the pending row mfe_slice:mutants: remove the row

and the first failure of mutant 8 (``mutants/runs/8.log``)::

    ERROR cycle 84520: slice 0 cnt_data[0] changed in cycle 84520 with cnt_valid low
    and the slice out of reset (6 bits at that edge, later changes of this slice not reported)

The whole run of the slice now passes its bar with both benches, so in this run
sign-off reports the slice's row in ``signoff/pending`` as stale and fails the mutant
check on it. At a release the main bench alone counts, and there the slice stays at 24
of 30.

The main bench does not contain the probe. Its eight runs took 22.2 s in
``build/mut4/bench`` (``--only design,bench``). The second bench's two runs on the RTL,
built from the previous and the new probes and run one after the other under a load
average of 9 (``build/mut4/obj_base`` and ``obj_var_e``), took:

===========  =================  ==============
Run          Without the probe  With the probe
===========  =================  ==============
``power``    5.6 s              8.7 s
``resets``   1.5 s              2.5 s
===========  =================  ==============

The mutant checks took 870 s on the slice and 1142 s on the top, against 1056 s and
1355 s at 4 threads in ``build/mut3``.

Two earlier versions of the probe failed. With its code in the probe, whether it
waited on the cell's pins or sampled at the falling edges, the simulator no longer
merged each cell into its clamp, and the second bench's power run took 52 to 174 s
instead of about 10 s. With the code in the package but each bit's last value in the
probe, the bench ran at full speed, but the simulator cleared that value at every call,
so the probe passed mutant 8 without seeing a change. The records now live in the
testbench package too.

The checks were seen to fail on bad input. Rerun on the mutant netlist of ``slice_2``
(``build/mut4/mutant8``), both runs of the second bench fail on mutant 8 and pass
without a mutant. A copy whose probes leave out clamp bit 147 (``build/mut4/bad``) fails
with ``slice 0: 40 of 41 cnt_data and cnt_valid probes bound (missing 08000000000)``.

Survivors at the ports
----------------------

``scripts/mutant_port_diff.py`` takes the bench build of a sign-off mutant run, binds a
recorder to one module's outputs, runs the main bench's eight runs without a mutant and
with each named mutant, and compares the recorded ports at every clock edge. The
recorder is not part of either bench. It was run on the whole runs of the working tree,
whose draws equal those of release 1.0::

    python3 scripts/mutant_port_diff.py build/signoff/mfe_slice/mutants --module mfe_slice \
        --clock clk_pix --ports cnt_data,cnt_valid,bist_done,bist_fail,scan_out,flg_data,flg_valid,flg_sof,flg_sol,mv_data,mv_valid,nb_n_out,nb_s_out \
        --numbers 1,3,8,9,17,19 --build build/port_diff/slice
    python3 scripts/mutant_port_diff.py build/signoff/mfe_top/mutants --module mfe_top \
        --clock clk_pix --ports flag_data,flag_valid,flag_sof,flag_sol,vec_data,vec_valid,tdo,scan_out,pwr_en \
        --numbers 11,12,21,24,25,97,99,104,106,110 --build build/port_diff/top

Every run without a mutant passed. At the slice's ports, mutant 8 changes ``cnt_data``
of all four slices from the 281st edge of every run (32 of 32 records differ), which
shows that the comparison sees a change. Mutants 1, 3, 9, 17 and 19 change no slice
output in any cycle. At the top's ports none of the ten top survivors changes an output
in any cycle of the eight runs. So only mutant 8 can be answered by a check at a port
of its own level with the runs as they were, and only at the slice's ports. (The slice
testbench's later ``afterbist`` run, below, adds a stimulus that the top never gives, and
mutant 1 then changes the slice's vectors and packets.)

The top-level bench, the slice's main bench until the slice's own testbench below
replaced it, cannot reach those ports. The slice's design stands there at
``dut.u_slice0`` to ``u_slice3`` inside ``mfe_top``, which the bench builds from the
RTL, and sign-off's design check refused every attempt to bind a check to them:
``bind mfe_slice``, ``bind mfe_top``, and ``bind mfe_clamp`` and ``bind mfe_clock_gate``
(the top's clamps and slice clock gates, which carry the slice buses whole), each with
``fail bench/inside: ... places where the bench reaches inside the design``. The checks
of the interface's table of slice outputs (``tb/mfe_tb_slice.sv``) therefore joined the
slice's second bench, bound inside the top. ``make test-slice-ports`` runs 18 cases:
the clean one passes, and each of the other 17 fails the check with its own line. In
the slice's run ``build/sig_slice_mut`` (``--only design,bench,coverage,mutants``, 4
threads, under a load average of 4 to 6) the second bench caught mutant 8 with the new
check (``cnt_data changed from ... with cnt_valid low``), and the main bench's eight
runs stayed within their budget.

Mutant 9's proof settles on a less loaded machine. In ``build/sig_slice_mut`` its log
reads ``Networks are equivalent.  Time =  4.64 sec``, so
sign-off replaced it by mutant 34, which the main bench catches. The slice then scored:

================  ====================  =====================
Score             Whole run             Main bench alone
================  ====================  =====================
All modules       27 of 30 (90.0%)      25 of 30 (83.3%)
Control           19 of 20              19 of 20 (95.0%)
================  ====================  =====================

The survivors were 1, 17 and 19, and the second bench alone caught 3 and 8. In the
release 1.0 run the same proof was stopped at its CPU limit of 20 s, after the line
``Reached limit on the number of timeframes (8)``, while the top's release run shared
the machine.

The slice's own testbench
-------------------------

The slice's main bench is now ``mfe_slice_tb`` (``tb/slice``), whose design is
``mfe_slice`` itself. It drives the slice's inputs as the top does, answers its border
packets with the neighbours' packets from the model, compares every flag row, count,
vector row and packet with the model's files for the slice's quarter, and carries the port
checks of the interface's slice-output table on its own ports. The top-level bench with its
probes is the slice's second bench. The bench's nine runs take 6.7 s on one thread and
reach 100.0% of the slice's lines and 99.3% of its branches alone. ``make
test-slice-bench`` runs six copies of the expected files with one bit flipped, and each
fails the bench with its own line.

Every mutant that changes a slice output is caught, mutant 8 included. The survivors of the
main bench are 1, 17 and 19, which change no slice output (run ``build/port_diff/slice``
above), and 3, which only the second bench's SRAM probe catches. Mutants 9 and 11 are
equivalent, and the score depends on whether their proofs end inside the prover's CPU
limit:

==================================================  =========  ===========  ===========
Slice run                                           9 and 11   Main bench   Whole run
==================================================  =========  ===========  ===========
Trial ``full``, 4 threads                           11 proved  25 of 30     not read
Trials ``full2`` and ``full3``, 4 and 2 threads     neither    24 of 30     not read
Clean checkouts A and B, top-level main bench       neither    23 of 30     25 of 30, FAIL
Clean checkout C, slice bench, 6 threads            11 proved  25 of 30     26 of 30
Clean checkout D, slice bench, 6 threads            both       26 of 30     27 of 30
==================================================  =========  ===========  ===========

The trials ran beside the other work of the machine, with load averages of 6 to 10. Clean
checkouts A and B ran while the slice testbench was being written and its trials ran, and
sign-off failed the slice's whole run on its mutant score. In clean checkout D (run record
``clean_signoff_2``, which also describes A to C) both proofs ended in time, mutants 33 and 34 were drawn in their place
and the main bench caught both, so the slice's main bench reached the bar of 26 of 30 that binds
at a release. Control stayed at 19 of 20 (95.0%) in every run, with survivor 103. The
whole run and a release run can still miss the bar when both proofs run out of time. Their
logs show why: the proof of mutant 9 took 22 s from start to end where it settled (``Networks
are equivalent``, 4.70 s in its last step) and stopped after 18 s where it did not, and
that of mutant 11 took 30 s where it settled, against the prover's processor limit of
20 s. CI's slice function step failed its whole-run bar this way twice, at commit
``bacf82e`` beside the top's sign-off and at commit ``7e9bd89`` with the step running
alone, both with 25 of 30. Running the step alone did not help, and the order went back.

A window after a BIST run
-------------------------

Slice survivor 1 (``rtl/slice_accum.sv:63``, the constant that a BIST start loads into
``active_valid`` inverted) leaves the accumulator active, with the roles of the window
that the start aborted, until the next flag frame start. The slice's flag rows go on during
and after the run, zeroed for the first two rows after it, so the mutant writes that
frame's remaining cell rows into the aborted window's map. The top always starts the next
window as a first window, which writes that map in full before any read, so the top's runs
cannot show the write. The slice's interface does not require that order: a frame taken
with ``win_first`` low reads the map and ORs its cells in, and a passed BIST run leaves the
map at zero, since the March test ends with read 0. The interface description now says so
(Slice partition ports), and the slice testbench has a tenth run, ``+scene=workload
+slice=3 +event=afterbist``. A BIST run at frame 1, row 300 aborts a first window on map 1.
Window 2 takes frame 2 onto map 1 with ``win_first`` low, and window 3 matches frame 3
against it, so every vector and border packet of window 3 depends on what map 1 held after
the run.

The run passes on the RTL in 1.0 s (``build/sb_afterbist``). On a copy of the RTL with the
mutant placed by hand (``build/mut1``) it fails, from cell row 66 of window 3 on::

    ERROR cycle 271357: window 0 cell row 66: packets north 000fffffffffffff south 000fffffffffffff, expected fffffbfffffff fffffffffffff

while the other nine runs pass. The slice's whole run in the working tree at commit
``658b283`` (``signoff run signoff/mfe_slice.toml -j 8``, 1,470 s for the mutant check,
beside a clean checkout's layout at 6 threads) caught mutant 1 in that run and ended
``SIGNOFF PASS mfe_slice: 30 passed``. The prover left mutants 9 and 11 undecided again:

================  ====================  =====================
Score             Whole run             Main bench alone
================  ====================  =====================
All modules       26 of 30 (86.7%)      25 of 30 (83.3%)
Control           19 of 20 (95.0%)      19 of 20 (95.0%)
================  ====================  =====================

The survivors were 9, 11, 17 and 19, with 103 in the control draw, and the second bench
alone caught 3. With both proofs stopped the whole run now meets its bar of 26, so the
slice's ``make signoff`` and CI's slice function step no longer depend on the prover's
time. With both proofs settled the main bench catches 27 of 30, and with one, 26. Clean
checkout E (run record ``clean_signoff_3``) and CI at commit ``a8b0eff`` (10 of 10 steps
in 25.5 minutes) each settled mutant 11 and not 9: whole run 27 of 30, main bench alone 26
of 30, survivors 9, 17 and 19, control 19 of 20. CI at commit ``3da872e`` (10 of 10 steps
in 26.6 minutes) left both proofs undecided, and its slice function step passed with 26 of
30 in the whole run (25 by the main bench alone), the case that had failed CI twice
before.

Mutant 3 (the line buffers' March test ended after its second element) can only be
caught by a defect in a line buffer: a data-out bit stuck at 0 is read as 1 only in the
third element. Forcing a macro pin is how the gate-level BIST check (``make
sim-bist-tap``) tests the fail bits, but sign-off's main bench may not reach inside the
design, so that test cannot join it.

Row blanking and top survivor 25
--------------------------------

Top survivor 25 (``rtl/slice_matcher.sv:202``, ``!tag_edge[0]`` stuck at 1 in
``u_slice1``'s ``fetch_in_flight``) lengthens a word fetch's drain while a border read's
tag is one cycle from its return. Every run streams rows with exactly 11 blanking cycles,
so the matcher's reads fall in the same phase of the four-cycle vector slots in every cell
row. The specification allows any blanking of at least 11 cycles, so a trial tried other
phases: a copy of the top-level bench (``build/exp25``, not committed) that adds 0 to 3
cycles to each row's blanking, by row and frame, built with sign-off's mutant build command
of clean checkout E and run with ``+signoff_mutant=25`` and without a mutant. The
``workload``, ``moving``, ``static`` and ``diagonal`` runs passed in all eight cases, so the
varied phase did not expose the mutant: a slot that becomes ready one or two cycles later is
still read only after its last word, as the survivor table says. The bench itself passed
with the varied blanking, which it was not written for. The trial's bench change was not
kept, since it caught nothing.

What stays open
---------------

The top stays below 26 of 30 with its main bench alone, at 25. No top survivor changes a
top output in any run (port comparison above), so no test at the top's ports can catch
them as the runs stand. The slice's main bench reaches 26 or 27 of 30 when one or both
proofs of its two equivalent mutants end in time, and 25 when neither does, so a slice
release run still depends on the prover's time; its whole run no longer does. The release
runs in clean checkout E (run record ``clean_signoff_3``) settled mutant 11 again: the
slice's passed with 26 of 30 by its main bench, the first slice release run to pass, and
the top's failed with 25 of 30, with survivors 11, 12, 21, 24 and 25. The second bench runs on the netlists in each whole run's
gatesim check.

Clean checkout F (commit ``fc33154``, run record ``clean_signoff_4``) gave the same
verdicts in its whole runs. Its first slice release run, with six jobs, left both proofs
undecided and failed with 25 of 30; a second, alone with two jobs, settled mutant 11 and
passed with 26 of 30. Mutant 33, drawn in mutant 11's place, was caught by the
``idlebist`` run. The top's release run failed with the same five survivors.

Top survivors 12 and 25 were read again against the RTL at that commit, with no new run:

- 12: the extra start pulse reaches a slice only while the top's BIST is busy, or when the
  slice reset is released in the cycle after the pulse. Either way it sets the slice accumulator's
  pending role, which becomes active at the slice's next frame start and accumulates
  that one frame into the current map. At the next frame start the top opens a first
  window on the same map, which writes it in full before any read, as the table says.
- 25: a drain held by a border read one cycle from its return ends at most a few cycles
  after that read. The border engine still has to wait for the read and send its packet
  (seven beats of ``EDGE_SEND``) before ``edge_ready`` rises, and a row starts only with
  both, so the later slot never delays a row start; within a row a word end comes at
  least 8 cycles after its slot is ready. The border and word fetches of a row's first
  word both wait for the same released row, and border reads go first.

Neither reading found an input sequence at the top's ports that shows them, so the top's
main bench stays at 25 of 30 with this draw, which the design and the draw may not be
changed to move.

Slice survivor 17 was read again against the RTL at commit ``feb55ec``, with no new run,
to see whether the slice's own ports allow a stimulus that the top never gives. The slice
interface lets the pulse with ``win_last`` high arrive anywhere from flag row 12 to the
end of flag row 15, and the slice testbench always sends it in input row 13. That pulse
only arms the matcher, which starts when the accumulator has written cell row 1
(``start_request`` in ``rtl/slice_matcher.sv``), so the spread does not move the matcher's
schedule. The drain can wait on a held request only while the map port refuses a read,
and the port refuses one only in the eight steps of a cell row's update (``rd_ready`` in
``rtl/slice_accum.sv``). By the specification's figures the matcher's last reads, for rows
126 and 127, end about 620 cycles into the next input frame, and that frame's first
update, of cell row 0 after flag row 7, starts about 675 cycles into it at the minimum
blanking of 11 cycles a row. Longer blanking widens the gap, so no legal
slice stimulus stalls the port and mutant 17 stays a survivor. The slice's main bench
therefore reaches 26 of 30 only when the prover settles one of mutants 9 and 11.

Clean checkout G (commit ``9dfebd9``, run record ``clean_signoff_5``) added BIST with the
pixel stream stopped at the end of the top bench's ``power`` run, the use that the
specification advises, which no top run had made. Every top mutant kept checkout F's
verdict, so the new phase caught none of the five survivors. In the slice's whole run both
proofs of its equivalent mutants stayed undecided, and it met its bar with 26 of 30.

Clean checkout H (commit ``4254ae8``, run record ``clean_signoff_6``), which added only a
layout check, gave every mutant of both levels checkout G's verdict. Its release runs, two
jobs each side by side, settled the slice's mutant 11, so the slice's release run passed
with 26 of 30 by its main bench; the top's failed with 25 of 30 and the same five
survivors.

Clean checkout I (commit ``ef1d242``, run record ``clean_signoff_7``), whose layouts equal
checkout H's to the bit, gave every top mutant checkout H's verdict in its whole run and
its release run, so the top's main bench stays at 25 of 30 with the same five survivors.
The slice's whole run settled mutant 11 (27 of 30, 26 by the main bench alone). Its first
release run, beside the top's and two antenna runs, left both proofs undecided and failed
with 25 of 30; the same run repeated alone on the idle machine settled both and passed
with 27 of 30.

Clean checkout J (commit ``d60b2a2``, run record ``clean_signoff_8``) holds the RTL of the
port mends and four new top runs (``vec_stall``, ``late_release``, ``fault_race``,
``power_again``; top run record 6), so the top bench runs twelve times. The mutants were
drawn from the changed RTL, and the top's draw kept the numbers and changes of the five
main-bench survivors (11, 12, 21, 24, 25). The whole run caught 28 of 30 (mutant 9
proved equivalent) and 15 of 20 in control, the main bench alone 25 of 30, with the
second bench catching 11, 21 and 24 in its ``resets`` run as before. ``fault_race`` was
the first run to catch six mutants, none of them a survivor before. No new run catches a
survivor, as the reasons above predict: each needs a stimulus that the port rules do
not allow. The slice's RTL and bench did not change; its whole run caught 28 of 30 (27
by the main bench alone, both equivalent proofs settled).

Earlier history
---------------

The first to third runs (``build/mutants/``) added an S6 capture after a stopped
``tck`` (top 17) and an up-and-left scene across rows 126 and 127 (slice 10), and
the slice reset bypass became a library multiplexer. The fourth runs
(``build/mutants2/``) added the SRAM, clamp and clock gate probes, which moved to
the second bench because sign-off's design check refuses a bench that reaches
inside the design. A run with three times the slice's time-outs still left mutants
9 and 11 undecided, and the configuration went back.
