Flat timing across the hierarchy
================================

The top's sign-off reads each of ``u_slice0`` to ``u_slice3`` through the slice's
Liberty views, so a path that crosses a slice boundary is timed there against a model of
the slice. The flat check reads both levels' final netlists together with the SPEF of each
level's own whole sign-off run (run F on, before it the flow's final extraction), links
``mfe_top`` with the four slice instances expanded, and times every mode at the slow and
the fast corner with propagated clocks. Each mode and corner runs in a session of its
own, because clock latencies of two corners mix in one session.

Running it
----------

You run the eight sessions and the summary with::

    make flat-timing

The top's files are read from ``$(TOP_STAGES)/final`` (``build/mfe_top/final``). A session runs again only when the content of
one of its inputs changes (both netlists, the corner's SPEF and Liberty, the top's SDC
files and the script). Two sessions run at a time on four threads each. Outputs go to
``build/flat``:

=============================  ===========================================================
File                           Content
=============================  ===========================================================
``MODE_CORNER.txt``            Session summary, one figure a line, closed by ``end``
``MODE_CORNER.log``            Session log
``MODE_CORNER_setup.rpt``      Five worst setup paths of each group, clocks expanded
``MODE_CORNER_hold.rpt``       Five worst hold paths of each group
``MODE_CORNER_border.rpt``     Worst setup path of each border link
``MODE_CORNER_flag.rpt``       Worst setup path from each slice's ``flg_*`` pins
``MODE_CORNER_ports.rpt``      Three worst setup and hold paths from the inputs and to the
                               outputs, in each group
``MODE_CORNER_read.sdc``       Constraints as the mode's SDC set them
``MODE_CORNER.sdc``            Constraints as timed, with the port delays' reference pins
``summary.txt``                Table over all sessions, the worst paths and any failure
=============================  ===========================================================

A session records the following figures. Every slack is in ns, and setup and hold
include recovery and removal.

====================  ==================================================================
Figure                Paths or registers
====================  ==================================================================
WNS, TNS, WHS         Every path of the flat design
Register setup, hold  Paths from a register to a register
Port setup, hold      Paths from an input port or to an output port, ``rst_n``,
                      ``trst_n``, ``pwr_ok`` and ``pwr_en`` included
Top setup, hold       Paths that end in the top (as the top's own sign-off sees them)
Boundary              Paths through any pin of ``u_sliceN``, into and out of it
Border link           From ``nb_s_out`` of a slice to ``nb_n_in`` of the one south of
                      it, and from ``nb_n_out`` to ``nb_s_in`` of the one north of it
Flag path             From the ``flg_*`` pins of ``u_sliceN`` to the collector, and from
                      the collector to the ``flag_*`` ports
Insertion delay       Mean of the early and late ``clk_pix`` arrival at the clock pin of
                      each boundary register, with the count, minimum, mean, maximum and
                      skew
Reference             For ``clk_pix`` and ``tck``, the count of the top's port registers,
                      the mean of their clock arrivals, and the arrival and clock pin of
                      the register nearest that mean
====================  ==================================================================

Boundary registers are those at either end of a timed path through a slice's data pins.
The slice side is the registers inside ``u_sliceN``, the top side is the registers outside
every slice. ``rst_n``, ``scan_en`` and ``test_mode`` reach every register of a slice and
do not mark boundary registers.

Port budgets
------------

The port delays of ``constraints/mfe_top/interfaces.sdc`` count from a reference pin that
the sign-off command's ``at_mean_arrival`` procedure picks: the clock pin of the register
whose clock arrives nearest the mean over every register it sees. In the top's own
sign-off the slices are macros, so that mean covers the top's registers. In the flat view
it would also take in about 20,000 slice registers, which are clocked 0.2 to 0.3 ns before
the top's at slow. The session therefore sets the reference itself, as the integrator's
timing sees the top:

1. The mode's SDC is read as before the clock tree (``clock_tree_built`` is 0), so every
   port delay is set against its clock with no reference pin.
2. The port registers of a clock are the top's registers, outside every slice, that
   capture a timed path from an input or launch one to an output whose delay counts from
   that clock. Registers of the falling edge (``u_tap.tdo_q``) and clock gates are left
   out, as sign-off leaves them out of its mean.
3. The mean of their clock arrivals is taken, each arrival being midway between the
   early and the late one, and the register nearest the mean becomes the reference.
4. Every clocked port delay is unset and set again with its value and that
   ``-reference_pin``. ``MODE_CORNER.sdc`` shows the result.

The ``reference`` lines of a session give these figures. In run E the mean over the 486
port registers of ``clk_pix`` lies within 8 ps of the mean over all 3,856 rising-edge
``clk_pix`` registers of the top (2.305 ns at slow, 0.990 ns at fast, from a separate
session on the same netlists), so the top's own sign-off and the flat check count the
budgets from nearly the same time.

Judging
-------

The summary fails when a session is missing or did not close its file, a figure is
missing or cannot be read, a loaded net has no parasitics, a reference is missing or lies
inside a slice, or any timed figure has negative setup or hold slack. Port paths are
judged like register paths. A section may report
no timed path only where the mode cuts it by case analysis. In ``sw_off`` the isolation
and clamp registers are held low, so no path crosses a slice boundary. In ``mbist`` the
BIST controller stops the collector, so no flag reaches it from a slice.

Results
-------

Run E timed the ECO build of the top (``mfe_top.v`` sha256 385654045c8b, in
``build/mfe_top_wide/final``) with the slice of ``build/mfe_slice/final`` (``mfe_slice.v``
sha256 534e76908097) by ``make flat-timing FLAT_JOBS=2 FLAT_THREADS=2``. The eight sessions
took 44 s, and every figure passes (``flat timing: PASS, 8 sessions, 0 failures``). Slacks
and reference arrivals are in ns:

======  ======  ========  ========  ========  ========  ===========  ===========
Mode    Corner  Register  Register  Port      Port      ``clk_pix``  ``tck``
                setup     hold      setup     hold      reference    reference
======  ======  ========  ========  ========  ========  ===========  ===========
func    slow    +0.089    +0.278    +0.079    +0.347    2.297        0.605
func    fast    +3.664    +0.102    +1.991    +0.115    0.983        0.258
sw_off  slow    +0.089    +0.278    +0.079    +0.347    2.297        0.605
sw_off  fast    +3.723    +0.102    +1.991    +0.114    0.983        0.258
shift   slow    +5.444    +0.278    +1.673    +0.347    2.297        0.605
shift   fast    +6.069    +0.102    +4.449    +0.114    0.983        0.258
mbist   slow    +0.089    +0.278    +0.079    +0.347    2.297        0.605
mbist   fast    +3.664    +0.102    +1.991    +0.115    0.983        0.258
======  ======  ========  ========  ========  ========  ===========  ===========

The ``clk_pix`` reference is the mean over 486 port registers in func and mbist and 484
in sw_off and shift, and its pin is one of ``u_ingress.in_data[*]`` (``in_data[195]`` at
slow). The ``tck`` reference is the mean over eight registers of ``u_tap`` (``dr``,
``ir_shift`` and ``state``). Boundary setup is at least +0.490 ns, boundary hold +0.218 ns,
border-link setup +3.766 ns and hold +0.379 ns, flag-path setup +2.358 ns and hold
+0.294 ns.

The closest port paths pass. At slow, ``pix_sol`` reaches ``u_ingress.in_row[3]`` with
+0.079 ns of setup, counted from the reference's late arrival. Its first two cells are
hold delay cells (0.96 ns) that the layout put in for the extra pixel hold margin of the
top's layout constraints::

   0.002    2.412 ^ u_ingress.in_data[195]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
   2.900    5.312 v input external delay
   0.004    5.315 v pix_sol (in)
   0.326    5.641 v hold11611/X (sg13g2_dlygate4sd2_1)
   0.638    6.279 v hold11612/X (sg13g2_dlygate4sd3_1)
   ...
   0.079   slack (MET)

At fast, ``flag_data[40]`` keeps +0.114 ns of hold against its 0 ns budget, through one
output buffer from ``u_collector.flag_data[40]``.

Port figures against run D
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run D read the same netlists and SPEF and counted the port budgets from the pin that
``at_mean_arrival`` picked over every register, ``u_slice1/mv_data[23]`` at slow. Register,
boundary, border and flag figures are the same in both runs, apart from boundary hold at
slow, where a path from ``scan_in[19]`` into ``u_slice3`` went from +0.646 to +0.677 ns.

======  ======  ==========  ==========  ==========  ==========  ===========  ===========
Mode    Corner  Port setup  Port setup  Port hold   Port hold   ``clk_pix``  ``clk_pix``
                run D       run E       run D       run E       ref. run D   ref. run E
======  ======  ==========  ==========  ==========  ==========  ===========  ===========
func    slow    -0.015      +0.079      +0.380      +0.347      2.067        2.297
func    fast    +2.096      +1.991      +0.102      +0.115      0.883        0.983
sw_off  slow    +0.320      +0.079      +0.380      +0.347
sw_off  fast    +2.096      +1.991      +0.102      +0.114
shift   slow    +1.673      +1.673      +0.380      +0.347
shift   fast    +4.449      +4.449      +0.102      +0.114
mbist   slow    -0.015      +0.079      +0.380      +0.347
mbist   fast    +2.096      +1.991      +0.102      +0.115
======  ======  ==========  ==========  ==========  ==========  ===========  ===========

Run D's reference arrivals are the mean that ``at_mean_arrival`` took over every register
in func, from a separate session on the same files; run D did not record them. The
reference moved 0.230 ns later at slow and 0.100 ns at fast, while the ``tck`` reference
stayed within 1 ps. Outputs gain that much setup slack and lose that much hold slack, and
inputs the reverse. The path from ``u_power.hold`` to ``scan_out[8]``, which failed by
0.015 ns in run D, now has +0.278 ns. In shift the worst port path is the
``rst_n`` crossing bound (+1.673 ns), which has no reference.

Earlier runs
~~~~~~~~~~~~

The top was rebuilt three times while the check was written, and each build was timed
against the same slice by ``make flat-timing``. Runs A to D counted the port budgets from
the mean over every register. The first line of ``summary.txt`` names the top that a run
read by the sha256 of its ``mfe_top.v``.

===  ==============  ============================================================
Run  ``mfe_top.v``   Top build
===  ==============  ============================================================
A    85a6f515669a    The build whose DEF the sign-off run ``mfe_top_wide_layout`` read
B    1520219f452b    First rebuild, replaced within minutes
C    b421d17256eb    Second rebuild
D    385654045c8b    ECO build, the current one, timed again in run E
===  ==============  ============================================================

Figures of runs A and C follow. Run B failed at slow on the collector (-0.256 ns), with
the same figure as the top's own timing.

=======  ======  ========  ========  =======  ========  ========  ========  ========  ========
Run      Mode    Corner    WNS       TNS      WHS       Boundary  Boundary  Border    Flag
                                                        setup     hold      setup     setup
=======  ======  ========  ========  =======  ========  ========  ========  ========  ========
A        func    slow      +0.089    0        +0.193    +0.238    +0.628    +3.234    +0.983
A        func    fast      +2.253    0        +0.079    +3.611    +0.220    +5.128    +4.331
A        sw_off  slow      +0.089    0        +0.193    none      none      none      none
A        sw_off  fast      +2.253    0        +0.079    none      none      none      none
A        shift   slow      +0.977    0        +0.193    +1.378    +0.628    +36.784   +34.533
A        shift   fast      +4.306    0        +0.079    +4.543    +0.220    +38.678   +37.881
A        mbist   slow      +0.089    0        +0.193    +0.238    +0.628    +3.234    none
A        mbist   fast      +2.253    0        +0.079    +3.611    +0.220    +5.128    none
C        func    slow      -0.280    -0.384   +0.133    +0.270    +0.654    +3.689    +2.066
C        func    fast      +2.267    0        +0.034    +3.412    +0.203    +5.234    +4.695
C        sw_off  slow      -0.280    -0.383   +0.133    none      none      none      none
C        sw_off  fast      +2.267    0        +0.034    none      none      none      none
C        shift   slow      +1.335    0        +0.133    +1.335    +0.654    +37.251   +35.616
C        shift   fast      +4.405    0        +0.034    +4.405    +0.203    +38.788   +38.245
C        mbist   slow      -0.280    -0.384   +0.133    +0.270    +0.654    +3.689    none
C        mbist   fast      +2.267    0        +0.034    +3.412    +0.209    +5.234    none
=======  ======  ========  ========  =======  ========  ========  ========  ========  ========

In run C, border-link hold is at least +0.337 ns and flag-path hold at least +0.203 ns in
every session. Every loaded net is annotated. Three reset spine buffers of the top drive
nothing and have no parasitics (``pix_reset_channel0_7``, ``pix_reset_channel2_7``,
``pix_reset_east_7``).

Run A passed, with its worst setup path inside ``u_slice1`` and its worst hold path at a
pixel input::

    setup_worst: 0.089 u_slice1/u_matcher.running$_DFFE_PN0P_/Q -> u_slice1/u_matcher.column_head[3]$_DFFE_PN0P_/D (func slow)
    hold_worst: 0.079 pix_data[113] -> u_ingress.in_data[113]$_DFF_PP0_/D (func fast)

Run C fails at slow in func, sw_off and mbist on two paths of the top. The collector path
is the top's own (-0.102 ns in ``reports/final_modes.txt`` of the top). The scan output
is not. The top's own report gives collector paths as its three worst in clk_pix (-0.102
to +0.002 ns), so ``scan_out[0]`` has more slack there::

    setup_worst: -0.280 u_threshold.port_din[0][18]$_DFFE_PP0P_/Q -> scan_out[0] (func slow)
    hold_worst: 0.034 pix_data[206] -> u_ingress.in_data[206]$_DFF_PP0_/D (func fast)

The scan output loses its slack to the port budget's reference. The SDC counts port
budgets from the mean clock arrival over every register it sees. With the slices
expanded, that mean takes in about 20,000 slice registers, which are clocked 0.2 to 0.3 ns
before the top's at slow, so the reference pin becomes a slice register. In the path
report of ``scan_out[0]``, the required time counts from ``u_slice0``::

    0.000    8.501 ^ u_slice0/u_accum.cells[52]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
   -0.200    8.301   clock uncertainty
   -1.000    7.326   output external delay
   -0.280   slack (VIOLATED)

Outputs lose setup slack and inputs lose hold slack in the flat view for this reason. The
pixel inputs keep +0.034 ns of hold at fast in run C.

A border link uses about 0.36 ns of the top's 1.25 ns share (R12). The worst one in run
C, at slow, passes two AND gates between the slices::

    0.606    2.782 ^ u_slice2/nb_s_out[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    0.279    3.061 ^ u_slice2/output7745/X (sg13g2_buf_1)
    0.189    3.250 ^ u_clamp_out2.g_bit[0].u_and/X (sg13g2_and2_1)
    0.171    3.421 ^ u_iso_in3.g_bit[17].u_and/X (sg13g2_and2_1)
    0.646    4.067 ^ u_slice3/input7460/X (sg13g2_dlygate4sd3_1)

Clock insertion at the port registers, in func (run C). The top's registers are clocked
0.20 to 0.34 ns after the slices' at slow, and 0.07 to 0.13 ns after at fast.

=========  ======  ===========  ===========  ===========  ===========
Slice      Corner  Slice mean   Slice skew   Top mean     Top skew
=========  ======  ===========  ===========  ===========  ===========
u_slice0   slow    2.121        0.094        2.388        0.219
u_slice1   slow    2.184        0.094        2.388        0.219
u_slice2   slow    2.049        0.094        2.386        0.219
u_slice3   slow    2.108        0.094        2.393        0.219
u_slice0   fast    0.898        0.046        1.004        0.101
u_slice1   fast    0.933        0.046        1.003        0.101
u_slice2   fast    0.869        0.046        1.002        0.101
u_slice3   fast    0.898        0.046        1.003        0.101
=========  ======  ===========  ===========  ===========  ===========

Run F, on sign-off's parasitics
-------------------------------

Until run F each session read the flow's final SPEF of both levels. The slice's flow
extraction puts up to 50 ps more or less on its ports at slow than sign-off's does (run
record ``handoff``), so run F reads the SPEF that each level's whole sign-off run wrote
(``build/signoff/LEVEL/parasitics``). It timed the release netlists (top ``mfe_top.v``
sha256 2797855ad66b in ``build/mfe_top_dataflow/final``, slice 534e76908097) with the
whole runs of the working tree, whose layouts equal the release build's, by ``make
flat-timing`` at the default two sessions of four threads. The sessions took 23 s and all
passed (``flat timing: PASS, 8 sessions, 0 failures``). Slacks in ns, worst over the four
modes:

=====================  ====================  ====================
Figure                 Release, flow SPEF    Run F, sign-off SPEF
=====================  ====================  ====================
Register setup, slow   +0.072                +0.031
Register hold, fast    +0.110                +0.104
Port setup, slow       +0.136                +0.150
Port hold, fast        +0.072                +0.086
Boundary setup, slow   +0.348                +0.414
Boundary hold, fast    +0.220                +0.217
Border link setup      +3.705                +3.708
Border link hold       +0.332                +0.338
=====================  ====================  ====================

The worst register path is now inside ``u_slice2``, from ``u_matcher.running`` to
``u_matcher.column_head[3]``, with +0.031 ns, which is the slice's own worst setup in its
sign-off run (+0.032 ns). The port paths count from the same references as before
(``clk_pix`` 2.457 ns at slow and 1.008 ns at fast). ``make test-flat-timing`` still reads
the flow's SPEF, which every layout build has, and its eleven cases failed as they should
on these netlists (``11 passed, 0 failed``).

Against the top's sign-off
--------------------------

The sign-off run ``build/signoff/mfe_top_wide_layout`` read run A's DEF (sha256
``de5567a2``) and the slice's current Liberty views. Sign-off extracts the top afresh,
while the flat check reads the flow's SPEF, so part of each difference is extraction.

=================================================================  ==========  ========
Path in func                                                       Sign-off    Flat, A
=================================================================  ==========  ========
Worst setup at slow, ``lane_select[1]`` to ``spare_word[0]``       +0.084      +0.277
Setup at slow, ``u_power.iso_q`` to ``u_slice0/nb_s_in[14]``       +0.263      +0.238
Hold at fast, ``u_slice1/mv_data[22]`` to ``vector_word[22]``      +0.151      +0.252
Hold at fast, ``pix_data[113]`` to ``in_data[113]``                +0.124      +0.079
Worst hold at fast                                                 +0.083      +0.079
=================================================================  ==========  ========

On these two boundary paths the flat view is 25 ps worse than the slice views on setup
and 0.10 ns better on hold. The collector path differs mostly by extraction. On the flow's
SPEF the top's own timing gave a worst setup of +0.238 ns, where sign-off gave +0.084 ns.
The pixel inputs lost 45 ps of hold in run A's flat view because its port budgets counted
from the mean over every register, as explained under run C.

Bad cases
---------

``make test-flat-timing`` runs a session for each folder ``tests/cases/flat_timing_*``,
applies the case, and requires the summary to fail with the case's own line, so a
failure for another reason does not count. On run E's netlists all eleven failed the
check as they should (``11 passed, 0 failed`` in ``build/flat/cases.txt``, run with
``FLAT_THREADS=4`` in 72 s).

==================================  ====================================================
Case                                How the check failed
==================================  ====================================================
``flat_timing_missing_spef``        Session stopped on STA-1640, summary missing
``flat_timing_tight_clock``         clk_pix at 5 ns, register setup -1.361 ns and port
                                    setup -1.371 ns
``flat_timing_hold_margin``         1 ns hold uncertainty at fast, register hold
                                    -0.848 ns and port hold -0.835 ns
``flat_timing_missing_section``     Border-link lines removed
``flat_timing_unreadable_number``   WNS written as ``0.0.89``
``flat_timing_truncated``           File cut before its last clock line and ``end``
``flat_timing_lost_path``           A func flag path reported as untimed
``flat_timing_wrong_spef``          Slice SPEF read for the top, 8,045 loaded drivers
                                    without parasitics
``flat_timing_port_budget``         Stream outputs held to 5.5 ns of setup and 1 ns of
                                    hold, port setup -1.882 ns at ``vec_data[6]`` and
                                    port hold -0.653 ns at ``flag_data[40]``
``flat_timing_missing_reference``   ``reference clk_pix`` line removed
``flat_timing_slice_reference``     ``clk_pix`` reference pin rewritten as
                                    ``u_slice1/mv_data[23]``
==================================  ====================================================

Every register figure of ``flat_timing_port_budget`` passes, so only the port judgement
fails it. The summary as it stood before port paths were judged passed the same session,
with its reference lines taken out. The last two cases
edit the session's file, so they check the summary and not the way the session picks its
registers.

Open and unchecked
------------------

- The reference follows the integrator's view of the top. No chip-level timing has
  confirmed which registers the port budgets count from there.
- The extra 0.35 ns of pixel input hold in the top's layout constraints was set while
  the flat check counted from the mean over every register. It puts 0.96 ns of delay
  cells ahead of ``pix_sol``, which now limits port setup (+0.079 ns at slow).
- Runs B, C and D were not compared with sign-off, since no sign-off run read their DEF.
- The four slice instances share one SPEF, and no coupling between the top's wires over
  a slice and the slice's own wires is modelled.
- The typical corner, pulse width, slew, capacitance and fanout are not checked here.
- Slice paths stay timed in ``sw_off``, although the slices are unpowered there.
- A session takes about 11 s on two threads, and ``make flat-timing`` took 44 s for all
  eight with two sessions at a time.

Run on the data-flow floorplan
------------------------------

``make flat-timing FLAT_JOBS=2 FLAT_THREADS=2`` on the top of run record 5
(``build/mfe_top_dataflow/final``, ``mfe_top.v`` sha256 2797855ad66b) and the slice's
final layout passes all eight sessions (``flat timing: PASS, 8 sessions, 0 failures``),
port paths judged. Slack in ns:

======  ======  ==========  ==========  ======  ======  ========  ========  =======  =======
Mode    Corner  Reg setup   Reg hold    Port s  Port h  Boundary  Boundary  Link s   Link h
                                                        setup     hold
======  ======  ==========  ==========  ======  ======  ========  ========  =======  =======
func    slow    +0.072      +0.299      +0.136  +0.277  +0.348    +0.654    +3.705   +0.929
func    fast    +3.601      +0.110      +2.012  +0.083  +3.601    +0.220    +5.245   +0.332
sw_off  slow    +0.072      +0.299      +0.136  +0.277  -         -         -        -
sw_off  fast    +3.687      +0.110      +2.012  +0.072  -         -         -        -
shift   slow    +5.401      +0.299      +1.254  +0.277  +1.329    +0.654    +37.261  +0.929
shift   fast    +6.058      +0.110      +4.154  +0.072  +4.154    +0.220    +38.796  +0.332
mbist   slow    +0.072      +0.299      +0.136  +0.277  +0.348    +0.654    +3.705   +0.929
mbist   fast    +3.601      +0.110      +2.012  +0.083  +3.601    +0.220    +5.245   +0.332
======  ======  ==========  ==========  ======  ======  ========  ========  =======  =======

The flag path keeps +1.998 ns setup and +0.309 ns hold. The ``clk_pix`` reference at the
top's port registers is 2.539 ns at slow and 1.037 ns at fast. The worst register path is
inside slice 3's matcher (+0.072 ns), and the worst port path is ``flag_data[86]`` hold
at fast in ``sw_off`` (+0.072 ns).

