# mfe_top clock tree and timing repair

source [file join [file dirname [info script]] session.tcl]
source flow/common/reports.tcl
source flow/common/clock_reports.tcl

# Clock tree. IHP's fanout limit of 8 holds on clock nets too, so leaf clusters take at
# most 8 sinks. The slices' clock pins count with the insertion delay of their timing
# views, so their registers line up with the top's.
estimate_parasitics -placement
layout_clock_tree 0.3 {-sink_clustering_size 8 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}}

# Read the constraints again, so that port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing cts_built

# Repair limits, setup and hold at both corners. Hold into the table SRAMs is kept 0.1 ns
# clear, since their hold times at the slow corner reach 1 ns and move with slew.
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# Every table SRAM's clock must arrive no later than its read registers'
estimate_parasitics -placement
set margin [report_table_clocks]
if {$margin < 0} { error [format "clocks: a table SRAM is clocked %.3f ns after its read registers" [expr {-$margin}]] }

report_stage_timing cts
save_stage
write_def [file rootname $::env(STAGE_OUTPUT)].def
