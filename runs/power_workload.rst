Workload power against the other runs
=====================================

The static IR drop bars of the specification count from the power of the testbench's
``workload`` run: 81.39 mW for a slice (sign-off run ``mfe_slice``) and 366.0 mW for the
top with four slices at that figure (sign-off run ``mfe_top``). The bars allow 1.25 times
that power. This record measures the other runs of the testbench, and windows inside
them, with the sign-off command's own power check, to find out whether the workload is
the peak.

Every run below reads the same final netlists, parasitics, RTL and testbench as the two
sign-off runs (the input hashes in each ``report.json`` equal theirs), on commit
``0e48ac4``, at the typical corner. A slice run simulates the four slices as gates and
takes the activity of ``u_slice0``. A top run simulates the slices as RTL and counts each
at the ``macro_mw`` of its ``[power]`` table, so the top's own power is the total less
four times that figure.

Running it
----------

Each run is a copy of ``signoff/mfe_slice.toml`` or ``signoff/mfe_top.toml`` under
``build/power_runs/``, in which only the ``[power]`` table differs, for example::

    [power]
    workload = "test=power"
    from_ns = 1682164
    to_ns = 1698547

The power check reads the parasitics that its own run extracts, so you name them in
``--only`` too, and add ``ir`` for the static drop::

    signoff run build/power_runs/slice_power_bist.toml --only parasitics,power \
        --out build/power_runs/slice_power_bist -j 2

A slice run took 8 to 13 minutes with ``-j 2``, a top run 4 to 6 minutes, and ``ir`` added 1
to 3 minutes. Times in ns are the testbench's cycle count times 6.45 ns,
plus 4 ns.

You summarize a run folder with::

    python3 scripts/power_summary.py build/power_runs/slice_power_bist
    python3 scripts/power_summary.py build/power_runs/top_power_bist --macro-mw mfe_slice=81.39

It prints the total, the power of each unit by instance prefix (SRAMs apart, then the
clock tree, the layout flow's buffers and the unnamed gates of the flattened netlist),
and the enables of every SRAM. It fails on a missing report, a line that it cannot read,
and an SRAM whose ``A_MEN`` is never high in the window while its BIST port is idle too.
Its three bad cases must fail, which this command checks::

    bash -c 'source tests/cases/cases.sh; mkdir -p build/power_runs/cases
      for d in tests/cases/power_summary_*/; do n=$(basename $d)
        bash $d/command > build/power_runs/cases/$n.log 2>&1
        judge $n $? build/power_runs/cases/$n.log $d/expect line 1; done; finish'

It printed ``3 passed, 0 failed`` (an SRAM never enabled, a short line in each report,
and a missing activity file).

What the runs hold
------------------

The frame is 76,800 cycles (1,024 rows of 75). The testbench's runs hold the
following.

============  =================================================================
Run           Content
============  =================================================================
workload      Three frames, windows of one frame, so frame 0 has no matcher
config        The workload's scene with register traffic and output backpressure
diagonal      Two frames of a diagonal scene
static        Nine frames of a still scene, windows of 1, 1, 2, 4 and 8 frames
moving        Five frames, windows of 2, 2 and 1 frames
rows126       Two scenes of three and two frames (``rows126``, ``rows126up``)
power         Power-down and power-up in traffic, two BIST runs while the pixel
              stream goes on (from cycles 260,793 and about 383,300), a
              refused one, and since commit ``94987f8`` one with the stream
              stopped at the end (from cycle 485,357)
resets        Resets in every cycle of TAP and BIST commands, and about ten BIST
              runs in traffic
============  =================================================================

Only ``static`` and ``moving`` run windows longer than one frame, and only ``power`` and
``resets`` run memory BIST. A BIST run lasts 2,563 cycles: the March test of the map and
table SRAMs takes 2,560 and that of the line buffers the first 640 of them. The windows
below were placed by the testbench's ``PHASE`` lines. The BIST windows were placed from
the first, wider one (``slice_power_bist1``), whose ``A_BIST_EN`` was high in 2,563 of its
3,374 cycles, and they start 7 cycles into the BIST, as the line buffers' ``A_BIST_MEN``
shows (high in 633 of the 640 cycles).

Slice
-----

============================  =========  =====================================  ========  =======  ======
Output folder                 Run        Window (cycles)                        Cycles    mW       Ratio
============================  =========  =====================================  ========  =======  ======
``signoff/mfe_slice``         workload   whole                                   232,613    81.39   1.000
``slice_workload_matched``    workload   frames 1 and 2 (77,054 to 230,654)      153,600    83.53   1.026
``slice_config``              config     whole                                   233,516    81.18   0.997
``slice_diagonal``            diagonal   whole                                   155,813    74.89   0.920
``slice_static``              static     whole                                   693,413    83.86   1.030
``slice_static_long``         static     frames 5 to 7 of the four-frame         230,400    85.83   1.055
                                         window (384,254 to 614,654)
``slice_moving``              moving     whole                                   386,213    83.18   1.022
``slice_rows126``             rows126    whole                                   388,413    81.19   0.998
``slice_power``               power      whole                                   484,868    80.61   0.990
``slice_resets``              resets     whole                                   184,202    34.87   0.428
``slice_power_bist1``         power      first BIST with 811 cycles about it       3,374   102.15   1.255
                                         (260,654 to 264,028)
``slice_power_bist``          power      first BIST (260,800 to 263,340)           2,540   115.04   1.413
``slice_power_bist_all``      power      first BIST, line buffers under test         620   136.22   1.674
                                         (260,800 to 261,420)
============================  =========  =====================================  ========  =======  ======

The folders are under ``build/power_runs/`` and the first under ``build/``. The ratio is
to the workload's 81.39 mW. The units of the slice, as ``scripts/power_summary.py``
groups them, compare as follows (mW).

================================  =========  ===========  =========  ============
Unit                              Workload   Frames 5-7   BIST       BIST, first
                                             of static               620 cycles
================================  =========  ===========  =========  ============
Line buffer SRAMs (3)                 17.37        17.40      19.68         38.69
Map SRAMs (4)                          0.01         0.01      34.13         35.48
Lanes (``u_lane[*]``, 8)              15.55        16.48      15.81         15.88
Clock tree                            11.68        11.69      11.69         11.69
Unnamed gates                          9.39        11.60       7.52          7.84
Matcher                                7.54         8.43       9.08          9.08
Line buffer logic                      7.67         7.68       5.59          5.22
Layout flow's buffers                  4.43         4.41       4.02          4.39
Slice ports and phase registers        3.42         3.40       3.35          3.35
Accumulator logic                      3.21         3.60       3.02          3.41
Row counters, March engine             1.11         1.11       1.15          1.19
Total                                 81.39        85.83     115.04        136.22
================================  =========  ===========  =========  ============

The SRAMs' enables, as the percentage of the window in which each is high:

========================  ================================  =====================================
Window                    Line buffers                      Map SRAMs
========================  ================================  =====================================
workload                  ``A_MEN`` 95.0, ``A_REN`` 66.6,   ``A_MEN`` 1.09 to 1.21, ``A_REN`` 0.98
                          ``A_WEN`` 28.4                    to 0.99, ``A_WEN`` 0.11 to 0.22
frames 1 and 2            as above                          ``A_MEN`` 1.64 to 1.66, ``A_REN`` 1.47
                                                            to 1.49, ``A_WEN`` 0.17
frames 5 to 7 of static   as above                          map 0 read only (0.59 to 0.61), map 1
                                                            ``A_REN`` 0.71, ``A_WEN`` 0.33
BIST                      ``A_MEN`` 94.9 to 95.2,           ``A_MEN`` 0, ``A_BIST_MEN`` 100
                          ``A_BIST_MEN`` 24.9
BIST, first 620 cycles    ``A_MEN`` 94.7 to 95.2,           ``A_MEN`` 0, ``A_BIST_MEN`` 100
                          ``A_BIST_MEN`` 100
========================  ================================  =====================================

``A_BIST_EN`` is high throughout both BIST windows, and in no run outside a BIST. Every
SRAM is enabled in every window.

Top
---

The top's runs count each slice at 81.39 mW, except the two with ``ir``, which count it at
the slice's own figure for the same window. The total with four slices at their own
window's figure is the top's own power plus four times the slice's.

===========================  ========================  =========  =========  =====
Output folder                Window                    Top's own  Total mW   Ratio
===========================  ========================  =========  =========  =====
``signoff/mfe_top``          workload, whole               40.46     366.02  1.000
``top_workload_matched``     workload, frames 1 and 2      41.09     375.23  1.025
``top_static``               static, whole                 39.83     375.28  1.025
``top_static_long``          static, frames 5 to 7         40.58     383.88  1.049
``top_moving``               moving, whole                 39.90     372.64  1.018
``top_power_bist``           first BIST                    58.01     518.17  1.416
``top_power_bist_ir``        first BIST                    58.01     518.17  1.416
``top_power_bist_all_ir``    first BIST, first 620         58.67     603.55  1.649
                             cycles
===========================  ========================  =========  =========  =====

In BIST the top's two table SRAMs draw 8.55 mW each (17.1 mW against 0.06 mW in the
workload), with ``A_BIST_MEN`` high in the whole window.

Static drop at the BIST's power
-------------------------------

The runs with ``ir`` give the drop at the BIST's power: ``top_power_bist_ir`` and
``slice_power_bist_ir`` over the March test, ``top_power_bist_all_ir`` and
``slice_power_bist_all_ir`` over its first 620 cycles. The workload's figures are those of
the sign-off runs ``mfe_top`` and ``mfe_slice``. The sum is what a slice cell sees, the
top's drop plus the slice's own.

=======================  ===============================  ===============================  ===========
Window                   ``VDD_SW``, top + slice          ``VSS``, top + slice             ``VDD_AON``
=======================  ===============================  ===============================  ===========
Workload                 0.249 + 0.392 = 0.641%           0.631 + 0.439 = 1.070%           0.144%
BIST                     0.352 + 0.321 = 0.673%           0.853 + 0.381 = 1.233%           0.145%
BIST, first 620 cycles   0.417 + 0.326 = 0.743%           0.992 + 0.398 = 1.390%           0.145%
=======================  ===============================  ===============================  ===========

The slice's worst drop falls in BIST although its power rises. The current that BIST adds
is drawn by the SRAMs, away from the workload's worst point at the slice's west edge
(``hold12009``), and the unnamed gates and the line buffers' logic draw 3.9 mW less than
in the workload. The top's ``VSS`` item fails sign-off's limit of 0.8% in both BIST runs
(0.85267% and 0.99242% at ``_14337_``, in the channel south of ``u_slice1``), a limit that
sign-off applies at whatever power it is given.

Conclusion
----------

The workload run stands for the requirements' peak workload, a textured moving scene at
2,000 fps with every lane and SRAM active, within the factor of 1.25 at both levels, but
it is not the highest power that the block can draw. In frames and whole runs, the
highest figure is that of frames 5 to 7 of the static scene's four-frame window, 85.83 mW a slice
and 383.9 mW at the top, 5.5% and 4.9% over the workload and well within the factor of
1.25. The matched frames of the workload itself draw 2.6% more than its mean.

Memory BIST while the pixel stream goes on, which lies outside the requirements'
definition, is the peak. The slice draws 115.04 mW over
the March test (41% over the workload, 13% over 1.25 times it) and 136.22 mW over its
first 620 cycles (67% over, 34% over 1.25 times it). The top draws 518.2 and 603.6 mW,
42% and 65% over. The factor of 1.25 does not cover BIST. Measured at these powers, the
static drop still meets the budget of 2.0% a rail: 1.39% on ``VSS`` and 0.74% on
``VDD_SW`` at the highest. Each level also stays within 1.0%, the top's ``VSS`` by less
than 0.01%.

These BIST figures are high by up to the line buffers' functional share. In BIST the
line buffers keep their functional enables (``A_MEN`` 95%) from the stream, and the power
check charges those accesses as well, because the SRAMs' Liberty conditions their
``A_CLK`` power on ``A_MEN``, ``A_REN`` and ``A_WEN`` alone. The kit's SRAM model takes
every control from the BIST port while ``A_BIST_EN`` is high, so these accesses do not
take place. Less the line buffers' workload figure (17.37 mW), the slice would draw
about 97.7 mW over the March test (1.20 times the workload) and 118.9 mW over its first
620 cycles (1.46 times).

BIST with the stream stopped
----------------------------

The slice testbench's ``idlebist`` run (``+scene=workload +slice=0 +event=idlebist``,
commit ``e1fadb6``) runs memory BIST after the reset and before the first pixel row,
with every input idle, and then streams two frames. Two copies of
``signoff/mfe_slice.toml`` under ``build/power_idle/`` name that run and a window in
their ``[power]`` tables, as above, and ran beside each other with ``--only
parasitics,power,ir -j 3`` on the working tree's layouts (equal to clean checkout E's).
The BIST started at cycle 61 and ended 2,566 cycles later. The windows start 7 cycles
into it, as for the runs in traffic:

==============================  =======  ======  ======  ======  =======  ==========
Output folder                   from_ns  to_ns   Cycles  mW      Ratio    Ratio to
                                                                 (81.39)  84.61 mW
==============================  =======  ======  ======  ======  =======  ==========
``slice_idle_bist_march``       449      16,832  2,540   93.82   1.153    1.109
``slice_idle_bist_first620``    449      4,448   620     114.24  1.404    1.350
==============================  =======  ======  ======  ======  =======  ==========

The 84.61 mW are the slice testbench's workload run, which the sign-off runs now use.
By unit (``scripts/power_summary.py``), the March window draws 34.14 mW in the map
SRAMs, 14.43 mW in the line buffers, 11.69 mW in the clock tree, 11.43 mW in the idle
lanes and 9.00 mW in the matcher. ``A_BIST_EN`` is high in the whole of both windows,
and the line buffers' ``A_BIST_MEN`` in 24.956% of the March window and 100% of the
first 620 cycles. Line buffers 1 and 2 keep ``A_MEN`` and ``A_REN`` high in 100% of both
windows, although no pixel arrives: the line buffer reads both older rows in every cycle,
whether or not a beat is valid, and the power check charges those reads: 6.83 mW each
over the March window, against 0.77 mW for line buffer 0, whose functional enables are
low, as it charges the functional accesses in traffic above.

The static drop at these powers stays below the slice's drop at the workload:

==========================  ==========  =======
Window                      ``VDD_SW``  ``VSS``
==========================  ==========  =======
Workload (sign-off run)     0.41%       0.49%
BIST, stream stopped        0.33%       0.38%
BIST, first 620 cycles      0.33%       0.43%
==========================  ==========  =======

The top bench's ``power`` run now ends with BIST with the stream stopped (commit
``94987f8``): after the last row, the fault is cleared, the slices power up with no row in
flight, and BIST runs through the TAP. The run passes on the RTL in 488,701 cycles. A copy
of the bench that leaves ``PWR_FAULT`` set before that power-up (``build/idle_bad``, not
committed) fails it with ``pwr_en did not rise after PWR_REQ was set`` and ``BIST status
140000000 with the stream stopped, expected done with no failing SRAM``. Its ``bist_busy`` rose at 3,130,556 ns and fell at
3,147,114 ns, as a probe outside both benches showed (``build/bist_probe``). The windows
were placed as for the first BIST of ``power`` (9 cycles after the rise, 2,540 and 620
cycles long), in two copies of ``signoff/mfe_top.toml`` under ``build/power_idle_top/``
whose ``[power]`` tables name ``test=power``, the window and the slice's stream-stopped
figure as ``macro_mw``. They ran side by side with ``--only parasitics,power,ir -j 3`` on
the working tree's layouts, the ones of clean checkout F:

===============================  =====================  ==========  =========  =============  =============
Output folder                    Window (ns)            Top's own   Total mW   Ratio to       Ratio to
                                                        mW                     366.02 mW      378.89 mW
===============================  =====================  ==========  =========  =============  =============
``top_idle_bist_march_ir``       3,130,614 to           53.28       428.56     1.171          1.131
                                 3,146,998
``top_idle_bist_first620_ir``    3,130,614 to           54.02       510.98     1.396          1.349
                                 3,134,613
===============================  =====================  ==========  =========  =============  =============

The slices count at 93.82 and 114.24 mW, the slice's own figures for the same windows. The
366.02 mW are the top bench's workload with slices at 81.39 mW, the reference of the
tables above, and the 378.89 mW the top's sign-off run with slices at 84.61 mW. The top's
own power falls from 58.01 and 58.67 mW in traffic to 53.28 and 54.02 mW, and the two
table SRAMs draw 8.53 and 8.87 mW each with ``A_BIST_MEN`` high in the whole window. The
totals fall just under the bound given here before (433.3 and 515.6 mW), which had taken
the top's own power in traffic.

The top's static drop at these powers, and the sum with the slice's drop for the same
windows:

==========================  ================  ============================  ============================
Window                      ``VDD_AON``       ``VDD_SW``, top + slice       ``VSS``, top + slice
==========================  ================  ============================  ============================
Workload (sign-off run)     0.14%             0.26 + 0.41 = 0.67%           0.65 + 0.49 = 1.14%
BIST, stream stopped        0.145%            0.287 + 0.33 = 0.62%          0.711 + 0.38 = 1.09%
BIST, first 620 cycles      0.145%            0.350 + 0.33 = 0.68%          0.846 + 0.43 = 1.28%
==========================  ================  ============================  ============================

The first 620 cycles' run fails the top's ``VSS`` item at the power it was given
(``0.84608 % (at most 0.8), 10.2 mV at _14337_``, in the channel south of ``u_slice1``,
where the workload's and the BIST-in-traffic worst points lie too). The drop stays within
1.0% a level and 2.0% a rail. With the stream stopped the March test as a whole draws 1.17
times the top bench's workload and its first 620 cycles 1.40 times, so the factor of 1.25
covers the first and not the second.

Not measured
------------

* Glitch power. The activity comes from a simulation without cell delays.
* The reversed slices. Each slice run takes the activity of ``u_slice0``, and the top
  counts every slice at that figure.
* Peaks shorter than the windows above, within a frame or a row, apart from the first
  620 cycles of BIST.
* The BIST runs of ``resets`` by themselves (the whole run draws 34.87 mW), and the second
  BIST of ``power``, which runs across a frame start in a first window. Both run the same
  March test as the first BIST of ``power``.
* The map and table SRAMs' functional power. At enables near 1% the power check gives
  3 uW a map SRAM and 28 uW a table SRAM, well below what 1% of accesses at the Liberty's
  50 to 73 pJ would draw (about 0.08 mW each). The difference is under 1 mW a level.
* The top's ``ir`` check at the BIST's power was run with the slices as ``macro_mw``
  figures, which spread each slice's current over its supply pins as the workload's
  sign-off run does.
