# Slice repair and detailed placement

source flow/common/session.tcl
source flow/common/reports.tcl

estimate_parasitics -placement

# A buffer at every port, then slew, capacitance and fanout repair
buffer_ports
repair_design

detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_placed_timing flow

save_stage
write_def [file dirname $::env(STAGE_OUTPUT)]/$::env(LEVEL).def
