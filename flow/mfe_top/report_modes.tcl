# mfe_top timing of every mode at the slow and fast corners

set ::clock_tree_built 1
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

# Setup at the slow corner and hold at both, mode by mode
set summary [open [file join $::env(REPORTS_DIR) ${stage}_modes.txt] w]
puts $summary [format "%-8s %12s %12s %12s %12s" mode setup_slow tns_slow hold_slow hold_fast]
foreach mode {func sw_off shift mbist} {
    read_sdc constraints/mfe_top/$mode.sdc
    set_propagated_clock [all_clocks]
    set line [format "%-8s %12.3f %12.3f %12.3f %12.3f" $mode [worst_slack -max -scene slow] \
        [total_negative_slack -max -scene slow] [worst_slack -min -scene slow] [worst_slack -min -scene fast]]
    puts $summary $line
    puts "modes: $line"
    report_checks -path_delay max -scene slow -group_path_count 3 -format full_clock_expanded -digits 3 \
        > [file join $::env(REPORTS_DIR) ${stage}_${mode}_setup.rpt]
    report_checks -path_delay min -scene fast -group_path_count 3 -digits 3 \
        > [file join $::env(REPORTS_DIR) ${stage}_${mode}_hold.rpt]
}
close $summary
