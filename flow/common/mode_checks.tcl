# Constraint checks and setup slack of one mode at the slow corner

source flow/common/stage.tcl
source flow/common/flow_checks.tcl
foreach lib $::env(LIBS_SLOW) { read_liberty $lib }
read_db $::env(STAGE_INPUT)

# Constraints, with the names that match nothing counted
set built [expr {$::env(CLOCK_TREE_BUILT) eq "1"}]
if {$built} { set ::clock_tree_built 1 }
with_output_to_variable messages { read_sdc $::env(MODE_SDC) }
puts -nonewline $messages
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\] .*(not found|does nothing)} $messages]
if {$built} { set_propagated_clock [all_clocks] }
source flow/common/routing.tcl

# Routed wires where the stage has them, else estimates from the placement
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
    read_spef $::env(STAGE_SPEF)
} else {
    estimate_parasitics -placement
}

# Count each kind of gap that check_setup finds
proc setup_gaps {option} {
    with_output_to_variable text { check_setup -verbose $option }
    set count 0
    foreach {match number} [regexp -all -inline -line {There (?:are|is) ([0-9]+)} $text] {
        incr count $number
    }
    if {$count} { puts -nonewline $text }
    return $count
}

write_flow_checks $::env(CHECK_NAME) [dict create \
    mode $::env(MODE) \
    unmatched_constraints $unmatched \
    unconstrained_endpoints [setup_gaps -unconstrained_endpoints] \
    missing_port_delays [expr {[setup_gaps -no_input_delay] + [setup_gaps -no_output_delay]}] \
    unclocked_registers [setup_gaps -no_clock] \
    timing_loops [setup_gaps -loops] \
    setup_wns_slow [format %.3f [worst_slack -max]] \
    setup_tns_slow [format %.3f [total_negative_slack -max]]]
