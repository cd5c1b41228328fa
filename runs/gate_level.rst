Gate-level checks on the routed netlists
========================================

The gate-level checks trace and simulate the routed netlists of both levels. The
slice's is ``build/mfe_slice/final/mfe_slice.v``. The top's is
``$(TOP_STAGES)/final/mfe_top.v``, which is ``build/mfe_top_wide/final/mfe_top.v`` for
the wide floorplan that the top now builds by default. The top netlist instantiates
the slice netlist four times, so every simulation runs the whole chip. Simulation is
at zero delay with the kit's cell and SRAM models and no timing annotation. You run
the five checks, each with its time, as follows::

    make gate-checks THREADS=4

The top was routed four times while these checks were brought up, always into the
same file. The log therefore names each netlist by the first twelve hex digits of
its MD5 hash, and it notes when the placed database is newer than the final netlist.
If a level has no final netlist, one is written from its placed database, and the
log says so.

Changes
-------

The checks had run on netlists written from the placed database of the plan's
floorplan, which never routes. They now take the final netlists. The power-cycle
bench had run its power-downs in the first window of frame 0, so no window with a
reference was ever cut. It now runs two plans. The cycles plan keeps the short power
cycles with the slice flops forced unknown and puts R4 in a first window. The windows
plan streams four frames, cuts the matched window of frame 1 with a requested
power-down (R7), and loses ``pwr_ok`` in the matched window of frame 3 (R4). You can
run one plan alone with ``GATE_POWER_PLANS=cycles`` or ``GATE_POWER_PLANS=windows``.
The figures below compare the old bench on the first routed top with the new one on
the last.

===================  ========================================  =======================================
Item                 Before                                    After
===================  ========================================  =======================================
Top netlist          written from the placed database of       ``$(TOP_STAGES)/final/mfe_top.v``
                     ``build/mfe_top``
Power-cycle events   3 in one run: a requested power-down in   6 in two plans, with R4 and R7 as below
                     a first window, a loss with no window in
                     flight, a dip
Windows reached      the first, in frame 0                     first and matched, frames 0 to 3
Flag rows compared   22                                        3,213
Markers compared     1                                         5
Vectors compared     0                                         6,656
Clamp gates checked  none directly                             558
Time (s)             359                                       536
===================  ========================================  =======================================

Results
-------

The figures are from the last routing of the top (netlist ``1a02da754996``) with the
slice netlist ``aa9ecd6b726f``. The two before it (``4f173ee3ef4b`` and
``27dc2d8e3497``) passed the same five checks. Their windows plan still lost
``pwr_ok`` in the first window of frame 2 and stopped there. Times are wall-clock
seconds on four threads, compilation included, on a shared machine.

=========================  ======================  ======  ==============================================  ========
Check                      Target                  Result  Figures                                         Time (s)
=========================  ======================  ======  ==============================================  ========
Slice input gates (S2)     ``check-slice-inputs``  PASS    164 of 164 inputs of each slice behind an AND   2
                                                           gate on the input enable, each clock from its
                                                           slice's clock gate
Scan chains                ``sim-scan``            PASS    20 chains traced and shifted for 1,519 cycles   7
                                                           (below)
Reset from unknown state   ``sim-xreset``          PASS    932 samples after reset, none with an unknown   1
                                                           control output or ``vec_data``
Power cycles (R4, R7, S4)  ``sim-powercycle``      PASS    two plans (below)                               536
BIST through the TAP (R8)  ``sim-bist-tap``        PASS    all 30 SRAMs pass (done at cycle 4,563), and a  15
                                                           stuck data-out bit under fail bit 1 or 17 is
                                                           reported as that bit alone
=========================  ======================  ======  ==============================================  ========

The scan trace finds 24,050 of the 24,141 flops on the chains. The 91 flops left out
are the TAP's on ``tck``, which are not scanned. Each chain returns its pattern after
exactly its length.

=======  ==================  ==========================
Chains   Level               Lengths
=======  ==================  ==========================
0 to 3   ``mfe_top``         963, 963, 963, 965
4 to 19  each slice in turn  1,263, 1,262, 1,262, 1,262
=======  ==================  ==========================

Power cycles
------------

Both plans stream the scene ``0,8,0,7`` with ``THR_STEP`` at 0 and compare every flag
row from the third after each power-up with the model's ``tb/vectors/stepzero``. The
top's flops start at zero. While ``VDD_SW`` is off, every slice output is forced
unknown and the slices' SRAMs are filled with unknowns, and at each power-up every
slice flop must have its reset asserted. The bench samples the 3,945 top flop outputs
and the east outputs every cycle. It also checks the 558 clamp gates, which the probe
script finds by tracing every slice output through the top netlist, 0.5 ns after
every fall of ``pwr_ok`` and in every cycle while the slices are off.

The cycles plan also forces the 20,196 slice flops unknown while the slices are off.
That slows the simulator about forty times, so the windows plan, which streams four
frames (240,000 cycles), leaves them unforced. The flops come back in the same state
either way, because each has an asynchronous reset that is checked to be asserted at
every power-up.

=======  ========================================  =======================================================
Plan     Event                                     Outcome
=======  ========================================  =======================================================
cycles   R4: ``pwr_ok`` lost mid-row with          Clamps closed 0.5 ns after the fall. ``STATUS`` reads
         ``PWR_REQ`` set, in the first window      010 and stays so for two rows with no new power-up.
         (cycle 705)                               Aborted first-window marker ``71000000``. ``STATUS``
                                                   reads 000 once ``PWR_FAULT`` is written with 1, and the
                                                   power-up follows.
cycles   Requested power-down mid-row, before any  The flag row in flight passes whole, no marker,
         window (cycle 1,672)                      ``STATUS`` 000.
cycles   S4: a 3 ns dip of ``pwr_ok`` across a     As for R4, with no window in flight and so no marker.
         rising edge (cycle 2,430)
windows  R7: ``PWR_REQ`` cleared at input row 120  The flag row passes whole. Aborted marker ``61000000``
         of frame 1, the last frame of window 1    after the window's 3,328 vectors in cell rows 0 to 12,
         (cycle 85,978)                            each row equal to the model's ``cells.hex``, and no
                                                   vector after it.
windows  Window 2, the first after the power-down  ``WIN_STATUS`` reads 100 (a first window of N = 1) at
                                                   row 21 of frame 2, and the window ends with the
                                                   first-window marker ``51000000``.
windows  R4: ``pwr_ok`` lost at input row 120 of   As for R4 in the cycles plan, with the aborted marker
         frame 3, the last frame of window 3       ``61000000`` after 3,328 vectors in cell rows 0 to 12,
         (cycle 239,578)                           each row equal to the model, and none after it.
=======  ========================================  =======================================================

=======  =========  =========  =======  ==========  ============  =======  ========
Plan     Power-ups  Flag rows  Markers  Top flops   East samples  Samples  Time (s)
                    compared            unknown     unknown       off
=======  =========  =========  =======  ==========  ============  =======  ========
cycles   4          22         1        0 of 3,945  0             815      334
windows  3          3,191      4        0 of 3,945  0             512      198
=======  =========  =========  =======  ==========  ============  =======  ========

Bad cases
---------

``make test-gate-checks`` runs each case in ``tests/cases/gate_*`` on an edited copy of
a netlist. A case passes when its check fails with the expected messages. All nine
failed as expected on the last top netlist, in about 13 minutes on four threads. The
three that run the windows plan take 3 to 4 minutes each.

====================================  ==================================  ==============================================
Case                                  Edit                                Failure seen
====================================  ==================================  ==============================================
``gate_powercycle_hold_kept``         Reset pin of the clamp hold flop    558 of 558 clamps still open 0.5 ns after the
                                      tied off, so ``pwr_ok`` no longer   fall, top flops unknown (R4)
                                      clears it
``gate_powercycle_fault_unreported``  Data of the ``PWR_FAULT`` flop      ``STATUS 000 after the loss of pwr_ok,
                                      tied low                            expected 010``, and the power-up resumes at
                                                                          once (R4)
``gate_powercycle_abort_dropped``     Aborted flag of the window-end      ``marker 41000000 after the power-down in a
                                      marker tied low                     window's last frame, expected 61000000``, and
                                                                          the same after the loss (R7, R4)
``gate_powercycle_vector_bit_stuck``  Clamp of slice 1's ``mv_data[6]``   Six cell rows of each cut window differ from
                                      tied off                            the model (R7, R4)
``gate_powercycle_window_not_first``  First-window flag of the window     ``WIN_STATUS 000 in frame 2``, expected a
                                      controller tied low                 first window (R7)
``gate_bist_data_tied``               BIST write data bit 5 of line       Fail bits ``01020408`` (line buffer 1 of every
                                      buffer 1 tied low in the slice      slice) in the run without a fault
``gate_scan_enable_tied``             Scan enable of one slice flop tied  One chain in each slice never repeats
                                      low                                 ``scan_in``
``gate_slice_inputs_ungated``         Small hand-written top with wrong   Four inputs and one clock reported
                                      input gates
``gate_xreset_unreset_flop``          Reset of the ``pwr_en`` register    ``pwr_en`` unknown after reset
                                      removed
====================================  ==================================  ==============================================

Not checked
-----------

- Timing. The simulations are at zero delay, so "at once" for the clamps means
  before the next clock edge, and the routed timing is left to sign-off.
- The threshold update that a loss of ``pwr_ok`` discards, and the rows frozen around
  every power cycle. The comparison with the model needs ``THR_STEP`` at 0, which
  hides both.
- A loss of ``pwr_ok`` or a power-down in a window of more than one frame. Both plans
  keep N at 1, which the stepzero model uses.
- Scan capture. The scan check shifts only.

Run on the data-flow floorplan
------------------------------

``make gate-checks THREADS=4`` ran again on the final netlists of top run record 5
(``build/mfe_top_dataflow/final/mfe_top.v``, MD5 ``8976006ac891``) and the slice
(``aa9ecd6b726f``), and every check passed (``gate-checks: 5 passed, 0 failed``):

* Slice inputs: 164 of 164 inputs of each slice gated.
* Scan: all 20 chains shift, 963, 963, 963 and 965 flops in the top, 1,262 or 1,263
  in each slice chain.
* Reset from unknown: 932 samples, none with an unknown control output.
* Power cycles (with R4 and R7): 3,197 flag rows and 6,656 vectors match the model, 0 of
  3,945 top flops became unknown, no unknown east sample.
* BIST through the TAP: all 30 SRAMs pass, and a stuck fail bit is reported alone.

The same checks passed on the top of trial Q (MD5 ``674cfc24e8e2``), the layout before
the clamp buffers and the tables' wider halo.

