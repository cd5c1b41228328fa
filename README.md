# Ayutthaya-MFE

Ayutthaya-MFE is the motion feature extraction engine of a stacked sensor's logic
die, in IHP SG13G2 at 155 MHz. It takes a 2048 x 1024, 8-bit pixel stream at 32
pixels a cycle, flags edges in four orientations against a per-row adaptive
threshold, and turns the edge maps of a window of 1 to 8 frames into one motion
vector for every 8 x 8 cell. Four hardened slices (`mfe_slice`) sit on the
switched supply `VDD_SW` under an always-on top (`mfe_top`) on `VDD_AON`.

![The routed top: four slices stacked north to south, each quarter's pixel pins on the west edge beside its slice, the tables at the ends of the west column, the collector in the east column](runs/mfe_top_layout.png)

## Status

Release 1.0 (tag `v1.0`) is made and is **not signed off**. Since then the
slice has a testbench of its own as its main bench, with runs that read a map
after a BIST run with `win_first` low and that run BIST with the pixel stream
stopped, the top-level bench ends its `power` run with BIST with the stream
stopped, the top's sign-off reads slice views written from the slice's own
sign-off parasitics, and flat timing reads both levels' sign-off parasitics.
The repository now holds the data-flow floorplan alone, built in
`build/mfe_top`. `make signoff THREADS=6` from a clean checkout of commit
`ef1d242` (clean checkout I, 101 minutes, beside CI for its first 28) gives
SIGNOFF PASS on the slice (30 checks passed) and SIGNOFF OPEN on the top, on
one item, the outline goal (die 9.598 mm2 against 9.0), with every own check
passing, and the layouts of clean checkouts F, G and H to the bit. The top's
main bench catches 25 of 30 mutants, one short of the bar that binds at a
release. The slice's main bench catches 26 or 27 of 30 when the prover
settles one or both of its two equivalent mutants in time, and 25 when it
settles neither. In checkout I the slice's release run failed with 25 of 30
beside the top's release run and passed (SIGNOFF PASS, 27 of 30) when
repeated alone; the top's failed on its main bench's mutant score and its
outline goal, as in checkouts F and H. The design is still not signed off,
and no tag was made after 1.0. The runs are recorded in
[runs/clean_signoff_7.rst](runs/clean_signoff_7.rst),
[runs/clean_signoff_6.rst](runs/clean_signoff_6.rst),
[runs/clean_signoff_5.rst](runs/clean_signoff_5.rst) and
[runs/clean_signoff_4.rst](runs/clean_signoff_4.rst), the earlier clean
checkouts in [runs/clean_signoff_3.rst](runs/clean_signoff_3.rst) and
[runs/clean_signoff_2.rst](runs/clean_signoff_2.rst), and release 1.0 in
[runs/release_1_0.rst](runs/release_1_0.rst).

Open:

- The top's main-bench mutant score, 25 of 30 against 26. No top survivor
  changes a top output in any cycle of the testbench's runs
  (runs/function_mutants.rst, Survivors at the ports), and the collector's
  part of the reason for survivor 11 is proved (`make prove-survivors`).
- The slice's main-bench mutant score at a release depends on sign-off's
  prover. Two of its mutants (9 and 11) are equivalent, and each proof takes 18
  to 30 s against the prover's processor limit of 20 s, so whether they are
  replaced varies from run to run: the main bench alone catches 27 of 30 with
  both proofs settled, 26 with one (clean checkout E, and checkout F's release
  run with two jobs, checkout H's release run with two jobs, checkout I's
  whole run) and 25 with neither (the working-tree run at commit `658b283`,
  checkout F's release run with six jobs, the whole runs of checkouts G and H,
  checkout I's first release run beside the top's, and CI at `9dfebd9` and
  `4254ae8`); checkout I's release run repeated alone settled both (27). The whole run, which `make signoff`
  and CI judge, catches at least 26 of 30 in every case since the `afterbist`
  run, so it no longer depends on the prover.
- The top's outline and utilization (37.7% of its own area against 64%), after
  three distinct floorplans, listed in `signoff/pending`.
- Memory BIST with the pixel stream running draws 1.41 times the top-level
  bench's workload power over the March test and 1.67 times over its first
  620 cycles, which the IR bars' factor of 1.25 does not cover. Textured moving
  scenes, the requirements' peak workload, stay within 1.055 times it. At 1.25
  times the BIST figure the two levels' `VSS` drops would add to about 1.74%,
  within the 2.0% budget, but the top's share would be about 1.24% against 1.0%
  (specification, Workload power). With the stream stopped, a slice draws
  1.15 times over the March test and 1.40 times over its first 620 cycles,
  with its own drop below its workload figures, and the top, with four such
  slices, 1.17 and 1.40 times (428.6 and 511.0 mW), its own `VSS` drop at
  0.71% and 0.85% (run record `power_workload`, BIST with the stream
  stopped, from the top bench's `power` run at commit 94987f8).
- Line buffers 1 and 2 keep their read enables high in every cycle, with or
  without a pixel beat, so with the stream stopped each still draws about
  6 mW more than line buffer 0 (6.83 against 0.77 mW over a BIST run, run
  record `power_workload`, BIST with the stream stopped).
  This is idle power only; the frozen RTL was not changed for it.
- TM2.bR in the kit's deck, which the project's own check stands in for.

The top is built on a floorplan designed from the data flow (top run record 5):
each quarter's pixel and flag pins level with its slice, the table SRAMs at the
ends of the west column, channels of 34.02 um. Summary lines of the sign-off
runs are in [runs/signoff_excerpts.rst](runs/signoff_excerpts.rst), and the run
records are in `runs/`.

The RTL is frozen at commit `c2dde60`. Later RTL changes need a reason from a
report, a review finding or a failing test.

## Targets and results

Figures are from the whole sign-off runs `mfe_slice` and `mfe_top` of clean
checkout I (`make signoff THREADS=6` from a clean checkout of commit `ef1d242`,
run record `clean_signoff_7`), whose layouts and figures equal clean checkout
H's (but the slice's mutant score, below), and whose layouts equal release
1.0's and clean checkouts E's to H's to the bit, unless the row names another
run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 2,000 fps, 250 fps a lane | 2,018 fps, 8 lanes (252 fps a lane) | bench `workload`, sign-off runs `mfe_slice`, `mfe_top` |
| Pixel-to-flag latency | at most 16 cycles | 13 cycles | bench `workload` |
| Slice setup at slow, every mode | no negative slack | +0.032 ns | sign-off run `mfe_slice` |
| Slice hold at slow and fast | no negative slack | +0.115 ns | sign-off run `mfe_slice` |
| Slice router, DRC and LVS | clean | 0 markers, DRC and LVS pass | sign-off run `mfe_slice` |
| Slice static IR drop | at most 0.8% a rail | `VDD_SW` 0.41%, `VSS` 0.49% (84.6 mW, the slice testbench's workload run) | sign-off run `mfe_slice` |
| Slice utilization | 62% | 61.9% | sign-off run `mfe_slice` |
| Slice outline | at most 2.0 mm2 | 1.995 mm2 | sign-off run `mfe_slice` |
| Slice cells | 38,126 planned (27,000 estimated) | 38,126 synthesized, 45,326 placed | sign-off run `mfe_slice` |
| Top cells | 17,000 planned | 16,473 synthesized, the slices apart | sign-off run `mfe_top` |
| Top utilization | 64% of its own area | 37.7% placed (open) | `make check-floorplan-top`, run record `mfe_top_5` |
| Top outline | at most 9.0 mm2 | 9.598 mm2, 3372.17 x 2846.34 um (open) | sign-off run `mfe_top` |
| Top aspect | about 1.1:1, width to height | 1.185:1, 3372.17 x 2846.34 um (open, listed as `check_floorplan_top_aspect`) | `make check-floorplan-top` (aspect item), run record `mfe_top_5` |
| Channels between slices | at most 50 um | 34.02 um | `make check-floorplan-top` |
| Top setup at slow, every mode | no negative slack | +0.148 ns | sign-off run `mfe_top` |
| Top hold at slow and fast | no negative slack | +0.104 ns | sign-off run `mfe_top` |
| Top router, DRC and LVS | clean | 0 markers, DRC (main deck) and LVS pass | sign-off run `mfe_top` |
| Top static IR drop | at most 0.8% a rail | `VDD_AON` 0.14%, `VDD_SW` 0.26%, `VSS` 0.65% (378.9 mW) | sign-off run `mfe_top` |
| Peak power | the workload run is the peak of a textured moving scene | frames and whole runs of every scene within 1.055 times the top-level bench's workload run (81.39 mW a slice) and 1.015 times the slice testbench's (84.61 mW), inside the factor of 1.25; BIST with the stream running 1.41 times (outside it); BIST with the stream stopped 1.15 times at a slice and 1.17 times at the top over the March test, 1.40 times over its first 620 cycles | run record `power_workload`, specification (Workload power) |
| Flat timing, both levels | no negative slack | registers +0.031 ns setup, +0.104 ns hold; ports +0.150 and +0.086 ns; slice boundaries +0.414 and +0.217 ns, on both levels' sign-off parasitics | `make flat-timing` in `make signoff` of clean checkouts F to I, run record `flat_timing` |
| TopMetal2 spacing (TM2.bR) | 5 um between wide lines | every close pair at 5.000 um | `make check-tm2-top`, run record `tm2_spacing` |
| Antennas across the slice edges | the kit's antenna ratios | 0 markers on both GDS, with diodes counted only where they join a gate's net at or below each layer | `make check-antenna-top`, `make check-antenna-slice` in `make signoff` of clean checkouts H and I, run record `antenna_edges` |
| Mutants caught, whole run | 85% of 30, 70% of 20 in control | top 93.3% and 75%; slice 90.0% and 95%, the prover settling one of its equivalent mutants (86.7% in checkouts G and H, which settled neither) | sign-off runs `mfe_top`, `mfe_slice`, run record `function_mutants` |
| Mutants caught, main bench alone (binds at a release) | 85% of 30, 70% of 20 in control | top 83.3% and 75% (missed, checkout I's release run); slice 90.0% and 95% in checkout I's release run alone (passed), 83.3% in its first release run beside the top's, with both proofs out of time, 86.7% in its whole run | sign-off runs `mfe_top`, `mfe_slice`, run record `function_mutants` |
| Coverage | 90% of lines and branches | top 99.3% and 96.3%; slice 100% and 99.3% by its own testbench | sign-off runs `mfe_top`, `mfe_slice` |
| Gate-level checks | pass on the routed netlists | input gates, scan (20 chains), reset from unknown, power cycles with R4 and R7, BIST through the TAP | `make gate-checks` in `make signoff` of clean checkouts G to I, run records `gate_level` and `clean_signoff_7` |
| CI | green, about 30 minutes | commit `ef1d242`: 10 of 10 steps pass in 27.8 minutes at the default 8 threads, beside clean checkout I's flows and sign-off (top function 27.8, slice function 13.9, flow 4.1); commit `4254ae8`: 27.0 minutes at the default 8 threads, beside clean checkout H's slice flow and sign-off (top function 27.0, slice function 13.0, flow 4.2); commit `9dfebd9`: 28.4 minutes beside clean checkout G's top sign-off; commit `a94b697` alone: 26.7 minutes; the slice step's whole run caught 26 of 30 with both of its equivalent mutants undecided (25 by the main bench alone) | `.ci/run` from a clean clone with an empty HOME |

The slice's main bench is its own testbench (`tb/slice`), which drives the
slice's ports as the top does and checks every slice output against the model
and the interface. The mutant checks of a whole run also count a second bench,
the top-level testbench built with `MFE_TB_INSIDE`, whose probes reach inside
the top: every SRAM holds zeros as it leaves a passed BIST run, no closed clamp
passes a high output, no slice clock runs while the slices are off, and each
slice's outputs keep the interface's rules. Sign-off counts such a bench for
coverage and mutants, not at a release, where only the main bench counts. Every
survivor's reason is in [runs/function_mutants.rst](runs/function_mutants.rst).

The kit's deck that sign-off runs does not flag every break of TopMetal2's
spacing rule TM2.bR (run record `tm2_spacing`, tried again on the kit installed
now), so `make check-tm2-top` stands in for it, as the row `signoff_deck_tm2_bR`
of `signoff/pending` says. The top's deck runs without the kit's extra rules, as
at a release.

`make handoff` builds every view of both levels, and every check passes (run
record `handoff`, last in clean checkout E: 52 files, 0 misses).

## Use

The test command is `make ci`. It runs the model's self-test, the bad cases of
the slice testbench and of the slice port checks, sign-off's function checks
with coverage and mutants on both levels, the layout flow of the
slice to GDS and of the top through its final stage with the report and
floorplan gates, the early sign-off run on each placed level, and the
equivalence proofs of each level's last netlist against the RTL. `.ci/run`
installs what it needs and calls it.

| Target | What it does |
|---|---|
| `make synth-slice`, `make synth-top` | Synthesis of one level |
| `make place-slice`, `make cts-slice`, `make route-slice`, `make gds-slice` | Slice layout stages |
| `make abstract-slice` | Slice views for the top (LEF, Liberty at three corners) |
| `make place-top`, `make cts-top`, `make global-route-top`, `make eco-top`, `make gds-top` | Top layout stages on the data-flow floorplan, in `build/mfe_top`; the earlier floorplans of run records 1 to 4 are kept in those records only |
| `make check-floorplan-top` | Floorplan and scan targets of the placed top |
| `make flat-timing` | Both levels' final netlists and SPEF timed flat, every mode at slow and fast |
| `make check-tm2-top`, `make check-tm2-slice` | TopMetal2 spacing (TM2.bR) on each GDS |
| `make check-antenna-top`, `make check-antenna-slice` | The kit's antenna rules on each GDS, with diodes counted per layer |
| `make bench`, `make bench-verilator` | The top-level testbench on RTL (`SIM_DESIGN=designs/mfe_slice.json` for the slice testbench) |
| `make test-slice-bench`, `make test-slice-ports` | Bad cases of the slice testbench and of the slice port checks |
| `make eq-slice`, `make eq-top` | Equivalence of the last netlist and the RTL |
| `make gate-checks` | The project's own netlist checks: input gates, scan, reset from unknown state, power cycles, BIST through the TAP |
| `make handoff`, `make test-handoff` | Hand-off views of both levels with their checks, and the checks' bad cases |
| `make signoff` | Every level from a clean checkout, then the sign-off command on each and the project's own checks |

Sign-off is the installed `signoff` command, configured in `signoff/`; the
project needs it. The tools that synthesize, place and route, simulate and
prove equivalence are named, with their versions and steps, in
[tools/README.rst](tools/README.rst).

## Documents

- [Specification](doc/specification.rst), [interface](doc/interface.rst) and
  [integration guide](doc/integration.rst) with the [pin map](doc/pin_map.rst)
- [Design review](doc/design_review.rst) and [verification plan](doc/verification.rst)
- [Runs](runs/README.rst), power intent in [upf/mfe_top.upf](upf/mfe_top.upf)
