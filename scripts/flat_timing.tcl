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

# Summary lines
set lines {}
proc record {args} {
    lappend ::lines [join $args " "]
    puts "flat: [join $args " "]"
}

# Mean of the early and late rising arrival at the clock pin
proc clock_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} { return "" }
    expr {($early + $late) / 2}
}

# Constrain the mode. The SDC's at_mean_arrival would count the port budgets from the mean
# clock arrival over every register, slices included, so the SDC is read as before the
# tree, which sets the port delays with no reference pin. They are set again below.
set ::clock_tree_built 0
read_sdc $::env(MODE_SDC)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Find the top's port registers of each clock, outside every slice, at the far end of a
# path from an input or to an output whose delay counts from that clock
set port_registers [dict create]
foreach clock [all_clocks] { dict set port_registers [get_name $clock] {} }
foreach {side ports} [list endpoint [list -from [all_inputs]] startpoint [list -to [all_outputs]]] {
    foreach path_end [find_timing_paths -path_delay max {*}$ports -group_path_count 100000 \
                          -endpoint_path_count 100 -unique_paths_to_endpoint] {
        set launch [get_property $path_end startpoint_clock]
        set capture [get_property $path_end endpoint_clock]
        if {$launch eq "" || $capture eq "" || [get_name $launch] ne [get_name $capture]} continue
        set instance [get_full_name [[get_property $path_end $side] instance]]
        if {![string match u_slice*/* $instance]} { dict lappend port_registers [get_name $launch] $instance }
    }
}

# Take as each clock's reference the port register clocked nearest their mean. Clock
# gates and registers of the falling edge are left out, as sign-off leaves them out.
set references [dict create]
foreach clock [dict keys $port_registers] {
    set wanted [dict create]
    foreach instance [dict get $port_registers $clock] { dict set wanted $instance 1 }
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {![dict exists $wanted [get_full_name $cell]]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        set arrival [clock_arrival $pin]
        if {$arrival ne ""} { lappend arrivals [list $arrival [get_full_name $pin] $pin] }
    }
    if {![llength $arrivals]} {
        record reference $clock none
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals { lindex $item 0 }]] / [llength $arrivals]}]
    set ranked [lmap item $arrivals { list [expr {abs([lindex $item 0] - $mean)}] {*}$item }]
    lassign [lindex [lsort -real -index 0 [lsort -index 2 $ranked]] 0] offset arrival name pin
    dict set references $clock $pin
    record reference $clock [format "%d %.3f %.3f %s" [llength $arrivals] $mean $arrival $name]
}

# Set every clocked port delay again, counted from its clock's reference. None has a
# reference pin yet, so each can be unset before it is set anew.
write_sdc ${reports}_read.sdc
set file [open ${reports}_read.sdc]
set sdc_lines [split [read $file] "\n"]
close $file
set cleared [dict create]
set reset 0
foreach line $sdc_lines {
    if {![regexp {^set_(input|output)_delay } $line -> direction]} continue
    if {![regexp { -clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} continue
    if {![dict exists $references $clock]} continue
    if {[string match "* -reference_pin *" $line]} { error "port delay read with a reference pin: $line" }
    if {![regexp { \[get_ports \{([^\}]+)\}\]$} $line -> port]} { error "port delay on no port: $line" }
    set edge [expr {[string match "* -clock_fall *" $line] ? "-clock_fall" : ""}]
    if {![dict exists $cleared $direction $clock $edge $port]} {
        unset_${direction}_delay -clock $clock {*}$edge [get_ports $port]
        dict set cleared $direction $clock $edge $port 1
    }
    set reference [dict get $references $clock]
    eval [regsub { (\[get_ports \{)} $line { -reference_pin $reference \1}]
    incr reset
}
write_sdc ${reports}.sdc
puts "flat: $reset port delays set against the top's port registers"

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

# Register to register, and the ports apart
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

# Report the worst paths, and those of the ports apart
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > ${reports}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > ${reports}_hold.rpt
file delete ${reports}_ports.rpt
foreach check {max min} {
    foreach ports [list [list -from [all_inputs]] [list -to [all_outputs]]] {
        report_checks -path_delay $check {*}$ports -group_path_count 3 -format full_clock_expanded -digits 3 \
            >> ${reports}_ports.rpt
    }
}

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

# Count, min, mean, max and skew of a list of arrivals
proc spread {arrivals} {
    if {![llength $arrivals]} { return none }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    format "%d %.3f %.3f %.3f %.3f" [llength $arrivals] $low $mean $high [expr {$high - $low}]
}

# Registers on both sides of each slice boundary. Reset, scan enable and test mode reach
# every register of the slice, so they do not mark its boundary registers.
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
