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

# Supply ECO on TopMetal2. The slices draw most of VSS's current, over TopMetal1 stubs
# under the VDD_AON bus. From taps at the corners and the middle of the north edge, where
# the grid stage puts them (taps in settings.tcl), that current runs along the bus lines,
# and VSS's static drop is 1.01% against the 0.8% limit (top run record 7). So the VSS taps
# move here to even places along the buses, over the slice straps, and rungs of
# rung_length every rung_pitch join the lines of each VSS bus, as they join the lines of a
# slice strap: 0.49%. Nothing routes on TopMetal2, so the change comes after the last
# routing round and leaves the routed layout as it is; made in the grid stage, it moves the
# placement that the top's timing is closed on (top run record 7).
set supply_eco_net VSS
set supply_eco_spread even
proc supply_eco {} {
    global block supply_eco_net supply_eco_spread rung_length rung_pitch tap_size taps
    set tm2 [[ord::get_db_tech] findLayer TopMetal2]
    set net [$block findNet $supply_eco_net]
    set wire [lindex [$net getSWires] 0]
    set die [$block getDieArea]
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]

    # The bus lines: the net's TopMetal2 shapes that run along most of the die's width
    set lines {south {} north {}}
    foreach box [$wire getWires] {
        if {[$box getTechLayer] ne $tm2 || [$box getDX] < 0.9 * [$die dx]} continue
        dict lappend lines [expr {[$box yMin] < $middle ? "south" : "north"}] \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach {net_name counts spread} $taps {
        if {$net_name eq $supply_eco_net} { set tap_counts $counts }
    }
    lassign $tap_size tap_width tap_height
    set bterm [$block findBTerm $supply_eco_net]
    foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set rungs 0
    foreach side {north south} count $tap_counts {
        set side_lines [lsort -integer -index 1 [dict get $lines $side]]
        if {[llength $side_lines] < 2} { error "supply ECO: $supply_eco_net has [llength $side_lines] bus lines on the $side edge" }
        lassign [lindex $side_lines 0] left
        lassign [lindex $side_lines 0] - - right
        foreach first [lrange $side_lines 0 end-1] second [lrange $side_lines 1 end] {
            for {set x $left} {$x + [dbu $rung_length] <= $right} {incr x [dbu $rung_pitch]} {
                odb::dbSBox_create $wire $tm2 $x [lindex $first 3] [expr {$x + [dbu $rung_length]}] [lindex $second 1] STRIPE
                incr rungs
            }
        }
        # Taps on the line nearest the die edge, on the manufacturing grid
        lassign [lindex $side_lines [expr {$side eq "south" ? 0 : "end"}]] - line_low - line_high
        set tap_bottom [expr {round(($line_low + $line_high - [dbu $tap_height]) / 2.0 / $grid) * $grid}]
        for {set index 0} {$index < $count} {incr index} {
            if {$supply_eco_spread eq "ends"} {
                set center [expr {$left + [dbu $tap_width] / 2.0 + $index * ($right - $left - [dbu $tap_width]) / max(1, $count - 1)}]
            } else {
                set center [expr {$left + ($index + 0.5) * ($right - $left) / $count}]
            }
            set x1 [expr {round(($center - [dbu $tap_width] / 2.0) / $grid) * $grid}]
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $tm2 $x1 $tap_bottom [expr {$x1 + [dbu $tap_width]}] [expr {$tap_bottom + [dbu $tap_height]}]
            $pin setPlacementStatus FIRM
        }
    }
    puts "eco: supply, $rungs rungs on the $supply_eco_net buses, [llength [$bterm getBPins]] $supply_eco_net taps spread $supply_eco_spread"
}
supply_eco
save_stage
