# Slice final checks, outputs and routed timing

set ::clock_tree_built 1
source flow/common/corners.tcl
source flow/common/reports.tcl
source flow/common/clock_reports.tcl
source flow/common/flow_checks.tcl
set reports $::env(REPORTS_DIR)
set final $::env(FINAL_DIR)
file mkdir $reports $final

# Checks of the routed layout
check_placement
layout_router_check $reports/final_drc.rpt
set checks [dict create \
    unplaced_instances [unplaced_instances] \
    illegal_macros [illegal_macros] \
    unconnected_supply_pins [unconnected_supply_pins] \
    unrouted_nets [unrouted_nets] \
    router_violations [report_entries $reports/final_drc.rpt] \
    antenna_violations [check_antennas -report_file $reports/final_antennas.rpt] \
    wiring_faults [layout_wiring_faults]]

# Write the database, DEF and netlist ahead of extraction, which drops the router's patches
write_db $final/$::env(LEVEL).odb
write_def $final/$::env(LEVEL).def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $final/$::env(LEVEL).v

# A Verilog netlist can't give a net and an instance one name
set block [ord::get_db_block]
set clashes [lmap net [$block getNets] { expr {[$block findInst [$net getName]] ne "NULL" ? [$net getName] : [continue]} }]
if {[llength $clashes]} { error "final: [llength $clashes] nets share their names with instances: [lrange $clashes 0 4]" }

# Parasitics at each corner. Sign-off takes the wire capacitance of the kit's extraction
# rules 12% higher at the slow corner and 12% lower at the fast one.
# Give each cut the kit's resistance in ohm, as sign-off does. The platform's calibration
# sets a tenth of it, and the slice's timing views then put its clock 64 ps early at the
# slow corner, which the top's sign-off reads through them.
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $final/$::env(LEVEL).spef
foreach {corner scale} {slow 1.12 fast 0.88 typ 1.0} {
    set file [open $final/$::env(LEVEL).spef]
    set text [read $file]
    close $file
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} { error "final: no C_UNIT line in the SPEF" }
    set file [open $final/$::env(LEVEL)_$corner.spef w]
    puts -nonewline $file $text
    close $file
    if {$corner ne "typ"} { read_spef -corner $corner $final/$::env(LEVEL)_$corner.spef }
}

report_sram_clocks slow
report_sram_clocks fast
report_stage_timing final
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $reports/final_hold.rpt
write_flow_checks final [dict merge $checks [stage_slacks]]
