# Slice global route, repair on the routes, antennas and fill

set ::clock_tree_built 1
source flow/common/corners.tcl
source flow/common/reports.tcl
source flow/common/clock_reports.tcl
source flow/common/flow_checks.tcl
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Leave Metal2 and Metal3 room for pin access; the upper layers are lightly used
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.0

# Keep vertical routes out of the strips of a few microns between the SRAMs and the
# east and west die edges. Routes between the channels of the east column took them,
# and they are too narrow to carry them.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set strip {}
    if {[$die xMax] - [$box xMax] < [dbu 10.0]} {
        set strip [list [$box xMax] [$box yMin] [$die xMax] [$box yMax]]
    } elseif {[$box xMin] - [$die xMin] < [dbu 10.0]} {
        set strip [list [$die xMin] [$box yMin] [$box xMin] [$box yMax]]
    }
    if {![llength $strip]} continue
    foreach layer {Metal2 Metal4} {
        odb::dbObstruction_create $block [$tech findLayer $layer] {*}$strip
    }
}

global_route -congestion_report_file $reports/congestion_first.rpt
estimate_parasitics -global_routing
report_stage_timing global_route_built

# Repair setup and hold on the global routes, then route the changes. Slew and load keep
# a margin, because a weak driver on a long wire is what the slow corner's higher wire
# capacitance hurts most.
global_route -start_incremental
repair_design -slew_margin 40 -cap_margin 30
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental

# Antenna diodes where metal bridges in detailed routing will not do
set antennas [check_antennas]
if {$antennas > 0} {
    global_route -start_incremental
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_placement
    global_route -end_incremental
}
puts "route: $antennas antenna violations before repair, [check_antennas] after"

# Fill the rows before detailed routing. Decap cells would break the kit's Metal1 rule
# (M1.b), so fill cells alone.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Route the repaired netlist afresh for the guides of detailed routing, and count the
# tracks that it leaves over capacity
set overflow [layout_global_route $reports/congestion.rpt]

estimate_parasitics -global_routing
report_sram_clocks slow
report_stage_timing global_route
write_flow_checks global_route [dict merge [dict create \
    overflow $overflow \
    unplaced_instances [unplaced_instances] \
    illegal_macros [illegal_macros] \
    unconnected_supply_pins [unconnected_supply_pins]] [stage_slacks]]
save_stage
