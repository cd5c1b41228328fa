Flat timing across the hierarchy
================================

The top's sign-off reads each of ``u_slice0`` to ``u_slice3`` through the slice's
Liberty views, so a path that crosses a slice boundary is timed there against a model of
the slice. The flat check reads both levels' final netlists and SPEF together, links
``mfe_top`` with the four slice instances expanded, and times every mode at the slow and
the fast corner with propagated clocks. Each mode and corner runs in a session of its
own, because clock latencies of two corners mix in one session.

Running it
----------

You run the eight sessions and the summary with::

    make flat-timing

The top's files are read from ``$(TOP_STAGES)/final``, so ``TOP_VARIANT`` picks the
floorplan as for the top's layout stages. A session runs again only when the content of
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
``summary.txt``                Table over all sessions, the worst paths and any failure
=============================  ===========================================================

A session records the following figures. Every slack is in ns, and setup and hold
include recovery and removal.

===================  ==================================================================
Figure               Paths or registers
===================  ==================================================================
WNS, TNS, WHS        Every path of the flat design
Register setup, hold Paths from a register to a register
Port setup, hold     Paths from an input port or to an output port
Top setup, hold      Paths that end in the top (as the top's own sign-off sees them)
Boundary             Paths through any pin of ``u_sliceN``, into and out of it
Border link          From ``nb_s_out`` of a slice to ``nb_n_in`` of the one south of
                     it, and from ``nb_n_out`` to ``nb_s_in`` of the one north of it
Flag path            From the ``flg_*`` pins of ``u_sliceN`` to the collector, and from
                     the collector to the ``flag_*`` ports
Insertion delay      Mean of the early and late ``clk_pix`` arrival at the clock pin of
                     each port register, with the count, minimum, mean, maximum and skew
===================  ==================================================================

Port registers are those at either end of a timed path through a slice's data pins. The
slice side is the registers inside ``u_sliceN``, the top side is the registers outside
every slice. ``rst_n``, ``scan_en`` and ``test_mode`` reach every register of a slice and
do not mark port registers.

The summary fails when a session is missing or did not close its file, a figure is
missing or cannot be read, a loaded net has no parasitics, or a register path, a slice
boundary, a border link or a flag path into the top has negative setup or hold slack.
Port paths, and the whole-design figures that include them, are shown and not judged:
their budgets count from a mean clock arrival that, in the flat view, takes in the
slices' registers (see run C below), and the top's own sign-off holds the ports to their
budgets. A section may report
no timed path only where the mode cuts it by case analysis. In ``sw_off`` the isolation
and clamp registers are held low, so no path crosses a slice boundary. In ``mbist`` the
BIST controller stops the collector, so no flag reaches it from a slice.

Results
-------

The current top is the ECO build (``mfe_top.v`` sha256 385654045c8b, run D), timed with
``make flat-timing``. Every judged figure passes in all eight sessions (``flat timing:
PASS, 8 sessions, 0 failures``):

======  ======  ========  ========  ========  ========  ========  ========  ========  ========
Mode    Corner  WNS       WHS       Register  Register  Port      Boundary  Border    Flag
                                    setup     hold      setup     hold      setup     setup
======  ======  ========  ========  ========  ========  ========  ========  ========  ========
func    slow    -0.015    +0.278    +0.089    +0.278    -0.015    +0.646    +3.766    +2.358
func    fast    +2.096    +0.102    +3.664    +0.102    +2.096    +0.218    +5.278    +4.779
sw_off  slow    +0.089    +0.278    +0.089    +0.278    +0.320    none      none      none
sw_off  fast    +2.096    +0.102    +3.723    +0.102    +2.096    none      none      none
shift   slow    +1.673    +0.278    +5.444    +0.278    +1.673    +0.646    +37.319   +35.908
shift   fast    +4.449    +0.102    +6.069    +0.102    +4.449    +0.218    +38.828   +38.329
mbist   slow    -0.015    +0.278    +0.089    +0.278    -0.015    +0.646    +3.766    none
mbist   fast    +2.096    +0.102    +3.664    +0.102    +2.096    +0.218    +5.278    none
======  ======  ========  ========  ========  ========  ========  ========  ========  ========

The worst register path lies inside ``u_slice2``'s matcher (+0.089 ns, as in the slice's
own sign-off). The only negative figure is the port path from ``u_power.hold`` to
``scan_out[8]`` (-0.015 ns at slow), which counts from the slices' earlier clock as
explained under run C; the top's own sign-off times it against its budget. Border-link
hold is at least +0.379 ns and flag-path hold at least +0.294 ns. The top's port
registers are clocked 0.27 to 0.33 ns after the slices' at slow (0.11 to 0.14 ns at
fast), with a skew of 0.16 to 0.24 ns on each side.

Earlier runs
~~~~~~~~~~~~

The top was rebuilt twice while the check was written, and each build was timed against
the same slice by ``make flat-timing``. The first line of ``summary.txt`` names the top
that a run read by the sha256 of its ``mfe_top.v``.

===  ==============  ============================================================
Run  ``mfe_top.v``   Top build
===  ==============  ============================================================
A    85a6f515669a    The build whose DEF the sign-off run ``mfe_top_wide_layout`` read
B    1520219f452b    First rebuild, replaced within minutes
C    b421d17256eb    Second rebuild, the current one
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
The pixel inputs lose 45 ps of hold in the flat view for the reason given under Results.

Bad cases
---------

``make test-flat-timing`` runs a session for each folder ``tests/cases/flat_timing_*``,
applies the case, and requires the summary to fail with the case's own line, so a
failure for another reason does not count. On run C's top all eight failed the check as
they should (``8 passed, 0 failed`` in ``build/flat/cases.txt``).

=================================  =====================================================
Case                               How the check failed
=================================  =====================================================
``flat_timing_missing_spef``       Session stopped on STA-1640, summary missing
``flat_timing_tight_clock``        clk_pix at 5 ns, setup WNS -1.730 ns
``flat_timing_hold_margin``        1 ns hold uncertainty at fast, WHS -0.916 ns
``flat_timing_missing_section``    Border-link lines removed
``flat_timing_unreadable_number``  WNS written as ``0.0.89``
``flat_timing_truncated``          File cut before its last clock line and ``end``
``flat_timing_lost_path``          A func flag path reported as untimed
``flat_timing_wrong_spef``         Slice SPEF read for the top, 7,986 loaded drivers
                                   without parasitics
=================================  =====================================================

Open and unchecked
------------------

- Run C fails at slow on the top's collector path and, in the flat view only, on
  ``scan_out[0]``. No sign-off run has read run B's or run C's DEF, so neither was
  compared with sign-off.
- Which mean clock arrival the top's port budgets should count from at chip level (the
  top's registers, or every register) is not settled here.
- The four slice instances share one SPEF, and no coupling between the top's wires over
  a slice and the slice's own wires is modelled.
- The typical corner, pulse width, slew, capacitance and fanout are not checked here.
- Slice paths stay timed in ``sw_off``, although the slices are unpowered there.
- A session takes about 5 s and ``make flat-timing`` about 21 s for all eight.
