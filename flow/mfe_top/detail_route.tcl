# mfe_top detailed route

set ::clock_tree_built 1
source [file join [file dirname [info script]] session.tcl]
set reports $::env(REPORTS_DIR)

# Route only on a global route without overflow
set summary [open [file join $reports global_route.summary]]
regexp {overflow_edges (\d+)} [read $summary] -> overflow
close $summary
if {$overflow > 0 && ![info exists ::env(ROUTE_ANYWAY)]} {
    error "route: the global route left $overflow gcell edges over capacity"
}

# Signals on Metal2 to TopMetal1; the router mends antennas with bridges and diodes at the end
set limit [expr {[info exists ::env(ROUTE_TIME_LIMIT)] ? [list -droute_time_limit $::env(ROUTE_TIME_LIMIT)] : {}}]
set route_args [list -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 {*}$limit]
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 {*}$route_args

# Repair on extracted wires and route again. The extraction is nominal, and sign-off takes
# wire capacitance 12% higher at the slow corner. The collector's lane muxes drive wires of
# several hundred um from gates of drive 1, which lost 0.46 ns to that margin at 0.4 ns,
# so setup is repaired with a margin of its own (routed_setup_margin). Cuts take the
# kit's resistance in ohm, which set_layer_rc's estimates before routing do not take.
foreach {layer ohms} $cut_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
layout_routed_repair $routed_setup_margin 0.1 $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules {-slew_margin 40 -cap_margin 30} $route_args
puts "route: [check_antennas -report_file $reports/antennas.rpt] antenna violations after detailed routing"
puts "route: [layout_wiring_faults] wiring faults"
save_stage
