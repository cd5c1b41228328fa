# Stage session at the slow and fast corners

source flow/common/stage.tcl
source $::env(PNR_HOOKS)
define_corners slow fast
foreach lib $::env(LIBS_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(LIBS_FAST) { read_liberty -corner fast $lib }
read_db $::env(STAGE_INPUT)

# Port budgets count from the tree's mean arrival once it is built (::clock_tree_built)
read_sdc $::env(FLOW_SDC)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source flow/common/routing.tcl
layout_estimate_rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules

# Cells that the kit's platform bars from the netlist
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
