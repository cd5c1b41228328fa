# Clock arrivals behind a mode's port budgets

set level $::env(LEVEL)
set corner $::env(CORNER)
set mode_sdc $::env(MODE_SDC)
puts "arrival: $level, [file tail $mode_sdc] at $corner"

# Read the corner's views, the routed database and sign-off's parasitics
foreach lib [concat $::env(LIBS_[string toupper $corner]) $::env(BLOCK_LIBS)] { read_liberty $lib }
read_db $::env(STAGE_INPUT)
read_spef $::env(SPEF)

# Read the mode as sign-off does, on the built tree
set ::clock_tree_built 1
read_sdc $mode_sdc

# Record each clock's reference register, as the constraints choose it, with its early and
# late arrival, the mean over the registers and their count
set output [open $::env(ARRIVAL_OUTPUT) w]
puts $output "corner $corner"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} { error "arrival: $name has no reference register; the clock tree is not propagated" }
    set pin [lindex $words $at+1]
    set registers [dict size [lindex [::clock_arrival::sinks $name] 1]]
    with_output_to_variable text { report_arrival -digits 6 $pin }
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "arrival: no rising arrival of $name at [get_full_name $pin]"
    }
    set mean [mean_clock_arrival $name]
    puts $output [format "clock %s registers %d mean %.4f reference %s early %.4f late %.4f" \
        $name $registers $mean [get_full_name $pin] $early $late]
    puts [format "arrival: %s mean %.4f ns over %d registers, reference %s at %.4f to %.4f ns" \
        $name $mean $registers [get_full_name $pin] $early $late]
}
close $output
