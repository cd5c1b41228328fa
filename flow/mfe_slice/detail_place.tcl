# Slice repair and detailed placement

source flow/common/session.tcl
source flow/common/reports.tcl
source flow/common/spine.tcl
source flow/common/flow_checks.tcl

# Reset spine. rst_n is timed as recovery with 2.6 ns inside the slice and reaches every
# register across 3 mm; generic repair chains buffers there, so it gets a trunk of
# 500 um stretches with a branch for each half of the slice's height.
build_spine rst_n 500.0 2 sg13g2_buf_16 sg13g2_buf_8

# Buffer every port, then repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# Repair setup on the placed wires
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

# Tie the supplies of the cells added here, the spine's too
global_connect

# Report and save
estimate_parasitics -placement
report_placed_timing flow
write_flow_checks place [dict create \
    unplaced_instances [unplaced_instances] \
    illegal_macros [illegal_macros] \
    unconnected_supply_pins [unconnected_supply_pins] \
    setup_wns_slow [format %.3f [worst_slack -max]]]
save_stage
write_def [file dirname $::env(STAGE_OUTPUT)]/$::env(LEVEL).def
