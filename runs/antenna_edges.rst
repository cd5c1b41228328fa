Antennas across the slice edges
===============================

The top's router sees each slice only through its abstract, which carries no antenna
values. A top net that ends on a slice input can therefore collect more metal than the
gate inside the slice may carry, and a gate at the top that a slice output drives can
be left with no diffusion on its net until the slice's own metal joins it. The top flow
places an antenna diode beside every slice input and every gate that a slice drives
before global routing (``flow/mfe_top/global_route.tcl``). Sign-off's antenna check runs
the kit's deck, which counts a gate as protected once any diffusion joins its net on
any layer, so a gate whose driver is joined only through a higher metal passes there,
although the lower metals charged it alone while they were made.

The check
---------

``scripts/check_antenna.py`` writes a copy of the kit's antenna deck into its work
folder with three edits. The deck's diode flag is dropped, and each layer's area counts
for a gate unless more than 0.16 um2 of diffusion joins the gate's net through that
layer or below. The ratio limits stay the kit's. The script runs the copy on the GDS,
then reads the marker database. It exits 1 on any marker, and 2 when the deck cannot be
edited, the run ends with an error, a non-zero status or without its last rule, or no
marker database is written. You run it with::

    make check-antenna-top check-antenna-slice test-check-antenna

The reports go to ``build/layout_checks/`` (``antenna_top.txt``, ``antenna_slice.txt``,
``antenna_cases.txt``). As for TM2.bR, the GDS is hashed and not made a prerequisite.
``make signoff`` runs both level targets with its other own checks, and CI runs the
cases.

Test cases
----------

``tests/cases/antenna/make_cases.py`` draws a gate of 0.13 x 0.5 um with a Metal2 lead.
The cases ran in 17 s together:

=====================  ========  ==============================================  =========
Case                   Expected  Net                                             Result
=====================  ========  ==============================================  =========
``small_plate``        pass      a 2 x 2 um Metal2 plate, no diffusion           0 markers
``unprotected_plate``  fail      a 100 x 10 um Metal2 plate, no diffusion        6 markers
``driver_on_metal1``   pass      the same plate, a drain joined on Metal1        0 markers
``driver_on_metal3``   fail      the same plate, a drain joined only on Metal3   6 markers
``missing_file``       error     no GDS                                          exit 2
``missing_cell``       error     a top cell that the GDS lacks                   exit 2
=====================  ========  ==============================================  =========

The kit's deck as installed passes ``driver_on_metal3`` with no marker, which is the
difference that the check exists for. A first version wrote its marker database by a
relative path, which the deck resolves beside the input. The deck then ended with status
0 and a save error in its log, and the check stopped with exit 2 because the database
was missing. The paths are now absolute, and any error line in the log stops the check.

Results
-------

The kit's ratio limits were met everywhere on both levels:

=======  ======================================  =======  =======  =====
Level    Final GDS                               Threads  Markers  Time
=======  ======================================  =======  =======  =====
Top      ``mfe_top.gds``, sha256 e08ae9997361    8        0        1967 s
Slice    ``mfe_slice.gds``, sha256 a8f77f7cd324  4        0        783 s
=======  ======================================  =======  =======  =====

These are the layouts of clean checkout G (run record ``clean_signoff_5``), rebuilt to
the bit in the working tree. In clean checkout H (run record ``clean_signoff_6``),
``make signoff`` ran both targets on the same GDS with six threads each, beside each
other: 0 markers again, in 2088 s at the top and 907 s at the slice. Before the script existed, the same edited deck was run by
hand on the GDS that sign-off's DRC check read in checkout G (``drc/checked.gds`` of
each level), with eight threads for the top and four for the slice, and it reported no
marker on either, in 16 and 14 minutes.

Not checked
-----------

- The kit's rules Ant.a to Ant.g are taken as its deck gives them, with their ratio
  limits and the diode area of 0.16 um2.
- The make targets read the flow's final GDS. The GDS that sign-off's DRC check read in
  checkout G is larger (148.7 against 111.6 MB at the top), and only the run by hand
  above checked it.
