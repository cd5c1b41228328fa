# Synthesis of one level

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "synthesis: $name is not set" }
    return $::env($name)
}

proc optional {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return ""
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out
puts "synthesis: $top into $out"

set_thread_count [setting SYNTH_THREADS]

# Libraries, slow corner first and macros last
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
foreach lef [setting SYNTH_LEFS] { read_lef $lef }
set_dont_use [setting SYNTH_DONT_USE]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Registers stay as written, so that register-level checks pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources from the design file
set options [list -top $top]
foreach dir [optional SYNTH_INCLUDE_DIRS] { lappend options -include $dir }
foreach define [optional SYNTH_DEFINES] { lappend options -define $define }
foreach box [optional SYNTH_BLACKBOXES] { lappend options -blackbox $box }
read_rtl {*}$options {*}[setting SYNTH_FILES]
set_reset_inputs [setting SYNTH_RESETS]
link_design

# Keep instantiated clock gates, also those whose enable is constant
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_*lgcp_*"]
puts "synthesis: [llength $gates] instantiated clock gates kept"
if {[llength $gates]} { set_dont_touch $gates }

read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

synthesize -stages $out/stages
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v

# Count cells, and those that are no buffer or tie
set total 0
set buffers 0
set ties 0
set macros 0
foreach cell [get_cells *] {
    incr total
    if {[get_property $cell is_macro]} { incr macros }
    if {[get_property $cell is_buffer]} { incr buffers }
    if {[string match sg13g2_tie* [get_property $cell ref_name]]} { incr ties }
}
set logic [expr {$total - $buffers - $ties}]
set report [open $out/cell_count.txt w]
puts $report "cells $total"
puts $report "buffers $buffers"
puts $report "ties $ties"
puts $report "macros $macros"
puts $report "logic_cells $logic"
close $report
puts "synthesis: $total cells, $logic without buffers and ties, $macros macros"
