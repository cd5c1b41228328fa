# Top level sign-off configuration
include = "signoff/mfe_top.limits.toml"
design = "designs/mfe_top.json"
patience = 3

# The layout's build folder, beside the synthesized netlist
[vars]
top_build = "build/mfe_top"

[files]
synth = "build/mfe_top/synth/mfe_top.v"
def = "$top_build/final/mfe_top.def"
gds = "$top_build/final/mfe_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/mfe_top/func.sdc"]

[[mode]]
name = "sw_off"
sdc = ["constraints/mfe_top/sw_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfe_top/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mfe_top/mbist.sdc"]

# Scan ports carry no data outside shift, where scan_en and test_mode are held at 0.
# They keep a nominal 1 ns budget so that every port has a clock.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "sw_off", "mbist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# A second bench, the sign-off bench with probes inside the design: every SRAM holds zeros
# when it leaves a passed BIST run, no output of a closed clamp is high, and no slice clock
# runs while the slices are off. It counts for coverage and mutants, not at a release.
[[extra_bench]]
top = "mfe_tb"
files = ["tb/mfe_tb_pkg.sv", "tb/mfe_tb_probes.sv", "tb/mfe_tb_tap.sv", "tb/mfe_tb_flags.sv", "tb/mfe_tb_vectors.sv", "tb/mfe_tb.sv"]
defines = ["MFE_TB_INSIDE"]
plusargs = ["+test=power", "+test=resets"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The top's copy of the slice's abstract, open on TopMetal1 between the slice's straps.
# Its Liberty views are written from the slice's own sign-off parasitics (make signoff-top).
# The flow's views come from the flow's extraction and are up to 50 ps off at slow.
[[macro]]
name = "mfe_slice"
lef = "$top_build/slice_view/mfe_slice.lef"
gds = "build/mfe_slice/final/mfe_slice.gds"
lib = { slow = "build/mfe_slice/signoff_views/mfe_slice_slow.lib", typical = "build/mfe_slice/signoff_views/mfe_slice_typ.lib", fast = "build/mfe_slice/signoff_views/mfe_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout flow after the first global placement"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["pwr_ok"]
to = ["u_power.u_ok_sync.meta"]
reason = "power-good of the board's load switch, asynchronous to clk_pix"

[[crossing]]
scheme = "other"
from = ["pwr_ok"]
to = ["u_power.hold"]
reason = "a low pwr_ok clears the clamp hold flop at once, so the clamps close before a failing supply can reach the top (review S4); the flop is set again only in a power-up, after the synchronized pwr_ok, so its release is synchronous"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.cmd_seen", "u_mbist.status_req_q", "u_tap.cmd_req_q", "u_tap.status_seen"]
reason = "request and acknowledge toggles of the handshakes between tck and clk_pix"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.status_word_q"]
to = ["u_tap.status_copy"]
reason = "the BIST status word is held from its request toggle until the acknowledge, and the TAP takes it when its synchronized request changes"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.meta", "u_reset_sync.q"]
modes = ["func", "sw_off", "mbist"]
reason = "clk_pix reset, asserted asynchronously and released through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_mbist.peer_release"]
reason = "the TAP reset reaches the clk_pix side as a peer reset, asserted at once and released after four clk_pix edges"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.q"]
to = ["u_tap.peer_release"]
reason = "the clk_pix reset reaches the TAP as a peer reset, asserted at once and released after four tck edges, so the TAP's last-seen copies settle even when tck was stopped (review S6)"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.*"]
reason = "IEEE 1149.1 TAP reset: it acts directly on the TAP, and the TAP leaves Test-Logic-Reset only on tck edges with tms low, so its release while tck is idle is safe"

# The kit's main deck and its extra rules, which hold the slit rules (Slt.*) that the
# main deck leaves out; they add over an hour to the top's run. TopMetal2's spacing rule
# TM2.bR is held by the project's own check (make check-tm2-top).
[decks]
extra_rules = true

[power]
workload = "test=workload"
# Each slice draws its own sign-off run's power on the top's VDD_SW and VSS: 84.61 mW on
# the slice testbench's workload run at the typical corner
macro_mw.mfe_slice = 84.61
# Five TopMetal2 taps a rail on the buses along the north and south edges, on the bus
# line nearest the edge, where the grid puts them and, for VSS, the ECO stage's supply
# change spreads them (doc/pin_map.rst)
sources.VDD_AON = [["TopMetal2", 16.00, 2767.59], ["TopMetal2", 1686.09, 2767.59], ["TopMetal2", 3356.17, 2767.59], ["TopMetal2", 16.00, 78.75], ["TopMetal2", 3356.17, 78.75]]
sources.VDD_SW = [["TopMetal2", 1027.62, 2833.34], ["TopMetal2", 2412.62, 2833.34], ["TopMetal2", 796.78, 13.00], ["TopMetal2", 1720.12, 13.00], ["TopMetal2", 2643.45, 13.00]]
sources.VSS = [["TopMetal2", 562.70, 2808.59], ["TopMetal2", 1686.09, 2808.59], ["TopMetal2", 2809.48, 2808.59], ["TopMetal2", 843.55, 37.75], ["TopMetal2", 2528.63, 37.75]]
