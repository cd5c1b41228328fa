# Placement reports

proc placed_utilization {} {
    lassign [cell_areas] cells macros
    expr {($cells + $macros) / [core_area]}
}

# Start, end, slack and cell stages of the worst setup paths
proc report_worst_paths {count} {
    set lines {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1] {
        set start [$path_end startpoint]
        set end [$path_end endpoint]
        set ends [list [get_full_name [$start instance]] [get_full_name [$end instance]]]
        set cells {}
        foreach pin [[$path_end path] pins] {
            set cell [get_full_name [$pin instance]]
            if {$cell ni $ends && $cell ni $cells} { lappend cells $cell }
        }
        set slack [sta::time_sta_ui [$path_end slack]]
        lappend lines [format "%8.3f %5d  %s -> %s" $slack [llength $cells] [get_full_name $start] [get_full_name $end]]
    }
    return [lsort -real -index 0 $lines]
}

proc report_placed_timing {name} {
    set directory $::env(REPORTS_DIR)
    file mkdir $directory
    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    set summary [open $directory/place_$name.summary w]
    puts $summary [format "mode %s" $name]
    puts $summary [format "wns %.3f" [expr {min(0.0, $wns)}]]
    puts $summary [format "worst_slack %.3f" $wns]
    puts $summary [format "tns %.3f" $tns]
    puts $summary [format "utilization %.1f" [expr {100 * [placed_utilization]}]]
    puts $summary [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
    close $summary

    set report [open $directory/place_$name.paths w]
    puts $report "   slack stages  start -> end"
    foreach line [report_worst_paths 20] { puts $report $line }
    close $report
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $directory/place_$name.rpt
    puts "reports: $name wns [format %.3f $wns] tns [format %.3f $tns] in $directory"
}

# Setup and hold of a stage at every corner, with utilization and the worst setup paths
proc report_stage_timing {name} {
    set directory $::env(REPORTS_DIR)
    file mkdir $directory
    set summary [open $directory/$name.summary w]
    puts $summary "stage $name"
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        foreach {check side} {setup max hold min} {
            set wns [worst_slack -$side -scene $scene]
            set tns [total_negative_slack -$side -scene $scene]
            puts $summary [format "%s_wns %s %.3f" $check $scene $wns]
            puts $summary [format "%s_tns %s %.3f" $check $scene $tns]
            puts [format "reports: %s %s %s wns %.3f tns %.3f" $name $scene $check $wns $tns]
        }
    }
    puts $summary [format "utilization %.1f" [expr {100 * [placed_utilization]}]]
    puts $summary [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
    close $summary

    set report [open $directory/$name.paths w]
    puts $report "   slack stages  start -> end"
    foreach line [report_worst_paths 20] { puts $report $line }
    close $report
}

# Worst setup and hold slack at every corner, as check values
proc stage_slacks {} {
    set values [dict create]
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        dict set values setup_wns_$scene [format %.3f [worst_slack -max -scene $scene]]
        dict set values hold_wns_$scene [format %.3f [worst_slack -min -scene $scene]]
    }
    return $values
}
