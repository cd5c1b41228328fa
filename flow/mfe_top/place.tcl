# mfe_top placement

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
source [file join $flow_dir libraries.tcl]

# Load the floorplan and the functional constraints
read_db $::env(FLOORPLAN_DB)
read_sdc $::env(TOP_SDC)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells

# Buffer the ports, the test controls too, which are held by case analysis
buffer_ports
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net $port -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# Spread the cells
global_placement -timing_driven -density $place_density

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design -case_ports

# Legalize and repair setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# Report the placed timing at the slow corner
estimate_parasitics -placement
set reports $::env(RESULTS_DIR)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [file join $reports timing_paths.rpt]
report_checks -path_delay min -group_path_count 3 >> [file join $reports timing_paths.rpt]
report_worst_slack -max > [file join $reports timing.txt]
report_tns >> [file join $reports timing.txt]

# Report the top's utilization over its own area, outside the slices
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set own_area [expr {double([$core dx]) * [$core dy]}]
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getName] eq $slice_master_name} {
        set own_area [expr {$own_area - $area}]
    } elseif {![string match "*fill*" [$master getName]]} {
        set used_area [expr {$used_area + $area}]
    }
}
set utilization [format %.1f [expr {100.0 * $used_area / $own_area}]]
set summary [open [file join $reports timing.txt] a]
puts $summary "utilization $utilization % of [format %.0f [expr {$own_area / $units / $units}]] um2 outside the slices"
close $summary
puts "top utilization $utilization %"

# Save the placement
write_db [file join $::env(RESULTS_DIR) mfe_top.odb]
write_def [file join $::env(RESULTS_DIR) mfe_top.def]
