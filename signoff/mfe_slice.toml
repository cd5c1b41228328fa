# Slice partition sign-off configuration
include = "signoff/mfe_slice.limits.toml"
design = "designs/mfe_slice.json"

[files]
synth = "build/mfe_slice/synth/mfe_slice.v"
def = "build/mfe_slice/final/mfe_slice.def"
gds = "build/mfe_slice/final/mfe_slice.gds"

# A second bench: the top-level testbench with the four slices inside mfe_top, and probes
# there. Every SRAM holds zeros when it leaves a passed BIST run, no output of a closed
# clamp is high, no slice clock runs while the slices are off, and each slice's outputs
# keep the interface's rules at its ports (MFE_TB_SLICE). The main bench is the slice's own
# testbench. This one counts for coverage and mutants, not at a release.
[[extra_bench]]
top = "mfe_tb"
files = ["rtl/mfe_sync.sv", "rtl/mfe_clock_gate.sv", "rtl/mfe_clamp.sv", "rtl/mfe_ingress.sv", "rtl/mfe_distributor.sv", "rtl/mfe_threshold.sv", "rtl/mfe_window.sv", "rtl/mfe_collector.sv", "rtl/mfe_power.sv", "rtl/mfe_tap.sv", "rtl/mfe_mbist.sv", "rtl/mfe_top.sv", "tb/mfe_tb_pkg.sv", "tb/mfe_tb_probes.sv", "tb/mfe_tb_slice.sv", "tb/mfe_tb_tap.sv", "tb/mfe_tb_flags.sv", "tb/mfe_tb_vectors.sv", "tb/mfe_tb.sv"]
defines = ["MFE_TB_INSIDE", "MFE_TB_SLICE"]
plusargs = ["+test=power", "+test=resets"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/mfe_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfe_slice/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mfe_slice/mbist.sdc"]

# Slice budgets: 3.85 ns of the period outside, so at most 2.6 ns inside on each side
[[timing.port]]
name = "*"
input_ns = [0.0, 3.85]
output_ns = [0.0, 3.85]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Inputs on the interface that the slice leaves unread
[[allow]]
what = "unread_input"
names = ["nb_n_in[16]", "nb_s_in[16]"]
reason = "bit 16 of a border link marks a packet's first beat; the slice takes its neighbours' four beats on its own beat count, two cycles after it sends, and reads bits 15:0 alone"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no clock gate or test bypass, and its scan multiplexers follow scan_en alone; test_mode stays on the port list that the interface gives every slice"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout flow after the first global placement"

[power]
workload = "scene=workload,slice=0"
