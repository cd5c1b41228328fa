# Flat timing of mfe_top and its slices

set mode $::env(MODE)
set corner $::env(CORNER)
set output $::env(FLAT_OUTPUT)
set reports [file rootname $output]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
puts "flat: $mode at $corner"

# Read the corner's views and both netlists
foreach lib $::env(LIBS_[string toupper $corner]) { read_liberty $lib }
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mfe_top

# Annotate the top and each slice instance
read_spef $::env(TOP_SPEF)
foreach slice $slices { read_spef -path $slice $::env(SLICE_SPEF) }

# Count drivers left without parasitics, which the timer takes as ideal wires. Some
# reset spine ends drive nothing and have no net in the SPEF, so only loaded ones count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set loaded 0
set unloaded 0
foreach name [split $annotation "\n"] {
    set name [string trim $name]
    if {$name eq "" || [string match Found* $name]} continue
    set driver [get_pins -quiet $name]
    if {$driver eq ""} { set driver [get_ports -quiet $name] }
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"]
    if {[llength $loads]} { incr loaded } else { incr unloaded }
}
puts "flat: $loaded loaded and $unloaded unloaded drivers without parasitics"

# Constrain the mode on the built clock tree
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Summary lines
set lines {}
proc record {args} {
    lappend ::lines [join $args " "]
    puts "flat: [join $args " "]"
}

# Worst path of a check through the given pins, as slack, start and end
proc worst_path {check args} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $check {*}$args] {
        if {$worst eq "" || [$path_end slack] < [$worst slack]} { set worst $path_end }
    }
    if {$worst eq ""} { return none }
    format "%.3f %s %s" [sta::time_sta_ui [$worst slack]] [get_full_name [$worst startpoint]] \
        [get_full_name [$worst endpoint]]
}

# Whole design
record unannotated $loaded $unloaded
record setup_wns [format %.3f [worst_slack -max]]
record setup_tns [format %.3f [total_negative_slack -max]]
record setup_worst [worst_path max]
record hold_whs [format %.3f [worst_slack -min]]
record hold_worst [worst_path min]

# Register to register, and the ports apart. Port budgets count from the mean clock
# arrival, which here takes in the slices' registers, some 0.3 ns earlier than the top's.
record register_setup_worst [worst_path max -from [all_registers] -to [all_registers]]
record register_hold_worst [worst_path min -from [all_registers] -to [all_registers]]
proc worst_of {args} {
    set found [lsearch -all -inline -not -exact $args none]
    if {![llength $found]} { return none }
    lindex [lsort -real -index 0 $found] 0
}
record port_setup_worst [worst_of [worst_path max -from [all_inputs]] [worst_path max -to [all_outputs]]]
record port_hold_worst [worst_of [worst_path min -from [all_inputs]] [worst_path min -to [all_outputs]]]

# Endpoints in the top, as the top's own sign-off sees them
set top_cells [get_cells * -filter "ref_name != mfe_slice"]
set top_ends [concat [get_pins -of_objects $top_cells -filter "direction == input"] [all_outputs]]
record top_setup_worst [worst_path max -to $top_ends]
record top_hold_worst [worst_path min -to $top_ends]

# Report the worst paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > ${reports}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > ${reports}_hold.rpt

# Across each slice boundary
foreach slice $slices {
    foreach {side direction} {in input out output} {
        set pins [get_pins $slice/* -filter "direction == $direction"]
        foreach {name check} {setup max hold min} {
            record boundary $slice $side $name [worst_path $check -through $pins]
        }
    }
}

# Border links between neighbouring slices
file delete ${reports}_border.rpt ${reports}_flag.rpt
foreach north [lrange $slices 0 end-1] south [lrange $slices 1 end] {
    foreach {from to out in} [list $north $south nb_s_out nb_n_in $south $north nb_n_out nb_s_in] {
        set through [list -through [get_pins $from/$out*] -through [get_pins $to/$in*]]
        foreach {name check} {setup max hold min} {
            record border ${from}_to_$to $name [worst_path $check {*}$through]
        }
        report_checks -path_delay max {*}$through -format full_clock_expanded -digits 3 >> ${reports}_border.rpt
    }
}

# Slice flags to the collector and the flag ports
foreach slice $slices {
    set flags [get_pins $slice/flg_*]
    foreach {name check} {setup max hold min} {
        record flag $slice $name [worst_path $check -through $flags]
    }
    report_checks -path_delay max -through $flags -format full_clock_expanded -digits 3 >> ${reports}_flag.rpt
}
foreach {name check} {setup max hold min} {
    record flag ports $name [worst_path $check -to [get_ports flag_*]]
}

# Clock pin of every register, by instance
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] { dict set clock_pins [get_full_name [$pin instance]] $pin }

# Mean of the early and late rising arrival at the clock pin
proc clock_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} { return "" }
    expr {($early + $late) / 2}
}

# Count, min, mean, max and skew of a list of arrivals
proc spread {arrivals} {
    if {![llength $arrivals]} { return none }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    format "%d %.3f %.3f %.3f %.3f" [llength $arrivals] $low $mean $high [expr {$high - $low}]
}

# Port registers on both sides of each slice boundary. Reset, scan enable and test mode
# reach every register of the slice, so they do not mark its port registers.
foreach slice $slices {
    set data_pins [lmap pin [get_pins $slice/*] {
        expr {[get_property $pin name] in {clk_pix rst_n scan_en test_mode} ? [continue] : $pin}
    }]
    set registers [dict create slice {} top {}]
    foreach path_end [find_timing_paths -path_delay max -through $data_pins -group_path_count 100000 \
                          -endpoint_path_count 16 -unique_paths_to_endpoint] {
        foreach point [list [$path_end startpoint] [$path_end endpoint]] {
            set instance [get_full_name [$point instance]]
            if {![dict exists $clock_pins $instance]} continue
            if {[string match $slice/* $instance]} {
                dict lappend registers slice $instance
            } elseif {![string match u_slice*/* $instance]} {
                dict lappend registers top $instance
            }
        }
    }
    foreach side {slice top} {
        set arrivals {}
        foreach instance [lsort -unique [dict get $registers $side]] {
            set arrival [clock_arrival [dict get $clock_pins $instance]]
            if {$arrival ne ""} { lappend arrivals $arrival }
        }
        record clock $slice $side [spread $arrivals]
    }
}

# Write the summary in one piece, so that a crashed session leaves none
set file [open $output.new w]
puts $file "session $mode $corner"
foreach line $lines { puts $file $line }
puts $file end
close $file
file rename -force $output.new $output
