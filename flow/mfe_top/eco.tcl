# mfe_top ECO on the routed database

set ::clock_tree_built 1
source [file join [file dirname [info script]] session.tcl]
set reports $::env(REPORTS_DIR)
set eco [file dirname $::env(STAGE_OUTPUT)]
set block [ord::get_db_block]

# Extract with the kit's cut resistance and read the SPEF at both corners, wire capacitance
# 12% higher at slow and 12% lower at fast, as final.tcl writes it and sign-off takes it
proc read_extraction {folder} {
    foreach {layer ohms} $::cut_resistance { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    write_spef $folder/nominal.spef
    set file [open $folder/nominal.spef]
    set text [read $file]
    close $file
    foreach {corner scale} {slow 1.12 fast 0.88} {
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} { error "eco: no C_UNIT line in the SPEF" }
        set file [open $folder/$corner.spef w]
        puts -nonewline $file $scaled
        close $file
        read_spef -corner $corner $folder/$corner.spef
    }
}

# Time the routed layout on the final extraction. The routed repair works on parasitics of
# its own, which read the clamp and table write paths about 0.2 ns better than this.
read_extraction $eco
puts [format "eco: before, setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]

# One round: repair on the present extraction, place, route the changed nets again and
# extract. The changed nets' new wires can time worse than the repair took them (in top
# run 7 a round ended at -0.105 ns where the repair had reached +0.066), so the stage runs
# a further round on the new wires while setup is under eco_setup_target or hold misses,
# at most eco_rounds in all. Sign-off read the top's setup 0.023 ns under the flow's on
# the layout of top run 6.
set eco_rounds 3
set eco_setup_target 0.05
proc eco_round {round} {
    # Note each cell's master and place, so that the nets of new, resized or moved cells are
    # routed again
    set before [dict create]
    foreach inst [$::block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    # Repair setup and hold on these wires. Buffers are not taken out, cones not rebuilt and
    # pins not swapped, so that every change shows as a new, resized or moved cell.
    set setup_margin 0.15
    set hold_margin 0.05
    global_route -start_incremental

    # Hold slew and load within the library's limits on this extraction, ahead of the timing
    # repair. Sign-off found two pins 0.028 ns over the slow corner's slew limit at the end of
    # a 1.7 mm net that the routed repair, on parasitics of its own, had passed.
    repair_design -slew_margin 5 -cap_margin 5

    # Let repair spend more area per gain. At its default worth (2.7% of area for 1% of the
    # period) the setup repair stopped with the clamp enable's tree 0.03 ns short, while the
    # top has more free area than cells.
    layout_repair_area_weight 20
    remove_fillers
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_remap -skip_pin_swap
    repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -skip_remap -skip_pin_swap
    detailed_placement

    # Drop the wires of every net on a changed cell
    set changed [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
        }
    }
    dict for {name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: round $round, [dict size $changed] nets on changed cells to route again"
    global_route -end_incremental

    # Fill and route the changes
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    detailed_route -output_drc $::reports/eco_drc_$round.rpt -verbose 1 -bottom_routing_layer Metal2 -top_routing_layer TopMetal1
    puts "eco: round $round, [check_antennas -report_file $::reports/eco_antennas_$round.rpt] antenna violations after routing"
    puts "eco: round $round, [layout_wiring_faults] wiring faults"

    # Time the result on a new extraction
    read_extraction $::eco
    puts [format "eco: round $round, after, setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
    eco_round $round
    if {[worst_slack -max] >= $eco_setup_target && [worst_slack -min] >= 0} break
}
file copy -force $reports/eco_drc_[expr {min($round, $eco_rounds)}].rpt $reports/eco_drc.rpt
file copy -force $reports/eco_antennas_[expr {min($round, $eco_rounds)}].rpt $reports/eco_antennas.rpt
save_stage
