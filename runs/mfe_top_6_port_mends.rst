Layout of the port mends
========================

Four defects at the ports of ``mfe_top`` were mended in one change set (commit
``6eeb312``), with the flow's mode table and a comment of the slice floorplan script, and
the design was laid out once more from synthesis. Each defect has a run in the top-level
testbench that fails on the RTL before the change set and passes after it (run record
``function_mutants``, and the table below).

===========================  ==================================================================
Defect                       Cause and mend
===========================  ==================================================================
Marker lost in a long        The collector loaded the holding register on every window end,
``vec_ready`` stall          also while a marker still waited there. A window that ends while a
                             marker waits now joins it: the marker keeps its first bit and
                             length, is flagged aborted if either window was, and adds the
                             window's drops to its count, saturating.
False ``PWR_FAULT`` after    ``OFF`` clears the hold flop, and ``WAIT_OK`` left on the
``PWR_REQ`` set again        synchronized copy, which still showed the last power-on. The
                             sequencer now reads that copy only from its third edge in
                             ``WAIT_OK``, when the clear has passed the synchronizer.
No ``flag_sof`` on flag row  The collector formed ``flag_sof`` as the AND of the slices'
0 after a late power-up      ``flg_sof``, which a slice released after input row 0 never had. It
                             now marks flag row 0 from the input stream (the row after the one
                             with ``pix_sof``).
Fault cleared by a write at  The clear arrives two edges after the write is sampled, and the
the edge of the loss         loss won only at its own edge. A clear is now ignored when a loss
                             was taken at its edge or either of the two before it.
===========================  ==================================================================

Testbench runs
--------------

``make bench RUNS=...`` on the RTL of commit ``d939351`` (``build/tests_old``, a copy of
that commit's RTL) and on the mended RTL, four runs at a time:

================  =============================================================  ===================
Run               Before the mends (first lines)                                 After
================  =============================================================  ===================
``vec_stall``     ``marker 41008000, expected 4100ffff``; ``VEC_DROPPED 65535,   PASS, 462,091
                  but the drop counts of the first three markers add up to        cycles
                  65488``
``late_release``  ``flag row 0 of frame 1: flag_sof is 0``                       PASS, 77,389 cycles
``fault_race``    ``register 02 read 00000000, expected 00000002``; ``power-up   BENCH PASS, 5,396
                  started at p+8 with no second write to PWR_FAULT``             cycles
``power_again``   ``pwr_en low since n+15 although PWR_REQ was set again``;      BENCH PASS, 3,940
                  ``register 02 read 00000002, expected 00000001``               cycles
================  =============================================================  ===================

The eight earlier runs pass on the mended RTL with the same cycle counts as before. The
bench script marks ``power``, ``fault_race`` and ``power_again`` failed, because the kit's
SRAM models print timing warnings after the runs' closing ``BENCH PASS`` line; each of
those logs has no error.

Layout
------

The slice's RTL did not change, so its layout was rebuilt to the bit: GDS
``a8f77f7cd324`` and netlist ``534e76908097``, as in clean checkouts F to I. The top was
synthesized to 16,479 cells (16,343 before) and laid out on the same floorplan,
``make -j3 final-top gds-top check-floorplan-top THREADS=6``:

===========================  ================  ==================
Figure                       Run 5             This run
===========================  ================  ==================
Utilization of own area      37.7%             38.3%
Global route overflow        0                 0
Setup at global route        not recorded      -0.666 ns (1)
Routed, before the ECO       not recorded      -0.285 ns
After the ECO                +0.103 ns         +0.041 ns (2)
Hold at fast, final          +0.110 ns         +0.105 ns
Router markers, antennas     0, 0              0, 0
===========================  ================  ==================

(1) On estimated wires, on the paths from ``vec_ready`` through the output register's
steering into ``vec_data``, which the routed repair and the ECO took to +0.139 ns.

(2) On the final stage's own extraction, before the slew repair below (+0.016 ns after
it). The ECO first ended at -0.028 ns, on the path
from ``u_power.hold`` through the clamp enable's buffer tree, the clamp of slice 0's
``bist_done`` and its buffer into ``u_mbist.slice_fail_q[1]``. The repair reported that
further steps gained less than their area cost at its default worth (2.7% of area for 1%
of the period) with 184% of the cells' area free. With the weight at 20
(``layout_repair_area_weight`` in the ECO stage) it resized 58 cells instead of 57 and
ended at +0.041 ns on the same path. The gain is small and rests on a few sizing choices,
so the worst path keeps little margin.

The floorplan check reads ``OPEN utilization`` (38.3% against 64%) and ``OPEN aspect``
(3372.17 x 2846.34 um, 1.185:1), both held by rows of ``signoff/pending``, and passes
the other ten items.

Mode table
----------

``flow/mfe_top/report_modes.tcl`` now times each mode in a session of its own with that
mode's constraints alone. Run on the same final database, the old one-session script
and the new one give:

========  =======================  =======================
Mode      One session (old)        One session a mode
========  =======================  =======================
func      +0.041 / +0.094 ns       +0.041 / +0.105 ns
sw_off    +0.089 / +0.094 ns       +0.069 / +0.105 ns
shift     +1.653 / +0.094 ns       +1.653 / +0.105 ns
mbist     +0.089 / +0.094 ns       +0.069 / +0.105 ns
========  =======================  =======================

Setup at slow / hold at fast. In the old session every mode was timed on top of the
layout constraints and the modes before it: ``sw_off`` and ``mbist`` read 0.020 ns
optimistic, and hold read the layout constraints' extra 0.35 ns of pixel input hold. A
mode session given another mode's constraints stops with "mode mbist is timed with
constraints/mfe_top/sw_off.sdc, not with its own constraints" (``build/modes_bad``).

Slew at sign-off
----------------

Clean checkout J (``make -j2 signoff THREADS=6`` from a clean checkout of commit
``d60b2a2``, 56 minutes) gave SIGNOFF PASS on the slice and failed the top on two
checks::

    FAIL  electrical   33 of 37 items passed, 422 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst _14008_/A2 2.535 ns (at most 2.507), _15029_/A1 2.535 ns (at most 2.507)
    FAIL  record       18 of 20 items passed, 0 s
            fail excepted_endpoints: 6124, recorded as 6108 (within 0.02)
            fail wire_length_um: 3.0061e+06, recorded as 2.6871e+06 (within 5.37e+04)

The two pins are the loads of one net from ``rebuffer12746`` (``sg13g2_inv_4`` at x =
3006 um), 1.7 mm west in the channel between slices 1 and 2, where a cluster of the
collector's output-stage flops (``head_word``, ``spare_word``, ``vec_data[31]``) was
placed. The routed repair had passed the net on parasitics of its own, and the ECO
stage repaired timing alone. The ECO stage now runs ``repair_design`` with 5% margins on
the final extraction ahead of its timing repair: 3 slew and 1 load violations, 9 cells
resized and 4 buffers added, and the two pins read 1.06 ns. A first try with the routed
repair's margins (40% slew, 30% load) after the timing repair changed 205 cells with no
timing repair behind it and left -2.454 ns on the collector's lane-to-spare paths, so it
was dropped. The ECO then ends at +0.016 ns setup and +0.101 ns hold on its own
extraction.

The record check compares the run's figures with ``runs/signoff.csv``. The new layout
has 16 more excepted endpoints (6,124) and 12% more wire (3.009 m against 2.687 m in run
5); the top's rows of the file were written from the working tree's
``--only slack,placement,routing,power,exceptions,constrained,parasitics,size,record``
run on the repaired layout, which passed every check it ran (setup +0.069 ns, hold
+0.096 ns). The growth in wire was not traced. Collector flops between the columns are
not new: run 5, rebuilt from commit ``d939351`` to the same DEF (``d7ae5b0ca0da``), has
301 of the collector's 2,035 flops in the channels, and this layout 341 of 2,037.

Sign-off
--------

Clean checkout K (commit ``24c1ddf``, run record ``clean_signoff_8``) built this layout
again to the same DEF, GDS and netlist as the working tree, and both levels were signed
off::

    SIGNOFF PASS mfe_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN mfe_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

=================================  ============  ============
Top figure                         Run 5 (I)     Run 6 (K)
=================================  ============  ============
Setup, slow, func and mbist        +0.148 ns     +0.069 ns
Setup, slow, sw_off                +0.148 ns     +0.138 ns
Setup, slow, shift                 +1.284 ns     +1.726 ns
Hold, fast, every mode             +0.104 ns     +0.096 ns
Power, workload, typical           378.89 mW     379.82 mW
``VDD_AON``, ``VDD_SW``, ``VSS``   0.14, 0.26,   0.15, 0.26,
                                   0.65%         0.64%
Wire                               2.687 m       3.009 m
=================================  ============  ============

The layout keeps less setup margin than run 5 on the path through the clamp enable's
tree, 0.069 ns at sign-off.
