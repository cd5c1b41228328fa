# Slice detailed route and repair on extracted wires

set ::clock_tree_built 1
source flow/common/corners.tcl
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Signals up to Metal5
set route_args {-bottom_routing_layer Metal2 -top_routing_layer Metal5}
detailed_route -output_drc $reports/route_drc.rpt {*}$route_args

# Repair on extracted wires and route again. The extraction is nominal, and sign-off
# takes wire capacitance 12% higher at the slow corner. Nominal and scaled slack differed
# by up to 0.35 ns on long nets, so setup is repaired to 0.4 ns.
layout_routed_repair 0.4 0.1 $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules {-slew_margin 40 -cap_margin 30} $route_args

puts "route: [check_antennas -report_file $reports/antennas.rpt] antenna violations after detailed routing"
puts "route: [layout_wiring_faults] wiring faults"
save_stage
