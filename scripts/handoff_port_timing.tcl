# Worst slack at each port of a level, or of its timing model

set corner $::env(CORNER)
set sdc $::env(PORT_SDC)
puts "ports: [file tail $sdc] at $corner"

# Read the corner's views, then the design: a routed database, a netlist, or a wrapper
# around a timing model
foreach lib [concat $::env(LIBS_[string toupper $corner]) $::env(BLOCK_LIBS)] { read_liberty $lib }
if {[info exists ::env(STAGE_INPUT)] && $::env(STAGE_INPUT) ne ""} {
    read_db $::env(STAGE_INPUT)
} else {
    read_verilog $::env(PORT_NETLIST)
    link_design $::env(PORT_TOP)
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
}

# Read the constraints between markers, so that the log shows what they alone caused. A
# mode's own SDC counts its budgets from the built tree.
if {[info exists ::env(CLOCK_TREE_BUILT)]} { set ::clock_tree_built $::env(CLOCK_TREE_BUILT) }
puts "ports: reading constraints $sdc"
read_sdc $sdc
puts "ports: constraints read"
set_propagated_clock [all_clocks]

# Worst slack of the paths through the given options, in ns, or none
proc worst_slack {args} {
    set worst ""
    foreach path_end [find_timing_paths {*}$args -group_path_count 10000 -endpoint_path_count 1] {
        set slack [$path_end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { return none }
    format %.4f [sta::time_sta_ui $worst]
}

# Ports that no input or output delay reaches, as the timer lists them
with_output_to_variable text { check_setup -verbose }
set undelayed {}
set listing 0
foreach line [split $text "\n"] {
    if {[regexp {ports? missing set_(input|output)_delay} $line]} {
        set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
        lappend undelayed $name
    } else {
        set listing 0
    }
}

# Write each port with its setup and hold slack, the constant it is held at (or open where
# it reaches no cell) and whether a port delay reaches it
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [$clock sources] { lappend clock_ports [get_full_name $source] }
}
set output [open $::env(PORTS_OUTPUT) w]
set count 0
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
    set net [get_nets -quiet -of_objects $port]
    set reached [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]]}]
    set constant [expr {$value in {0 1} ? $value : ($reached ? "-" : "open")}]
    set delay [expr {$name in $undelayed ? "none" : "delay"}]
    puts $output "port $name $direction [worst_slack -path_delay max $side $port] [worst_slack -path_delay min $side $port] $constant $delay"
    incr count
}

# Count the endpoints that no constraint reaches
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> unconstrained
puts $output "unconstrained_endpoints $unconstrained"
puts $output "end"
close $output
puts "ports: $count ports written to $::env(PORTS_OUTPUT)"
