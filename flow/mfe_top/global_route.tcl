# mfe_top global route, repair on the routes, antennas and fill

set ::clock_tree_built 1
source [file join [file dirname [info script]] session.tcl]
source flow/common/reports.tcl
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# Protect the slices' edges. The slice's abstract has no antenna values, so a top net into
# a slice input, or from a slice output into a top gate, can break the rule in the merged
# layout while the checker here sees nothing: put a diode beside each slice input pin and
# beside each top gate that a slice drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $::diode_master "slice_diode_[incr ::diodes]"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    # A kept slice net takes its diode, then stays kept
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm A] connect $net
    $net setDoNotTouch $kept
}
foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne $slice_master_name} continue
    foreach iterm [$slice getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[$load getInst] getMaster] eq [$slice getMaster]} continue
                lassign [[$load getInst] getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
global_connect
detailed_placement
puts "route: $diodes diodes at the slices' edges"

# Derate the layers for pin access
foreach {layers derate} $route_derates {
    set_global_routing_layer_adjustment $layers $derate
}

set overflow [layout_global_route_congested $reports/congestion_first.rpt]
puts "route: first global route, $overflow gcell edges over capacity"
estimate_parasitics -global_routing
report_stage_timing global_route_built

# Repair setup and hold on the global routes, then route the changes
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
set overflow [layout_global_route_congested $reports/congestion.rpt]
puts "route: repaired global route, $overflow gcell edges over capacity"

# Repair setup and hold again on the final routes. The first repair times the nets that
# repair_design and its own moves changed on estimated wires, and where their final route
# takes a detour, a small cell is left driving a long wire.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "route: setup repaired on the final routes, worst slack %.3f ns" [worst_slack -max]]

# Antenna diodes where metal bridges in detailed routing will not do
set antennas [check_antennas]
if {$antennas > 0} {
    global_route -start_incremental
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_placement
    global_route -end_incremental
}
puts "route: $antennas antenna violations before repair, [check_antennas] after"

# Buffer the input ports that repair left driving gates. Sign-off wants a buffer behind
# every port that switches into logic, and setup repair takes out the one that placement
# put behind pwr_ok.
set bare_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        set name [[[$iterm getInst] getMaster] getName]
        if {![regexp {^sg13g2_(buf_|antennanp|s?df|dl)} $name]} {
            lappend bare_ports $bterm
            break
        }
    }
}
if {[llength $bare_ports]} {
    global_route -start_incremental
    foreach bterm $bare_ports {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
        insert_buffer -buffer_cell sg13g2_buf_2 -net [[$bterm getNet] getName] -location $location -buffer_name port_[$bterm getName]
    }
    detailed_placement
    global_route -end_incremental
}
puts "route: [llength $bare_ports] bare input ports buffered: [lmap bterm $bare_ports { $bterm getName }]"

# Keep every input port's buffer through the routed repair, which took out pwr_ok's
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [[$bterm getNet] getSigType] ne "SIGNAL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { lappend port_buffers [[$iterm getInst] getName] }
    }
}
if {[llength $port_buffers]} { set_dont_touch [get_cells $port_buffers] }
puts "route: [llength $port_buffers] input port buffers kept"

# Fill the rows before detailed routing. Decap cells would break the kit's Metal1 rule
# (M1.b), so fill cells alone.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

estimate_parasitics -global_routing
report_stage_timing global_route
set summary [open [file join $reports global_route.summary] a]
puts $summary "overflow_edges $overflow"
close $summary
save_stage
