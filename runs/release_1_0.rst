Release 1.0
===========

Release 1.0 is the design of tag ``v1.0``. It is not signed off. The slice's release run
fails on the mutant bar, and the top's on the mutant bar, the outline goal and the
slice's failed release run, as listed below. The layouts, netlists and hand-off views are
the best routed databases of the project, and both whole sign-off runs of ``make
signoff`` pass every check but the top's outline goal.

How it was built
----------------

The repository was cloned afresh at commit ``0e48ac4``, with ``build/`` linked to an
empty folder, and these ran in it one after the other::

    make -j2 signoff THREADS=6
    signoff run signoff/mfe_slice.toml --release --out build/release/mfe_slice -j 6
    signoff run signoff/mfe_top.toml --release -D top_build=build/mfe_top_dataflow \
        --out build/release/mfe_top -j 6

``make signoff`` built both levels from synthesis to GDS, ran the whole sign-off of the
slice and then of the top, and then the project's own checks. It ended with exit status 0
after 78.5 minutes (4,710 s). The release runs took 1,661 s (slice) and 1,578 s (top),
the slice's beside the top's sign-off run. The clone was then brought to commit ``b942688``, whose
changes touch only ``flow/handoff.mk`` and a run record, which ``make signoff`` does not
read, and ``make handoff THREADS=4`` and ``make test-handoff`` ran there. The commits
after it up to the tag change only documents, run records, and the power summary script
with its test cases (``git diff --stat 0e48ac4 v1.0``). None of them changes an input of the layouts or of
the sign-off configuration.

Three faults of ``make signoff`` showed up only in a clean checkout under ``make -j2``, and
were fixed before this run (commits ``9af6faa``, ``b77f23f`` and ``0e48ac4``). The final
SPEF files had no rule, the netlist checks started before the layouts existed, and the
slice's views for the top came from the placed slice, because ``signoff`` was not among
the goals that route it.

The clean build repeats the working tree's layouts to the bit at ``THREADS=6``:

==================  =================  ====================
File                sha256 (first 12)  Same in working tree
==================  =================  ====================
``mfe_slice.def``   9500241a5ffd       yes
``mfe_slice.gds``   a8f77f7cd324       yes
``mfe_slice.v``     534e76908097       yes
``mfe_top.def``     d7ae5b0ca0da       yes
``mfe_top.gds``     e08ae9997361       yes
``mfe_top.v``       2797855ad66b       yes
==================  =================  ====================

Verdicts
--------

=================================  ============================================================
Run                                Summary line
=================================  ============================================================
``make signoff``, slice            ``SIGNOFF PASS mfe_slice: 30 passed; not applicable: frozen,
                                   rebuilt, levels, faults``
``make signoff``, top              ``SIGNOFF OPEN mfe_top (not signed off): 30 passed; open:
                                   goals; not applicable: frozen, rebuilt, faults``
Release, slice                     ``SIGNOFF FAIL mfe_slice (not signed off): 29 passed; failed:
                                   mutants; not applicable: frozen, rebuilt, levels, faults``
Release, top                       ``SIGNOFF FAIL mfe_top (not signed off): 28 passed; failed:
                                   mutants, levels, goals; not applicable: frozen, rebuilt,
                                   faults``
=================================  ============================================================

What failed at the release:

* Slice mutants. The main bench alone catches 24 of 30 (80%, at least 85% needed) and 19
  of 20 in control (95%). The survivors are 1, 3, 8, 9, 17 and 19, and 103 in control.
  The second bench catches 3 and 8, which is why the whole run passes. Mutant 9, a read
  register that reloads from its SRAM at every edge of the reset hold, was left undecided
  by the prover again and counts as a survivor.
* Top mutants. The main bench alone catches 25 of 30 (83.3%) and 15 of 20 in control
  (75%, which passes). The survivors are 11, 12, 21, 24 and 25. The second bench catches
  11, 21 and 24.
* Top outline goal. The die is 9.598 mm2 against 9.0 mm2. A release takes no pending row,
  so the row that the whole run honours fails here.
* Top levels. The check reads the slice's latest run, its release run, which failed.

The reason for every survivor is in ``runs/function_mutants.rst``. No port test was found
for any of them.

Figures
-------

The figures of both ``make signoff`` runs equal those of the last working-tree runs
(``runs/signoff.csv``), and each run's ``record`` check passed.

==========================  ====================================  ====================================
Figure                      Slice                                 Top
==========================  ====================================  ====================================
Setup at slow, func         +0.032 ns                             +0.148 ns
Setup at slow, shift        +18.471 ns                            +1.284 ns
Hold at fast, every mode    +0.115 ns                             +0.104 ns
Power, workload             81.39 mW                              366.02 mW
Static IR drop              0.44% (``VSS``)                       0.63% (``VSS``)
Die                         2931.84 x 680.40 um (1.995 mm2)       3372.17 x 2846.34 um (9.598 mm2)
Mutants, whole run          26 of 30, 19 of 20                    28 of 30, 15 of 20
Mutants, main bench alone   24 of 30, 19 of 20                    25 of 30, 15 of 20
Coverage                    100% lines, 99.3% branches            99.3% lines, 96.3% branches
DRC, LVS                    pass                                  pass (kit's main deck)
==========================  ====================================  ====================================

The project's own checks
------------------------

These ran in ``make signoff`` on the released netlists (top ``mfe_top.v`` sha256
2797855ad66b, slice ``mfe_slice.v`` 534e76908097).

=====================  =====  ==================================================================
Check                  Time   Result
=====================  =====  ==================================================================
Slice input gates      2 s    164 of 164 inputs gated in each of the four slices
Scan                   12 s   all 20 chains shift (top 963 to 965 flops a chain, slices 1,262 to
                              1,263)
Reset from unknown     1 s    every register unknown at the start, then 932 samples with no
                              unknown control output or ``vec_data`` and ``flag_data`` zero while
                              not valid
Power cycles           514 s  R4 and R7 with partition nets unknown while off: 3,197 flag rows
                              and 6,656 vectors equal to the model, the 13 cell rows after each
                              power-up equal to the model, 0 of 3,945 top flops and 0 east
                              samples unknown, 0 open clamps in 512 samples off. A second run
                              with four power cycles of an idle stream compared 30 flag rows.
BIST through the TAP   30 s   all 30 SRAMs pass (status ``040000000``); with a stuck data bit in
                              table SRAM 1 or slice 2's line buffer 1, exactly that SRAM fails
Flat timing            28 s   8 sessions pass: registers +0.072 ns setup, ports +0.136 ns setup
                              and +0.072 ns hold, slice boundaries +0.348 and +0.220 ns
TM2.bR                        every close pair of wide TopMetal2 lines at 5.000 um (top); the
                              slice has no TopMetal2
=====================  =====  ==================================================================

Hand-off
--------

``make handoff`` wrote 44 files (437 MB) to ``build/handoff``, and every check passed
(``manifest: PASS, 52 files, 0 misses``). Each file, its sha256 and its check are in
``build/handoff/manifest.tsv``, and the views and their checks are described in
``runs/handoff.rst``.

Open at this release
--------------------

* The main bench's mutant score at both levels, as above.
* The top's outline, 9.598 mm2 against the goal of 9.0 mm2, and its utilization, 37.7%
  of its own area against 64%, after three distinct floorplans (``signoff/pending``).
* TM2.bR in the kit's deck, which misses breaks of the rule. The project's own check
  stands in (row ``signoff_deck_tm2_bR``).
* The top was timed at sign-off through the flow's slice views, up to 50 ps off the
  slice's timing on sign-off's parasitics at slow. Flat timing covers the difference.
* Memory BIST with the stream running draws 1.41 times the workload's power over the
  March test and 1.67 times over its first 620 cycles (run record ``power_workload``),
  beyond the IR bars' factor of 1.25. Textured moving scenes stay within 1.055 times it.
  At 1.25 times the BIST figure the two levels' ``VSS`` drops would add to about 1.74%,
  within the 2.0% budget, but the top's share would be about 1.24% against 1.0%.

After the release
-----------------

Later commits changed what the sign-off of these same layouts reads, not the layouts.
The top's sign-off now reads slice views written from the slice's own sign-off
parasitics (run record ``top_signoff_views``), and flat timing reads both levels'
sign-off parasitics (run record ``flat_timing``, run F), which closes the item on the
flow's slice views above. The slice has its own testbench as its main bench, which
caught 26 of 30 mutants in a clean checkout (run record ``clean_signoff_2``), and its
workload power is now that bench's 84.61 mW. No release was made after 1.0.
