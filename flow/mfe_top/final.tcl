# mfe_top final checks and outputs

set ::clock_tree_built 1
source [file join [file dirname [info script]] session.tcl]
source flow/common/reports.tcl
source flow/common/flow_checks.tcl
set reports $::env(REPORTS_DIR)
set final $::env(FINAL_DIR)
file mkdir $reports $final

# Checks of the routed layout
check_placement
layout_router_check $reports/final_drc.rpt
set antennas [check_antennas -report_file $reports/final_antennas.rpt]
set faults [layout_wiring_faults]

# Rename the nets that share their names with instances, as the kept reset trunk's do,
# since a Verilog netlist can't give a net and an instance one name
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] eq "NULL"} continue
    set name "[$net getName]_net"
    if {[$block findNet $name] ne "NULL"} { error "final: net $name is taken" }
    $net rename $name
    incr renamed
}
puts "final: $renamed nets renamed apart from their instances"
set clashes [lmap net [$block getNets] { expr {[$block findInst [$net getName]] ne "NULL" ? [$net getName] : [continue]} }]
if {[llength $clashes]} { error "final: [llength $clashes] nets share their names with instances: [lrange $clashes 0 4]" }

# Write the database, DEF and netlist ahead of any extraction, which drops the router's patches
write_db $final/mfe_top.odb
write_def $final/mfe_top.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $final/mfe_top.v

# Parasitics at each corner. Sign-off takes the wire capacitance of the kit's extraction
# rules 12% higher at the slow corner and 12% lower at the fast one.
foreach {layer ohms} $cut_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $final/mfe_top.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
    set file [open $final/mfe_top.spef]
    set text [read $file]
    close $file
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} { error "final: no C_UNIT line in the SPEF" }
    set file [open $final/mfe_top_$corner.spef w]
    puts -nonewline $file $text
    close $file
    read_spef -corner $corner $final/mfe_top_$corner.spef
}

# Routed timing on extracted wires at both corners
report_stage_timing final
set file [open $reports/final_drc.rpt]
set markers [regexp -all -line {^violation type} [read $file]]
close $file
set summary [open [file join $reports final.summary] a]
puts $summary "router_violations $markers"
puts $summary "antenna_violations $antennas"
puts $summary "wiring_faults $faults"
close $summary
puts "final: $markers router markers, $antennas antenna violations, $faults wiring faults"

# Write the checks for the flow report gate
write_flow_checks final [dict merge [dict create \
    unplaced_instances [unplaced_instances] \
    illegal_macros [illegal_macros] \
    unconnected_supply_pins [unconnected_supply_pins] \
    unrouted_nets [unrouted_nets] \
    router_violations $markers \
    antenna_violations $antennas \
    wiring_faults $faults] [stage_slacks]]
