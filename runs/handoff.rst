Hand-off views
==============

The hand-off gives chip integration every view of both levels: the top ``mfe_top`` as
one hard block, and the slice ``mfe_slice`` that it holds four times. The views are
written from the final layouts and from the last whole sign-off run of each level, and
each view is checked against the layout or the timing that it stands for.

Building the views
------------------

You build the views and their checks with::

    make handoff
    make test-handoff

``make handoff`` reads the top's layout from ``$(TOP_STAGES)/final`` (``build/mfe_top_wide``
for the wide floorplan), the slice's from ``build/mfe_slice/final`` and
``build/mfe_slice/views``, and sign-off's results from ``build/signoff/mfe_top`` and
``build/signoff/mfe_slice``. It never starts the layout flow or sign-off. Their files are
hashed, copied into ``build/handoff_work/copy`` and read from there, because other builds
write to the same folders. When a layout is rebuilt, its whole sign-off run must be
repeated before the hand-off passes, since the run check compares the layout with the
content that sign-off judged. The views go to ``build/handoff``, with ``manifest.tsv``
listing each file, its size, its sha256, the stage or run that wrote it and the last
line of its check. Logs, timing sessions and check reports stay in ``build/handoff_work``.
Every check writes its report even when it fails, so the whole set is built, and the
make call fails at the end if any check failed. From an empty work folder the run took
2.5 minutes at 4 threads.

``make test-handoff`` runs the ten bad cases ``tests/cases/handoff_*``, one or more for
each check. All ten fail as they must (``10 passed, 0 failed``). The case
``handoff_sdc_port_unconstrained`` times the delivered top, so it needs a finished hand-off.

This run was built from the wide floorplan: ``mfe_top.def`` sha256 43432c21b400 and
``mfe_slice.def`` 9500241a5ffd, the contents that the sign-off runs ``mfe_top`` (OPEN on
``levels``) and ``mfe_slice`` (OPEN on its mutant score) judged.

Views
-----

======================================================  ==============  ========================================
File in ``build/handoff``                                Size            Check
======================================================  ==============  ========================================
``mfe_top.gds``                                         114,751,036 B   GDS merge: PASS
``mfe_slice.gds``                                       49,267,636 B    GDS merge: PASS
``mfe_top.lef``                                         259,712 B       LEF against GDS: PASS
``mfe_slice.lef``                                       141,520 B       LEF against GDS: PASS
``mfe_top_slow.lib``, ``_typ.lib``, ``_fast.lib``       1.59-1.61 MB    model against routed: PASS, each corner
``mfe_slice_slow.lib``, ``_typ.lib``, ``_fast.lib``     1.01-1.02 MB    model against routed: FAIL, each corner
``mfe_top.v``, ``mfe_top_lvs.v``                        3.0, 8.4 MB     netlists: PASS
``mfe_slice.v``, ``mfe_slice_lvs.v``                    5.4, 11.1 MB    netlists: PASS
``mfe_top_slow.spef``, ``_typ.spef``, ``_fast.spef``    38.5 MB each    sign-off run: PASS
``mfe_slice_slow.spef``, ``_typ.spef``, ``_fast.spef``  45.2 MB each    sign-off run: PASS
``mfe_top_MODE_CORNER.sdc``, 12 files                   5.8-6.2 kB      plain constraints: PASS, all 12
``mfe_slice_MODE_CORNER.sdc``, 9 files                  4.2 kB          plain constraints: PASS, all 9
``mfe_top.upf``                                         1,994 B         copied, not checked
``ir/mfe_top_ir.tsv``, ``ir/mfe_slice_ir.tsv``          0.7, 0.4 kB     sign-off run: PASS
``ir/LEVEL_RAIL.voltage.csv``, 5 files                  0.3 kB-6.0 MB   sign-off run: PASS
``ir/mfe_top_RAIL_drop.png``, 3 files                   5-41 kB         sign-off run: PASS
``manifest.tsv``                                        11 kB           written last
======================================================  ==============  ========================================

The checks are these scripts, each in ``scripts/``:

=============================  ====================================================================
Check                          A view passes when
=============================  ====================================================================
``handoff_check_gds.py``       the top cell is the level alone, each slice cell equals the slice's
                               own GDS and is placed as often as the DEF places it, and no cell is
                               empty but the kit's empty SRAM cells
``handoff_check_lef.py``       each pin rectangle lies on GDS shapes of its layer, each pin has a
                               label of its name inside, and every shape of Metal1 to TopMetal2 in
                               the GDS lies under the LEF's obstruction or pins
``handoff_check_netlists.py``  the netlist for simulation and timing holds every placed cell but
                               fill, decap, tap and antenna diodes, and the LVS netlist holds every
                               placed cell and the supply ports
``handoff_check_run.py``       the sign-off run is whole, its inputs hold the present DEF and GDS
                               by sha256, and it kept ``parasitics/`` and ``ir/``
``handoff_check_model.py``     every port's setup and hold slack on the model is within 0.020 ns of
                               the routed level's
``handoff_check_sdc.py``       see Constraints below
=============================  ====================================================================

The top's abstract is written by the place-and-route tool, which obstructs every used
layer over the whole outline. TopMetal2 carries nothing but the three supplies, so its
obstruction is taken out and every TopMetal2 shape becomes a port of its supply pin: the
five taps of each rail, where sign-off's IR analysis feeds the rails, and the straps and
buses between them (29 more ports on ``VDD_AON``, 14 on ``VDD_SW``, 18 on ``VSS``). A chip
can join the supplies anywhere on them and route TopMetal2 between the straps. Metal1 to
TopMetal1 are obstructed.

Timing models against the routed levels
---------------------------------------

Each Liberty view is written in a session of its own with one corner loaded, from the
level's flow constraints as read with every ``set_driving_cell`` taken out. The top's
views read the slice's delivered view of the same corner and sign-off's parasitics. The
check then times the same port constraints twice at each corner: on the routed level
with sign-off's parasitics, and on a netlist that holds one instance of the model. Both
sides give the worst setup and hold slack at every port, and the model must agree within
0.020 ns, well under the 0.050 ns hold uncertainty of the constraints. The table gives
the range of model minus routed slack in ps.

=========  ======  ============  ============  ============  ============  ======
Level      Corner  Input setup   Input hold    Output setup  Output hold   Result
=========  ======  ============  ============  ============  ============  ======
mfe_top    slow    -0.1 to 0.1   -0.1 to 0.1   -8.7 to 0.5   -4.5 to 0.6   PASS
mfe_top    typ     -0.1 to 0.1   -0.1 to 0.1   -1.6 to 0.4   -2.5 to 0.3   PASS
mfe_top    fast    -0.1 to 0.1   -0.1 to 0.1   -1.4 to 0.3   -1.9 to 0.2   PASS
mfe_slice  slow    -69 to -26    +35 to +77    +55 to +92    -81 to -50    FAIL
mfe_slice  typ     -70 to -43    +46 to +77    +64 to +94    -87 to -59    FAIL
mfe_slice  fast    -66 to -39    +43 to +73    +64 to +93    -89 to -59    FAIL
=========  ======  ============  ============  ============  ============  ======

The top's 468 compared ports agree within 8.7 ps. Four top ports are shown and not
judged, because their only constraint is ``set_max_delay -ignore_clock_latency``, which a
Liberty model cannot carry. The model times them against the block's clock tree instead.
At the slow corner:

=========  ===================  =================
Port       Routed setup slack   Model setup slack
=========  ===================  =================
rst_n      1.736 ns             3.719 ns
pwr_ok     3.630 ns             5.683 ns
trst_n     4.866 ns             5.364 ns
pwr_en     3.854 ns             1.676 ns
=========  ===================  =================

``scan_en`` and ``test_mode`` have no timed path on either side, since the flow
constraints hold them false (every mode holds them by case analysis).

The slice's views fail on every port by 26 to 94 ps. They were written by
``abstract-slice`` on the slice flow's own extraction, and against that extraction the
same check passes within 2.4 ps at all three corners. The slice's final stage extracts
with the platform's cut resistance, a tenth of the kit's, where the top's final stage and
sign-off take the kit's (20 ohm for Via1 to Via4). With the kit's values the mean clock
arrival at the slice's registers is 64 ps later at slow (1.4773 against 1.4132 ns), so
the views read input hold and output setup too good by up to 77 and 94 ps. The top's sign-off timed the slices through these views.

Constraints
-----------

The mode constraints count every port budget from the clock's mean arrival at the
block's registers, through ``at_mean_arrival`` of sign-off's helper, which names the
register nearest that mean as ``-reference_pin``. ``scripts/handoff_sdc.tcl`` runs each
mode's SDC in a Tcl interpreter whose SDC commands only record their arguments, and
writes every recorded command back as plain SDC with the comments that stood above it.
Each reference becomes a number from the reference register's arrival at one corner:
input delays add its late arrival for ``-max`` and its early arrival for ``-min``, and
output delays take off its early arrival for ``-max`` and its late arrival for ``-min``.
``scripts/handoff_clock_arrival.tcl`` measures the arrivals on the routed level with
sign-off's parasitics, with the mode's own SDC read as sign-off reads it. The latency at
slow is more than twice that at fast, so no one number serves every corner, and each mode
has a file for each corner. The arrivals are the same in every mode:

=========  =======  ======  =========  ======================================================  ==========  =========
Level      Clock    Corner  Registers  Reference register                                      Early (ns)  Late (ns)
=========  =======  ======  =========  ======================================================  ==========  =========
mfe_top    clk_pix  slow    3856       ``u_threshold.port_din[0][30]$_DFFE_PP0P_``             2.0906      2.3107
mfe_top    clk_pix  typ     3856       ``u_collector.reply_mem[0][10]$_DFFE_PP0P_``            1.3295      1.4694
mfe_top    clk_pix  fast    3856       ``u_collector.skid_word[23]$_DFFE_PP0P_``               0.8981      0.9926
mfe_top    tck      slow    90         ``u_tap.dr[5]$_DFFE_PN0P_``                             0.5587      0.6175
mfe_top    tck      typ     90         ``u_tap.status_copy[2]$_DFFE_PN0P_``                    0.3536      0.3908
mfe_top    tck      fast    90         ``u_tap.dr[1]$_DFFE_PN0P_``                             0.2407      0.2661
mfe_slice  clk_pix  slow    5056       ``u_matcher.neighbour_high[10]$_DFFE_PN0P_``            1.4034      1.5511
mfe_slice  clk_pix  typ     5056       ``u_lane[6].u_filter.product_high_a[3][14]$_DFF_PN0_``  0.9143      1.0105
mfe_slice  clk_pix  fast    5056       ``u_matcher.border_end[5]$_DFFE_PN0P_``                 0.6314      0.6978
=========  =======  ======  =========  ======================================================  ==========  =========

The means over the registers are 2.2007, 1.3994 and 0.9454 ns for the top's ``clk_pix``,
0.5879, 0.3722 and 0.2534 ns for ``tck``, and 1.4773, 0.9624 and 0.6646 ns for the
slice. Registers are those on the clock's rising edge, SRAMs, the slices, clock gates and
dividers left out, as the helper counts them. Each file states its own figures in its
header.

``scripts/handoff_check_sdc.py`` passes a file when it holds SDC commands alone (no
variable, no ``source``, no helper), when the place-and-route tool reads it with the
delivered netlist and SPEF without a warning, and when every port has a port delay or a
timed path, is held constant, or reaches no cell. It then times the mode's own SDC and the
plain file on the routed database at that corner. Input slacks agree within 0.1 ps in all
21 files. Output slacks are lower by up to 0.200 ns on the top (``scan_out[0]`` hold at
slow) and 0.109 ns on the slice, and never higher: a number cannot carry the common-path
pessimism that the timer removes between the launching register and a reference register.

In ``sw_off`` the 16 slice scan inputs keep their port delays but reach only closed input
gates, and the 16 slice scan outputs are clamped to 0. The slice's ``nb_n_in[16]`` and
``nb_s_in[16]`` reach no cell.

IR drop
-------

Sign-off's ``ir`` check solves each rail statically at the workload's power, with the
rail fed at its five TopMetal2 taps on the top and at its TopMetal1 pins on the slice.
Static drop is the grid's resistance times the current, so it scales linearly with power,
and the columns at 1.25 times the power are the drop times 1.25. ``scripts/handoff_ir.py``
reads each rail's pin voltages and checks the worst against the log of the run. Each
level's share is 0.8% at the workload's power (1.0% at 1.25 times it), and the two levels
together may take twice that. The rows "into slice" add the slice's own worst drop to the
top's worst drop at a slice's pins, which is what a slice cell sees.

=============  =======  ======  ======  ===========================================  ======  =====
Level          Rail     Power   Drop    Worst pin (x, y in um)                       x1.25   Limit
=============  =======  ======  ======  ===========================================  ======  =====
mfe_top        VDD_AON  42 mW   0.108%  ``clkbuf_0__00734_`` (225, 2121)             0.135%  0.8%
mfe_top        VDD_SW   326 mW  0.252%  ``u_slice1``'s pin (1670, 1818)              0.314%  0.8%
mfe_top        VSS      368 mW  0.593%  ``u_collector.skid_word[25]`` (1855, 1437)   0.741%  0.8%
mfe_slice      VDD_SW   81 mW   0.392%  ``clkbuf_leaf_244_clk_pix`` (179, 83)        0.491%  0.8%
mfe_slice      VSS      81 mW   0.439%  ``hold12009`` (11, 79)                       0.549%  0.8%
into slice     VDD_SW   -       0.644%  ``u_slice1``'s pin, then inside the slice    0.805%  1.6%
into slice     VSS      -       0.978%  ``u_slice2``'s pin, then inside the slice    1.223%  1.6%
=============  =======  ======  ======  ===========================================  ======  =====

Every rail is within its share. Into a slice, ``VSS`` takes 0.98% (1.22% at 1.25 times
the power), a little under the 1.03% (1.29%) that the specification's margins table
finds by adding the two levels' worst drops, since the top's worst ``VSS`` pin is not at
a slice.

The drop maps of the top's rails (``runs/handoff_mfe_top_VDD_AON_drop.png``,
``_VDD_SW_drop.png`` and ``_VSS_drop.png``, copied from this run by ``make
handoff-pictures``) show each instance pin's drop on the outline.
The top's analysis sees each slice as one pin, so the ``VDD_SW`` map holds four points.

Failed or unchecked
-------------------

* In this first run the slice's Liberty views failed the model check at every corner,
  as described above. The two runs below fixed this.
* The netlists for simulation and timing leave out the antenna diodes, but
  sign-off's SPEF holds their pins: timed on ``mfe_top.v`` the 1,231 diode pins are
  reported missing (the timer stops after 1,000 warnings) and their load is lost, which
  moved a port slack by up to 14 ps against the routed database. The slice has 20.
* Shapes of the top reach past its outline on the north and south edges, by up to
  0.63 um on TopMetal1 (the ``VSS`` straps' via stacks on the edge rails). The LEF's
  obstruction follows them, so it extends past ``SIZE``.
* The top's model leaves out the false path through ``u_slice*/scan_en`` (the tool warns
  that a model cannot hold exceptions with ``-through``), and it holds no arc for
  ``scan_en`` and ``test_mode``.
* The UPF is copied and not checked against the netlist or the LEF.
* The parasitics and IR results are sign-off's own, from runs that judged the present
  DEF and GDS. Sign-off kept the voltages at instance pins only, so no map of the slice's
  interior at the top level exists.

Run on the data-flow floorplan
------------------------------

``make handoff THREADS=4`` was run again on the top of run record 5
(``build/mfe_top_dataflow``) and its whole sign-off run, and on the slice after its final
extraction took the kit's cut resistance (the first open item above). It wrote 44 files
(437 MB) and every check passed but the slice's timing model at the slow and typical
corners:

========  ============================================  ================================
Level     Model against routed (model minus routed)     Result
========  ============================================  ================================
top       within 8.5 ps at slow, 4.8 at typical, 2.2    PASS at every corner
          at fast
slice     up to 50 ps (``scan_en`` setup) and 42 ps     FAIL at slow (19 ports) and
          (``nb_s_in[11]``) at slow, 32 ps at typical   typical (4 ports), PASS at fast
========  ============================================  ================================

The slice's views now come within 50 ps of its timing on sign-off's parasitics, against
94 ps before. The rest is the difference between the flow's extraction and sign-off's,
whose coupling capacitance the flow does not split the same way. The manifest therefore
ends ``manifest: FAIL, 52 files, 2 misses`` and ``make handoff`` fails, which stays open
until the slice's views are written from sign-off's own parasitics.

Slice views from sign-off's parasitics (release 1.0)
----------------------------------------------------

The hand-off now writes the slice's three Liberty views itself, each corner in a session
of its own, from sign-off's parasitics of that corner (``flow/handoff.mk``), and no longer
copies the flow's views. The top's views and checks read these. ``make handoff
THREADS=4`` then ran in the clean checkout of release 1.0 (run record ``release_1_0``),
after ``make signoff``, in 132 s. It wrote 44 files (437 MB), and every check passed:
``manifest: PASS, 52 files, 0 misses``. ``make test-handoff`` in the same checkout gave
``10 passed, 0 failed``.

=====  =============================================  ======================
Level  Model against routed (model minus routed)      Result
=====  =============================================  ======================
top    within 8.5 ps at slow, 4.8 at typical, 2.2     PASS at every corner
       at fast
slice  within 2.6 ps at slow, 2.1 at typical, 0.9     PASS at every corner
       at fast
=====  =============================================  ======================

The top was laid out against the flow's own slice views, which stay up to 50 ps off the
slice's timing on sign-off's parasitics at the slow corner (the run before). Its sign-off
now reads views written the same way as the hand-off's, from the slice's sign-off
parasitics (run record ``top_signoff_views``), and the flat timing of both netlists reads
each level's sign-off parasitics too (run record ``flat_timing``, run F), where the slices'
boundaries keep +0.414 ns of setup and +0.217 ns of hold. Before that change, the flat
timing read the flow's extraction.

Hand-off in clean checkout E
----------------------------

``make handoff THREADS=6`` ran again in clean checkout E (run record ``clean_signoff_3``,
commit ``658b283``), after its ``make signoff`` and release runs, in 127 s, and ``make
test-handoff`` followed. The layouts are release 1.0's; the slice's views are written one
corner per session from the slice's sign-off parasitics, and the recorded power and drop
maps are now those of the runs at 84.61 mW a slice and 378.89 mW for the top. Every check
passed: ``manifest: PASS, 52 files, 0 misses``, and ``make test-handoff`` gave ``10 passed,
0 failed``.

=====  =============================================  ======================
Level  Model against routed (model minus routed)      Result
=====  =============================================  ======================
top    within 8.5 ps at slow, 4.8 at typical, 2.2     PASS at every corner
       at fast
slice  within 2.6 ps at slow, 2.1 at typical, 0.9     PASS at every corner
       at fast
=====  =============================================  ======================

Each slice view agrees with the routed slice at its own corner, fast included, so the fast
view does not carry the slow corner's clock-to-output. The static drops that the hand-off
reports (at the workload's power, and at 1.25 times it):

==========================  ==================  ==================
Rail                        Workload            1.25 times
==========================  ==================  ==================
Slice ``VDD_SW``            0.41%               0.51%
Slice ``VSS``               0.49%               0.61%
Top ``VDD_AON``             0.14%               0.18%
Top ``VDD_SW``              0.26%               0.32%
Top ``VSS``                 0.65%               0.82%
``VDD_SW`` into a slice     0.66%               not reported
``VSS`` into a slice        1.08%               not reported
==========================  ==================  ==================

Hand-off from clean checkout I
------------------------------

With the top's stages now in ``build/mfe_top``, ``make handoff THREADS=6`` ran in clean
checkout I (commit ``ef1d242``, run record ``clean_signoff_7``) after its sign-off runs, in
85 s of wall time, followed by ``make test-handoff``. It wrote 44 files (437 MB) and every
check passed: ``manifest: PASS, 52 files, 0 misses``, and ``10 passed, 0 failed``. The
model differences (top within 8.5 ps at slow, 4.8 at typical and 2.2 at fast; slice within
2.6, 2.1 and 0.9 ps) and the drops in the table above are the same as the run before,
whose layouts are the same to the bit.

Hand-off from clean checkout K
------------------------------

After the port mends and the top's new layout (top run record 6), ``make handoff
THREADS=6`` ran in clean checkout K (commit ``24c1ddf``, run record ``clean_signoff_8``)
after its sign-off runs, in 2.1 minutes, followed by ``make test-handoff``:
``manifest: PASS, 52 files, 0 misses`` and ``10 passed, 0 failed``. The top's models lie
within 7.6 ps of its netlist at slow, 6.0 at typical and 2.2 at fast; the slice's
differences are those above. The drops at the workload and at 1.25 times it are top
``VDD_AON`` 0.15% (0.18%), ``VDD_SW`` 0.26% (0.32%) and ``VSS`` 0.64% (0.80%), and
``VDD_SW`` and ``VSS`` into a slice 0.67% and 1.08%; the slice's own are as above. The
top's LEF and pin positions changed with the layout: the east middle pins and the south
pins moved within their ranges (pin map).
