# mfe_top timing of one mode (MODE) at the slow and fast corners
#
# Each mode is timed in a session of its own on the database read afresh, with that mode's
# constraints alone as FLOW_SDC. Constraints read after others add to them, so a case
# analysis of one mode would stay set while the next is timed.

set ::clock_tree_built 1
set mode $::env(MODE)
if {[file tail $::env(FLOW_SDC)] ne "$mode.sdc"} {
    error "modes: mode $mode is timed with $::env(FLOW_SDC), not with its own constraints"
}
source [file join [file dirname [info script]] session.tcl]
source flow/common/reports.tcl
set stage $::env(STAGE_NAME)
if {[info exists ::env(SPEF_DIR)]} {
    foreach corner {slow fast} { read_spef -corner $corner [file join $::env(SPEF_DIR) mfe_top_$corner.spef] }
} elseif {$stage eq "place" || $stage eq "cts"} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}

# Setup at the slow corner and hold at both
set line [format "%-8s %12.3f %12.3f %12.3f %12.3f" $mode [worst_slack -max -scene slow] \
    [total_negative_slack -max -scene slow] [worst_slack -min -scene slow] [worst_slack -min -scene fast]]
set out [open [file join $::env(REPORTS_DIR) ${stage}_${mode}.mode] w]
puts $out $line
close $out
puts "modes: $line"
report_checks -path_delay max -scene slow -group_path_count 3 -format full_clock_expanded -digits 3 \
    > [file join $::env(REPORTS_DIR) ${stage}_${mode}_setup.rpt]
report_checks -path_delay min -scene fast -group_path_count 3 -digits 3 \
    > [file join $::env(REPORTS_DIR) ${stage}_${mode}_hold.rpt]
