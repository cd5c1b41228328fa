# Slice clock tree and timing repair

source flow/common/corners.tcl
source flow/common/reports.tcl
source flow/common/clock_reports.tcl
source flow/common/flow_checks.tcl

# Clock tree. IHP's fanout limit of 8 holds on clock nets too, so leaf clusters take at
# most 8 sinks. The skew bound keeps the tree from spending skew on data paths, which
# would move the port registers away from the mean arrival that the budgets count from.
estimate_parasitics -placement
layout_clock_tree 0.3 {-sink_clustering_size 8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}}

# Every SRAM's clock must arrive ahead of the registers that capture its outputs: the read
# path is the slice's longest, and the lead also eases hold into the SRAM
estimate_parasitics -placement
clock_srams_ahead 0.05 {slow fast} sg13g2_buf_4

# Read the constraints again, so that port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing cts_built

# Repair limits, setup and hold at both corners. Hold into the SRAMs is kept 0.1 ns
# clear, since their hold times at the slow corner reach 1 ns and move with slew.
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_connect

# Every SRAM's clock must arrive no later than the registers that capture its outputs
estimate_parasitics -placement
foreach scene {slow fast} {
    set margin [report_sram_clocks $scene]
    if {$margin < 0} { error [format "clocks: an SRAM is clocked %.3f ns after its read registers at %s" [expr {-$margin}] $scene] }
}

report_stage_timing cts
write_flow_checks cts [dict merge [dict create \
    unplaced_instances [unplaced_instances] \
    illegal_macros [illegal_macros] \
    unconnected_supply_pins [unconnected_supply_pins]] [stage_slacks]]
save_stage
