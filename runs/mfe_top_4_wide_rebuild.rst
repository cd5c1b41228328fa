Top run 4: the wide floorplan as the default build
==================================================

The wide floorplan of run 3 became the top's default build (``build/mfe_top_wide``;
``TOP_VARIANT=plan`` builds the plan's floorplan in ``build/mfe_top``). This run rebuilt it
from a new netlist, after the slice reset's test bypass became a library multiplexer, and
took it through a whole sign-off run (``mfe_top``). You rebuild it with::

    make gds-top THREADS=8

Overflow after a small netlist change
-------------------------------------

The new netlist differs from run 3's in a handful of cells, and its first global route
left 1,474 gcell edges over capacity (1,243 after repair), against 39 (0) in run 3. The
congestion report put them at the middle of the east edge::

    ('H', 3100, 1600, '0') 78      gcells by direction, x and y bin (100 um), capacity
    ('V', 3200, 1500, '19') 24
    ('V', 3200, 1300, '19') 19

The nets there are the collector's: FIFO enables, resets and lane words running north and
south in the 120 um east column between y = 1,200 and 1,800 um, beside the output pins,
and horizontal detours over the slices' east ends, where no layer is free. Placement
driven by routability gave the same route. The east column was widened to 160 um, with
its supply bars over its full width; the first global route then left 16 edges and the
repaired one none. The die is 3322.24 x 2903.04 um.

Long wires that only sign-off saw
---------------------------------

Run 3 missed setup at sign-off by 0.145 ns on a 2 mm wire that the flow timed as met. The
flow's extraction and sign-off's read the same capacitance on it but not the same
resistance:

============================  ==========  ===========  ==========
Extraction of ``net8283``     Resistance  Ground cap   Coupling
============================  ==========  ===========  ==========
Flow, run 3                   1,232 ohm   170 fF       244 fF
Sign-off                      4,845 ohm   211 fF       192 fF
Flow, cuts at 20 ohm          4,804 ohm   170 fF       244 fF
============================  ==========  ===========  ==========

The platform's wire calibration sets every cut to a tenth of the technology LEF's
resistance (2 ohm for Via1 to Via4 in place of 20), and sign-off takes the LEF's. The
detailed-route stage's repair and the final extraction now set each cut to the LEF's
value (``cut_resistance`` in the top's settings). The estimates before routing keep the
calibration.

With that, the flow's final report showed what sign-off had seen, and more:

- Recovery missed by 0.102 ns below a branch of the reset tree in the west column. Repair
  had strung twelve ``sg13g2_buf_1`` in series to the 440 pixel and ingress registers of a
  400 um stretch, and shrunk the branch buffer itself to ``buf_1``. The branch buffers are
  now kept as built, and the top does not use ``buf_1``.
- A clamp of drive 1 drove 302.5 fF over 960 um to its load (sign-off's limit 300 fF).
  Repair leaves the nets of kept cells alone, so placement now puts a ``buf_4`` behind each
  of the 249 clamps whose loads lie over 300 um away.
- ``pwr_ok`` again met logic with no buffer. The global-route stage buffers every input
  port that drives a gate, and keeps all port buffers through the routed repair.
- The flat timing check found the pixel input registers 0.015 ns short of hold, where the
  flat view's mean clock arrival is earlier. The flow keeps 0.35 ns more hold on the pixel
  inputs than their budget asks.

The routed repair works on parasitics of its own, which read two paths about 0.2 ns
better than the final extraction: the clamp enable through ``u_clamp_out3.g_bit[61]`` to
the collector's ``flag_sof`` (-0.082 ns) and a threshold write to the north table
(-0.055 ns). A larger repair margin changed nothing. A new stage, ``eco``, extracts the
routed database as final.tcl does, repairs setup and hold on that extraction without
removing buffers, rebuilding logic or swapping pins, drops the wires of every net on a
new, resized or moved cell, and routes them again::

    eco: before, setup -0.112 ns, hold 0.101 ns
    eco: 1853 nets on changed cells to route again
    eco: 0 antenna violations after routing
    eco: after, setup 0.126 ns, hold 0.103 ns

Results
-------

================================  ==============  ==============  ==============
Step (func, slow setup)           Flow (ns)       Hold, fast      Sign-off
================================  ==============  ==============  ==============
Run 3, clamps at pins             +0.168          +0.093          -0.145 ns, 3 ends
Cuts at the LEF's resistance      -0.102          +0.103          not run
Branches kept, no buf_1           +0.240          +0.091          slack pass, 1 pin at 302.5 fF
Clamp buffers, pixel hold         -0.082          +0.103          not run
ECO stage                         +0.073          +0.103          see below
================================  ==============  ==============  ==============

The ECO build has no router marker and no antenna violation, and every mode meets in the
flow's final report (sw_off and mbist +0.073 ns, shift +1.673 ns, hold +0.278 ns at slow).

Sign-off
--------

The first whole run (on the ECO build) failed on two items that the rebuild then fixed,
and left ``levels`` open:

- The kit's deck marked eight corners of two ``VDD_SW`` taps off the 5 nm grid
  (``topmetal2_pin_Offgrid`` at (731.87, 9.00) um and beside it). The taps were spread
  evenly along the south bus, and their centres fell between grid points. The grid now
  rounds each tap to the manufacturing grid; placement and routing came out the same.
- ``lvs`` could not judge the slice inside the top until the slice had its own run on the
  same GDS, and ``record`` needed the top's figures in ``runs/signoff.csv``.
- The supply check first read no power in the slices on ``VDD_SW`` (0.00%). The
  configuration now gives each slice its own run's 81.39 mW.

The last run (``mfe_top``, with ``--record``) is open on ``levels`` alone, since the
slice's own run is open on its mutant score::

    PASS  slack        93 of 93 items passed, 300 s
    PASS  ir           3 of 3 items passed, 665 s
    PASS  drc          3 of 3 items passed, 1359 s
    PASS  lvs          11 of 11 items passed, 1396 s
    PASS  mutants      2 of 2 items passed, 1635 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN mfe_top (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

=============================  =============================================
Figure                         Run ``mfe_top``
=============================  =============================================
Setup, every mode, slow        +0.102 ns (func, sw_off, mbist); shift +1.711 ns
Hold, fast                     +0.099 ns
Static drop                    ``VDD_AON`` 0.11%, ``VDD_SW`` 0.25%, ``VSS`` 0.59%
Power (typical, workload)      367.6 mW, of which the slices 325.6 mW
Clock                          latency 2.20 ns, skew 0.24 ns, slew 68 ps, port skew 0.091 ns
DRC, LVS, antenna, routing     pass (the kit's main deck, no extra rules, as at a release)
Mutants, coverage              28 of 30, 15 of 20 in control; lines 99.3%, branches 96.3%
=============================  =============================================

Every summary line of the run is in ``signoff_excerpts.rst``.

What failed or went unchecked
-----------------------------

- The top fills 36.8% of its own area, placed, against the plan's 64%.
- The ECO stage repairs on the flow's own extraction, which matches sign-off's resistance
  and its capacitance scaling, but not its coupling split.
- The top's deck ran without the kit's extra rules. TopMetal2's TM2.bR is held by
  ``make check-tm2-top`` (run record ``tm2_spacing``), which passes on this GDS.
