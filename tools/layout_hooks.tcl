# Layout hooks of the place-and-route tool

# Have wire estimates foretell extraction by the given rules
proc layout_estimate_rules {rules} {
    set_extraction_rules_file $rules
}

# Clock tree whose skew stays within the bound; unbounded, the builder spends skew on
# data paths
proc layout_clock_tree {max_skew options} {
    clock_tree_synthesis {*}$options -max_skew $max_skew
}

# Repair on extracted wires: extract, repair, route the changes, and keep only the rounds
# that gain
proc layout_routed_repair {setup_margin hold_margin rules design_options route_options} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -design_args $design_options -route_args $route_options
}

# Write the router's markers on the routed design to a file, routing nothing
proc layout_router_check {file} {
    detailed_route -check_only -output_drc $file
}

# Opens, dead ends and rings of the wiring by metal alone; returns their count
proc layout_wiring_faults {} {
    return [check_wiring]
}

# Global route with a congestion report; returns the tracks that it leaves over capacity
proc layout_global_route {report} {
    with_output_to_variable messages { global_route -congestion_report_file $report }
    puts -nonewline $messages
    set pattern {GRT-9010\] [0-9]+ gcell edges exceed the adjusted capacity by ([0-9]+) tracks}
    set found [regexp -all -inline -line $pattern $messages]
    if {![llength $found] && [regexp -line {exceed} $messages]} {
        error "layout_global_route: an overflow message that this hook does not read"
    }
    set overflow 0
    foreach {match tracks} $found { set overflow $tracks }
    return $overflow
}

# Global route that may end over capacity, with a congestion report; returns the gcell
# edges that carry more wires than free tracks
proc layout_global_route_congested {report} {
    with_output_to_variable messages { global_route -allow_congestion -congestion_report_file $report }
    puts -nonewline $messages
    set count 0
    if {[regexp -all -line {exceed|more wires than free tracks|short of free tracks} $messages]} {
        if {![regexp {GRT-9014\] ([0-9]+) gcell edges have more wires} $messages -> count]
                && ![regexp {GRT-9012\].* and ([0-9]+) gcell edges short} $messages -> count]
                && ![regexp {GRT-9010\] ([0-9]+) gcell edges exceed} $messages -> count]} {
            error "layout_global_route_congested: an overflow message that this hook does not read"
        }
    }
    return $count
}

# Weight of area against slack in repair: the area share worth one percent of the period
proc layout_repair_area_weight {ratio} {
    set_opt_config -area_per_period $ratio
}
