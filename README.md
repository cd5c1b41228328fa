# Ayutthaya-MFE

Ayutthaya-MFE is the motion feature extraction engine of a stacked sensor's logic
die, in IHP SG13G2 at 155 MHz. It takes a 2048 x 1024, 8-bit pixel stream at 32
pixels a cycle, flags edges in four orientations against a per-row adaptive
threshold, and turns the edge maps of a window of 1 to 8 frames into one motion
vector for every 8 x 8 cell. Four hardened slices (`mfe_slice`) sit on the
switched supply `VDD_SW` under an always-on top (`mfe_top`) on `VDD_AON`.

![The routed top: four slices stacked north to south, the top's logic in the west and east columns](runs/mfe_top_layout.png)

## Status

The design is not signed off. Both levels are routed to GDS and have had a
whole sign-off run, and both are SIGNOFF OPEN on the items in `signoff/pending`.
The slice (`mfe_slice`) is open on its mutant score (25 of 30 caught against
26); every other check passes. The top (`mfe_top`, 29 checks passed, DRC and LVS
among them) is open only on `levels`, which waits for the slice's run to pass.
Summary lines of both runs are in [runs/signoff_excerpts.rst](runs/signoff_excerpts.rst). The top is built
in a wider outline than the plan's, which did not route; its utilization target
stays open. Run records are in `runs/`.

The RTL is frozen at commit `c2dde60`. Later RTL changes need a reason from a
report, a review finding or a failing test. The die outline that goes with the
freeze is recorded in the [specification](doc/specification.rst) (Floorplan and
clocking).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 2,000 fps, 250 fps a lane | 2,018 fps, 8 lanes | bench `workload`, sign-off runs `mfe_slice`, `mfe_top` |
| Pixel-to-flag latency | at most 16 cycles | 13 cycles | bench `workload` |
| Slice setup at slow, every mode | no negative slack | +0.032 ns | sign-off run `mfe_slice` |
| Slice hold at slow and fast | no negative slack | +0.115 ns | sign-off run `mfe_slice` |
| Slice router, DRC and LVS | clean | 0 violations, DRC and LVS pass | sign-off run `mfe_slice` |
| Slice static IR drop | at most 0.8% a rail | 0.44% (81.4 mW) | sign-off run `mfe_slice` |
| Slice utilization | 62% | 61.9% | sign-off run `mfe_slice` |
| Slice cells | 38,126 planned (27,000 estimated) | 38,126 synthesized, 45,326 placed | sign-off run `mfe_slice` |
| Top cells | 17,000 planned | 16,343 synthesized, the slices apart | sign-off run `mfe_top` |
| Top utilization | 64% of its own area | 36.8% placed (wide outline) | `make check-floorplan-top`, run record `mfe_top_4` |
| Top setup at slow, every mode | no negative slack | +0.102 ns | sign-off run `mfe_top` |
| Top hold at slow and fast | no negative slack | +0.099 ns | sign-off run `mfe_top` |
| Top router, DRC and LVS | clean | 0 violations, DRC (main deck) and LVS pass | sign-off run `mfe_top` |
| Top static IR drop | at most 0.8% a rail | `VDD_AON` 0.11%, `VDD_SW` 0.25%, `VSS` 0.59% (367.6 mW) | sign-off run `mfe_top` |
| Flat timing, both levels | no negative slack | register setup +0.089 ns, hold +0.102 ns; border links +3.77 ns | `make flat-timing`, run record `flat_timing` |
| TopMetal2 spacing (TM2.bR) | 5 um between wide lines | every close pair at 5.000 um | `make check-tm2-top`, run record `tm2_spacing` |
| Mutants caught | 85% of 30, 70% of 20 in control | top 93% and 75%; slice 83% and 95% (open) | sign-off runs `mfe_top`, `mfe_slice` |
| Coverage | 90% of lines and branches | top 99.3% and 96.3% | sign-off run `mfe_top` |
| Gate-level checks | pass on the routed netlists | scan (20 chains), reset, power cycles with R4 and R7, BIST through the TAP | `make gate-checks`, run record `gate_level` |
| CI | green | 9 steps pass in 45 minutes at 4 threads with coverage at both levels, two steps at a time, at a mean load average of 13 on 15 cores (commit e605461) | `.ci/run` from a clean clone with an empty HOME |

The mutant checks count a second bench, built with `MFE_TB_INSIDE`, whose
probes reach inside the design: every SRAM holds zeros as it leaves a passed
BIST run, no closed clamp passes a high output, and no slice clock runs while
the slices are off. Sign-off counts such a bench for coverage and mutants, not at
a release, where the top scores 25 of 30 on its main bench alone.

The kit's deck that sign-off runs does not flag every break of TopMetal2's
spacing rule TM2.bR (run record `tm2_spacing`), so `make check-tm2-top` stands in
for it, as the row `signoff_deck_tm2_bR` of `signoff/pending` says. The top's
deck runs without the kit's extra rules, as at a release.

## Use

The test command is `make ci`. It runs the model's self-test, sign-off's
function checks with mutants on both levels, the layout flow as far as each
level goes with its report and floorplan gates, the early sign-off run on each
placed level, and the equivalence proofs of each level's last netlist against
the RTL. `.ci/run` installs what it needs and calls it.

| Target | What it does |
|---|---|
| `make synth-slice`, `make synth-top` | Synthesis of one level |
| `make place-slice`, `make cts-slice`, `make route-slice`, `make gds-slice` | Slice layout stages |
| `make abstract-slice` | Slice views for the top (LEF, Liberty at three corners) |
| `make place-top`, `make cts-top`, `make global-route-top`, `make eco-top`, `make gds-top` | Top layout stages, in the wide outline; `TOP_VARIANT=plan` builds the plan's outline |
| `make flat-timing` | Both levels' final netlists and SPEF timed flat, every mode at slow and fast |
| `make check-tm2-top` | TopMetal2 spacing (TM2.bR) on the top's GDS |
| `make bench`, `make bench-verilator` | The top-level testbench on RTL |
| `make eq-slice`, `make eq-top` | Equivalence of the last netlist and the RTL |
| `make gate-checks` | The project's own netlist checks: input gates, scan, reset from unknown state, power cycles, BIST through the TAP |
| `make signoff` | Every level from a clean checkout, then the sign-off command on each |

Sign-off is the installed `signoff` command, configured in `signoff/`; the
project needs it. The tools that synthesize, place and route, simulate and
prove equivalence are named, with their versions and steps, in
[tools/README.rst](tools/README.rst).

## Documents

- [Specification](doc/specification.rst), [interface](doc/interface.rst) and
  [integration notes](doc/integration.rst)
- [Design review](doc/design_review.rst) and [verification plan](doc/verification.rst)
- [Runs](runs/README.rst), power intent in [upf/mfe_top.upf](upf/mfe_top.upf)
