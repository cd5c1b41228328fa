# Top level sign-off configuration
include = "signoff/mfe_top.limits.toml"
design = "designs/mfe_top.json"
patience = 3

[files]
synth = "build/mfe_top/synth/mfe_top.v"
def = "build/mfe_top/final/mfe_top.def"
gds = "build/mfe_top/final/mfe_top.gds"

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

# Scan ports carry no data outside shift: scan_en and test_mode are held at 0 there,
# so their paths are case-analysed away and no budget applies.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "sw_off", "mbist"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "mfe_slice"
lef = "build/mfe_slice/views/mfe_slice.lef"
gds = "build/mfe_slice/final/mfe_slice.gds"
lib = { slow = "build/mfe_slice/views/mfe_slice_slow.lib", typical = "build/mfe_slice/views/mfe_slice_typ.lib", fast = "build/mfe_slice/views/mfe_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout flow after the first global placement"

[power]
workload = "test=workload"
