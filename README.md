# Ayutthaya-MFE

Ayutthaya-MFE is the motion feature extraction engine of a stacked sensor's logic
die, in IHP SG13G2 at 155 MHz. It takes a 2048 x 1024, 8-bit pixel stream at 32
pixels a cycle, flags edges in four orientations against a per-row adaptive
threshold, and turns the edge maps of a window of 1 to 8 frames into one motion
vector for every 8 x 8 cell. Four hardened slices (`mfe_slice`) sit on the
switched supply `VDD_SW` under an always-on top (`mfe_top`) on `VDD_AON`.

![The routed top: four slices stacked north to south, each quarter's pixel pins on the west edge beside its slice, the tables at the ends of the west column, the collector in the east column](runs/mfe_top_layout.png)

## Status

Release 1.0 (tag `v1.0`) is made and is **not signed off**. The design has
since been changed at its ports: four defects that broke rules of the
interface with legal input were mended in one change set (commit `6eeb312`),
each with a run of the top-level testbench that fails on the RTL before it
and passes after it (`vec_stall`, `late_release`, `fault_race`,
`power_again`), and the top was laid out again on the same floorplan (top run
record 6, [runs/mfe_top_6_port_mends.rst](runs/mfe_top_6_port_mends.rst)):

- A window that ends while a marker waits for FIFO room joins that marker, so
  a `vec_ready` stall of any length loses no window's end.
- `PWR_REQ` set again just after the clamps closed no longer ends in a false
  `PWR_FAULT`.
- Flag row 0 carries `flag_sof` when the slices were released after input
  row 0.
- A write of 1 to `PWR_FAULT` clears only a fault taken before the edge that
  samples it.

The top's TopMetal2 is laid as lines of at most 25 um, since the kit's extra
rules want slits in TopMetal2 wider than 30 um (Slt.c.TM2), and the top's
sign-off runs those rules (`signoff/mfe_top.toml`, `extra_rules = true`). The
ECO stage spreads the `VSS` taps along the buses and joins the `VSS` bus lines
by rungs, which brings `VSS`'s static drop to 0.49% (top run record 7,
[runs/mfe_top_7_slits.rst](runs/mfe_top_7_slits.rst)).

`make -j2 signoff THREADS=6` from a clean checkout of commit `0d8cb3e` (clean
checkout N, run record [runs/clean_signoff_9.rst](runs/clean_signoff_9.rst))
gives SIGNOFF PASS on the slice (30 checks passed) and SIGNOFF OPEN on the top,
on one item, the outline goal (die 9.598 mm2 against 9.0); the top's DRC ran
862 rules, the kit's extra rules among them, with 0 markers. Every own check
passes there: gate-level checks, TopMetal2 spacing, antennas and flat timing.
The slice's layout is that of clean checkouts E to N, to the bit. Earlier
clean checkouts are recorded in `runs/clean_signoff_2.rst` to
`runs/clean_signoff_8.rst`, and release 1.0 in
[runs/release_1_0.rst](runs/release_1_0.rst). The top's ECO stage
(`flow/mfe_top/eco.tcl`) runs in every build, and no ECO script or metal patch
stands outside it.

Open:

- The top's main-bench mutant score, 25 of 30 against the 26 that bind at a
  release, with the same five survivors as before the mends. No survivor
  changes a top output under the stimulus that the port rules allow
  (runs/function_mutants.rst, Survivors at the ports), and the collector's
  part of the reason for survivor 11 is proved (`make prove-survivors`). The
  slice's main bench catches 25 to 27 of 30 as sign-off's prover settles
  none, one or both of its equivalent mutants 9 and 11 in time (26 in
  checkouts K and N). No release was made.
- The top's outline, utilization and aspect, listed in `signoff/pending`:
  9.598 mm2 against 9.0, 38.3% of its own area against 64%, and 1.185:1
  against about 1.1:1, after three distinct floorplans.
- The top's setup margin is thin: +0.140 ns at the slow corner (top run
  record 7). Its ECO stage needed three rounds on the new grid, and moving
  the supply change into the grid stage changed the placement and left
  -0.039 and -0.238 ns in two tries, so the margin rests on the placement as
  it is.
- Setup in `shift` mode fell from +1.726 to +0.898 ns at the slow corner with
  the new grid; not traced.
- Memory BIST with the pixel stream running draws 1.41 times the top-level
  bench's workload power over the March test and 1.67 times over its first
  620 cycles, which the IR bars' factor of 1.25 does not cover. Textured moving
  scenes, the requirements' peak workload, stay within 1.055 times it
  (specification, Workload power; run record `power_workload`, measured at
  commit 94987f8, before the mends).
- Line buffers 1 and 2 keep their read enables high in every cycle, so with
  the stream stopped each still draws about 6 mW more than line buffer 0
  (run record `power_workload`). This is idle power only.
- TM2.bR in the kit's deck, which the project's own check stands in for.
- The port checks' `pwr_en` model takes every fall of `pwr_en` with `PWR_REQ`
  set as a fault, which the interface's row for `PWR_REQ` set again after the
  clamps closed allows. The `power_again` run holds those checks off around
  that event and checks `pwr_en`, `flag_valid` and the slice scan outputs
  itself; the model was left as it is.
- `make bench` marks the `power`, `fault_race` and `power_again` runs failed
  because the kit's SRAM models print timing warnings after their closing
  `BENCH PASS` line; their logs hold no error, and sign-off's bench check and
  `make bench-verilator` pass them.

The top is built on a floorplan designed from the data flow (top run records 5
to 7): each quarter's pixel and flag pins level with its slice, the table SRAMs
at the ends of the west column, channels of 34.02 um. Summary lines of the
sign-off runs are in [runs/signoff_excerpts.rst](runs/signoff_excerpts.rst),
and the run records are in `runs/`.

The RTL was last changed at commit `6eeb312`, for the four port defects. Later
RTL changes need a reason from a report, a review finding or a failing test.

## Targets and results

Figures are from the whole sign-off runs `mfe_slice` and `mfe_top` of clean
checkout N (`make -j2 signoff THREADS=6` from a clean checkout of commit
`0d8cb3e`, run record `clean_signoff_9`), unless the row names another run.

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
| Top utilization | 64% of its own area | 38.3% placed (open) | `make check-floorplan-top`, run record `mfe_top_6` |
| Top outline | at most 9.0 mm2 | 9.598 mm2, 3372.17 x 2846.34 um (open) | sign-off run `mfe_top` |
| Top aspect | about 1.1:1, width to height | 1.185:1, 3372.17 x 2846.34 um (open, listed as `check_floorplan_top_aspect`) | `make check-floorplan-top` (aspect item), run record `mfe_top_6` |
| Channels between slices | at most 50 um | 34.02 um | `make check-floorplan-top` |
| Top setup at slow, every mode | no negative slack | +0.140 ns (func and mbist; sw_off +0.175, shift +0.898) | sign-off run `mfe_top` |
| Top hold at slow and fast | no negative slack | +0.096 ns | sign-off run `mfe_top` |
| Top router, DRC and LVS | clean | 0 markers; DRC with the kit's main deck and extra rules (862 rules, Slt.c.TM2 among them) and LVS pass | sign-off run `mfe_top` |
| Top static IR drop | at most 0.8% a rail | `VDD_AON` 0.10%, `VDD_SW` 0.27%, `VSS` 0.49% (379.5 mW) | sign-off run `mfe_top` |
| Peak power | the workload run is the peak of a textured moving scene | frames and whole runs of every scene within 1.055 times the top-level bench's workload run (81.39 mW a slice) and 1.015 times the slice testbench's (84.61 mW), inside the factor of 1.25; BIST with the stream running 1.41 times (outside it); BIST with the stream stopped 1.15 times at a slice and 1.17 times at the top over the March test, 1.40 times over its first 620 cycles | run record `power_workload`, specification (Workload power) |
| Flat timing, both levels | no negative slack | registers +0.031 ns setup, +0.096 ns hold; ports +0.144 and +0.177 ns; slice boundaries +0.219 and +0.287 ns, on both levels' sign-off parasitics | `make flat-timing` in `make signoff` of clean checkout N, run record `clean_signoff_9` |
| TopMetal2 spacing (TM2.bR) | 5 um between wide lines | every close pair at 5.000 um | `make check-tm2-top` in `make signoff` of clean checkout N, run record `tm2_spacing` |
| TopMetal2 slits (Slt.c.TM2) | no TopMetal2 wider than 30 um without slits | no TopMetal2 shape wider than 25 um; 0 markers from the kit's maximal deck | sign-off run `mfe_top` (DRC with the extra rules), top run record 7 |
| Antennas across the slice edges | the kit's antenna ratios | 0 markers on both GDS, with diodes counted only where they join a gate's net at or below each layer | `make check-antenna-top`, `make check-antenna-slice` in `make signoff` of clean checkout N, run record `antenna_edges` |
| Mutants caught, whole run | 85% of 30, 70% of 20 in control | top 93.3% and 75%; slice 90.0% and 95%, the prover leaving one of its equivalent mutants undecided (93.3% in checkout J, which settled both) | sign-off runs `mfe_top`, `mfe_slice`, run record `function_mutants` |
| Mutants caught, main bench alone (binds at a release) | 85% of 30, 70% of 20 in control | top 83.3% and 75% (missed); slice 86.7% and 95% (90.0% in checkout J) | sign-off runs `mfe_top`, `mfe_slice`, run record `function_mutants` |
| Coverage | 90% of lines and branches | top 99.3% and 96.3%; slice 100% and 99.3% by its own testbench | sign-off runs `mfe_top`, `mfe_slice` |
| Gate-level checks | pass on the routed netlists | input gates, scan (20 chains), reset from unknown, power cycles with R4 and R7, BIST through the TAP | `make gate-checks` in `make signoff` of clean checkout N, run records `gate_level` and `clean_signoff_9` |
| CI | green, about 30 minutes | commit `adc7e34`: 10 of 10 steps pass in 22.8 minutes at the default 8 threads, beside clean checkout N's own checks (top function 22.8, slice function 10.6, flow 5.7); commit `24c1ddf`: 25.3 minutes beside clean checkout K | `.ci/run` from a clean clone with an empty HOME |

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
of `signoff/pending` says. The top's deck runs with the kit's extra rules in a
whole run; a release leaves them out.

`make handoff` builds every view of both levels, and every check passes (run
record `handoff`, last in clean checkout N with the LEF writer of commit
`ac75489`: 52 files, 0 misses; `make test-handoff` 10 of 10).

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
