Top sign-off on the slice's sign-off views
==========================================

The top's sign-off times each of the four slices through the slice's Liberty views. Until
now these were the flow's views from ``make abstract-slice``, written from the flow's own
extraction, which put up to 50 ps on 19 slice ports at the slow corner against the routed
slice with sign-off's parasitics (run record ``handoff``, run on the data-flow floorplan).
``make signoff-top`` now first writes a second set of views in
``build/mfe_slice/signoff_views``, and ``signoff/mfe_top.toml`` gives sign-off these. Each
corner is written in a session of its own by ``flow/common/timing_view.tcl`` from the
routed slice database, the views SDC and the slice sign-off run's SPEF of that corner. The
top's layout stages keep reading the flow's views, so the top's layout does not change.

The views are layout steps like the others in the Makefile. They run again only when the
content of an input changes, and their SPEF waits for ``signoff-slice``, which writes it.
``make ... -o signoff-slice`` writes them from the slice's run as it stands. The hand-off
keeps its own copy of the same step in ``flow/handoff.mk``. It reads only hashed copies of
the layouts and sign-off runs and never starts the layout flow or sign-off, and taking
these views as prerequisites would break both rules.

What was run
------------

The views were built from the working tree's results, without a new slice sign-off or
layout run::

    make THREADS=4 -o signoff-slice -o build/mfe_slice/final/mfe_slice.odb \
        -o build/mfe_slice/views/mfe_slice.sdc build/mfe_slice/signoff_views/mfe_slice_{slow,typ,fast}.lib
    signoff run signoff/mfe_top.toml --only timing --out build/signoff_views_top -j 4

The three sessions took 5 s together. They read ``mfe_slice.odb`` (sha256 1a3823630786),
the database that the flow's views were written from, and the parasitics of the slice's
whole run ``mfe_slice`` (SIGNOFF PASS). The views are equal to the bit to the hand-off's
``build/handoff/mfe_slice_*.lib`` (slow 76bf7757c61c, typ 990a97a086d6, fast 1aa23e71514c),
whose model check passed within 2.6 ps at every corner.

Against the flow's views, the delay and constraint tables of the 310 ports differ as
follows, new minus old. A script kept with the views in the build folder compared the
1,242 tables point by point, the flow's table interpolated where the grids differ.

======  ==============  ===============  ====================================================
Corner  Ports > 5 ps    Ports > 20 ps    Largest
======  ==============  ===============  ====================================================
slow    288             11               -52.7 ps ``scan_en`` setup, +43.6 ps ``nb_s_in[11]``
                                         setup, +40.4 ps ``clk_pix`` minimum period
typ     183             4                -38.6 ps ``clk_pix`` minimum period, -31.9 ps
                                         ``scan_en`` setup
fast    16              1                -24.1 ps ``clk_pix`` minimum period, -18.5 ps
                                         ``scan_en`` setup
======  ==============  ===============  ====================================================

Top timing before and after
---------------------------

The timing run passed all eight of its checks (``SIGNOFF PARTIAL``, 8 passed, 194 s). The
worst setup and hold slack of every mode and corner, in ns, is the same as in the last
whole run ``mfe_top`` (run record ``signoff_excerpts``), which read the flow's views:

======  ======  ====================  ====================
Mode    Corner  Setup before / after  Hold before / after
======  ======  ====================  ====================
func    slow    +0.148 / +0.148       +0.281 / +0.281
func    typ     +1.343 / +1.343       +0.174 / +0.174
func    fast    +2.014 / +2.014       +0.104 / +0.104
sw_off  slow    +0.148 / +0.148       +0.281 / +0.281
sw_off  typ     +1.343 / +1.343       +0.174 / +0.174
sw_off  fast    +2.014 / +2.014       +0.104 / +0.104
shift   slow    +1.284 / +1.284       +0.281 / +0.281
shift   typ     +3.315 / +3.315       +0.174 / +0.174
shift   fast    +4.382 / +4.382       +0.104 / +0.104
mbist   slow    +0.148 / +0.148       +0.281 / +0.281
mbist   typ     +1.343 / +1.343       +0.174 / +0.174
mbist   fast    +2.014 / +2.014       +0.104 / +0.104
======  ======  ====================  ====================

The figures are the run's ``setup_slack_*`` and ``hold_slack_*``. None of these paths
touches a slice. The worst setup runs from ``pix_valid`` to ``u_ingress.in_beat[1]`` (from
``rst_n`` in ``shift``), and the worst hold from a ``u_threshold`` register to an SRAM's
data or mask input. Of the 93 slack items, only the slices' minimum period and pulse width
moved:

=====================  ===============  ===============
Item                   Before (ns)      After (ns)
=====================  ===============  ===============
min_period slow        +0.0715          +0.0312
min_period typ         +2.5441          +2.5827
min_period fast        +3.8608          +3.8849
=====================  ===============  ===============

These are the slack of ``u_slice0/clk_pix`` in ``func``, ``sw_off`` and ``mbist``. In
``shift`` it moved by the same amounts (+33.622 to +33.581 ns at slow), and the pulse width
slack moved by 2 ps at most.

The minimum period at slow is now 6.419 ns against the 6.45 ns clock. Its margin of
31 ps matches the slice's own worst setup at slow in run ``mfe_slice`` (+0.032 ns, from
``u_matcher.running`` to ``u_matcher.column_head[3]``), which the flow's view gave as 72 ps.

A session of the timer outside sign-off read the same top database, SPEF and ``func``
constraints, once with each set of views, and gave the worst slack of the paths into and
out of the slices in ns, before / after. These are not sign-off figures.

======  ===============  ===============  ===============  ===============
Corner  Setup into       Setup out of     Hold into        Hold out of
======  ===============  ===============  ===============  ===============
slow    +0.393 / +0.385  +1.542 / +1.550  +0.774 / +0.783  +0.689 / +0.679
fast    +3.618 / +3.618  +3.901 / +3.900  +0.215 / +0.218  +0.299 / +0.297
======  ===============  ===============  ===============  ===============

Not run and open
----------------

* The top's whole sign-off was not run again. ``build/signoff/mfe_top`` stays the record of
  the last whole run, made on the flow's views, and the next ``make signoff`` reads the new
  views.
* The slice's sign-off and both layouts were not run again. ``make handoff`` and ``make
  test-handoff`` were not run, since ``flow/handoff.mk`` is unchanged. ``make -n signoff``
  and ``make -n handoff`` parse, and ``make check-tools`` passes.
* The slice's minimum period at slow keeps 31 ps, the slice's own setup margin.
* Flat timing read the flow's SPEF of both levels when this run was made. It now reads
  each level's sign-off parasitics (run record ``flat_timing``, run F).

One corner a session, checked again
-----------------------------------

With several corners loaded, a block's fast view can take the slow corner's
clock-to-output, which hides hold misses at the top. Both sets of slice views are written
one corner a session (``VIEW_CORNERS`` in the ``Makefile``, one ``timing_view.tcl`` session
for each). In clean checkout G (run record ``clean_signoff_5``), the log of each session in
``build/mfe_slice/views`` and ``build/mfe_slice/signoff_views`` reads only its own corner's
cell and SRAM Liberty, and the first point of the ``flg_valid`` clock-to-output table in the
sign-off views is 1.970 ns at slow and 0.864 ns at fast, so the fast view carries the fast
delays. The check was a reading of those files on 2026-12-27, with no new run.
