# mfe_top floorplan

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
source [file join $flow_dir libraries.tcl]

# Find the row grid
set db [ord::get_db]
set units [[$db getTech] getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    set found [$lib findSite $site_name]
    if {$found ne "NULL"} { set site $found }
}
set site_width [expr {[$site getWidth] / double($units)}]
set row_height [expr {[$site getHeight] / double($units)}]
proc grid_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

# Derive the die from the slice outline, the channels and the columns
set slice_master [$db findMaster $slice_master_name]
if {$slice_master ne "NULL"} {
    set slice_width [expr {[$slice_master getWidth] / double($units)}]
    set slice_height [expr {[$slice_master getHeight] / double($units)}]
    set outline_source "its LEF"
} else {
    lassign $slice_planned_size slice_width slice_height
    set outline_source "the plan"
}
set slice_x [grid_up $west_column $site_width]
set slice_rows [list [grid_up $edge_channel $row_height]]
for {set index 1} {$index < $slice_count} {incr index} {
    lappend slice_rows [grid_up [expr {[lindex $slice_rows end] + $slice_height + $channel}] $row_height]
}
set slice_rows_pitch [expr {[lindex $slice_rows 1] - [lindex $slice_rows 0]}]
puts "channels [format %.2f [expr {$slice_rows_pitch - $slice_height}]] um, [expr {round(($slice_rows_pitch - $slice_height) / $row_height)}] rows"
set die_width [expr {ceil(($slice_x + $slice_width + $east_column) * 100) / 100.0}]
set die_height [grid_up [expr {[lindex $slice_rows end] + $slice_height + $edge_channel}] $row_height]
set nominal_width [expr {$west_column + $slice_width + $east_column}]
set nominal_height [expr {$slice_count * $slice_height + ($slice_count - 1) * $channel + 2 * $edge_channel}]
puts "slice outline [format %.2f $slice_width] x [format %.2f $slice_height] um, from $outline_source"
puts "die width  = west column $west_column + slice $slice_width + east column $east_column\
      = [format %.2f $nominal_width] um, [format %.2f $die_width] um with the slices on the site grid"
puts "die height = $slice_count slices x $slice_height + [expr {$slice_count - 1}] channels x $channel\
      + 2 edge channels x $edge_channel = [format %.2f $nominal_height] um,\
      [format %.2f $die_height] um with the slices on the row grid"
puts "die aspect = [format %.3f [expr {$die_width / $die_height}]] (width over height)"
if {$slice_master eq "NULL"} {
    error "the slice's LEF is missing, so the design cannot be linked"
}

# Link the netlist
read_verilog $::env(TOP_NETLIST)
link_design mfe_top
set block [ord::get_db_block]

# Make the die, the rows and the tracks
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
# Lay the tracks of Metal1 to Metal5 on the cells' own grid (0.48 um across, 0.42 um up),
# which the kit's pitches miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Find the core
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]

# Find the slices by master, north to south by name
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master_name} { lappend slices [$inst getName] }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != $slice_count} {
    error "found [llength $slices] instances of $slice_master_name, expected $slice_count"
}

# Place the slices on the row grid, south upwards
foreach name [lreverse $slices] y $slice_rows {
    place_macro -macro_name $name -location [list $slice_x $y] -orientation R0 -exact
    puts [format "placed %-9s R0  at %8.2f %8.2f" $name $slice_x $y]
    set slice_bottom($name) $y
}

# Keep the edge channels above and below the slices clear of cells, and the die's first
# and last rows too, where the grid's via stacks leave a cell's pins no way in
set slice_south [tcl::mathfunc::min {*}[lmap name $slices { set slice_bottom($name) }]]
set slice_north [expr {[tcl::mathfunc::max {*}[lmap name $slices { set slice_bottom($name) }]] + $slice_height}]
foreach {left low right high} [list $slice_x $core_bottom [expr {$slice_x + $slice_width}] $slice_south \
        $slice_x $slice_north [expr {$slice_x + $slice_width}] $core_top \
        $core_left $core_bottom $core_right [expr {$core_bottom + $row_height}] \
        $core_left [expr {$core_top - $row_height}] $core_right $core_top] {
    odb::dbBlockage_create $block [expr {round($left * $units)}] [expr {round($low * $units)}] \
        [expr {round($right * $units)}] [expr {round($high * $units)}]
}

# Place the table SRAMs at both ends of the west column
foreach name $table_names {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $table_master_name && [string match "*${name}*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { error "found [llength $found] instances of $table_master_name for $name" }
    set tables($name) [lindex $found 0]
}
set table_master [$db findMaster $table_master_name]
# Turned by R90, the SRAM's long side runs north to south
set table_height [expr {[$table_master getWidth] / double($units)}]
set middle_lower [lindex [lsort -real [lmap name $slices { set slice_bottom($name) }]] [expr {$slice_count / 2 - 1}]]
set channel_low [expr {$middle_lower + $slice_height}]
set channel_high [expr {$channel_low + ($slice_rows_pitch - $slice_height)}]
set north_y [expr {$core_bottom + floor(($core_top - $table_height - $core_bottom) / $row_height) * $row_height}]
set table_places [list [list $core_left $north_y] [list $core_left $core_bottom]]
foreach name $table_names place $table_places {
    set inst_name [$tables($name) getName]
    place_macro -macro_name $inst_name -location $place -orientation $table_orient -exact
    puts [format "placed %-9s %s at %8.2f %8.2f" $name $table_orient {*}$place]
    set table_span($name) [list [lindex $place 1] [expr {[lindex $place 1] + $table_height}]]
}

# Keep the rows clear of the macros
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set halo [expr {[[$inst getMaster] getName] eq $slice_master_name ? $slice_halo : $table_halo}]
    set margin [expr {round($halo * $units)}]
    odb::dbBox_create $inst $margin $margin $margin $margin
    $inst setPlacementStatus FIRM
}
cut_rows

# Place the pins by edge
proc port_names {pattern} {
    lmap port [get_ports $pattern] { get_full_name $port }
}
set middle [expr {$die_height / 2.0}]
# Put each quarter's pixel pins level with the slice pins that their words reach, and
# each quarter's flag pins level with the slice pins that drive them, so that both
# buses run straight across the columns. Pins over a table use the layer above it.
proc slice_pin_y {master pin} {
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} { error "the slice has no pin $pin" }
    set box [$mterm getBBox]
    expr {([$box yMin] + [$box yMax]) / 2.0 / [[[ord::get_db] getTech] getDbUnitsPerMicron]}
}
proc over_table {y} {
    foreach name [array names ::table_span] {
        lassign $::table_span($name) low high
        if {$y > $low - $::table_halo && $y < $high + $::table_halo} { return 1 }
    }
    return 0
}
foreach name $slices quarter {0 1 2 3} {
    for {set bit 0} {$bit < 64} {incr bit} {
        set y [expr {$slice_bottom($name) + [slice_pin_y $slice_master "px_data\[$bit\]"]}]
        set layer [expr {[over_table $y] ? $pin_layer_over_table : $pin_layer_horizontal}]
        place_pin -pin_name "pix_data\[[expr {64 * $quarter + $bit}]\]" -layer $layer \
            -location [list 0 $y] -force_to_die_boundary
    }
    for {set bit 0} {$bit < 32} {incr bit} {
        set y [expr {$slice_bottom($name) + [slice_pin_y $slice_master "flg_data\[$bit\]"]}]
        place_pin -pin_name "flag_data\[[expr {32 * $quarter + $bit}]\]" -layer $pin_layer_horizontal \
            -location [list $die_width $y] -force_to_die_boundary
    }
}
# Put the stream's control pins and clk_pix in the middle channel, between the tables
set control_pins {clk_pix rst_n pix_valid pix_sof pix_sol pix_cfg}
set control_y [expr {($channel_low + $channel_high) / 2.0 - $control_pin_pitch * ([llength $control_pins] - 1) / 2.0}]
foreach pin $control_pins {
    place_pin -pin_name $pin -layer $pin_layer_horizontal -location [list 0 $control_y] -force_to_die_boundary
    set control_y [expr {$control_y + $control_pin_pitch}]
}
set half_span [expr {$pixel_pin_span / 2.0}]
set stream_pins [concat flag_valid flag_sof flag_sol [port_names vec_*]]
set_io_pin_constraint -pin_names $stream_pins -region right:[expr {$middle - $half_span / 2}]-[expr {$middle + $half_span / 2}]
set top_scan_outputs {}
set slice_scan_outputs {}
foreach port [port_names scan_out*] {
    scan $port {scan_out[%d]} bit
    if {$bit < $top_scan_chains} { lappend top_scan_outputs $port } else { lappend slice_scan_outputs $port }
}
set test_pins [concat tck tms tdi trst_n tdo scan_en test_mode pwr_en pwr_ok [port_names scan_in*] $top_scan_outputs]
set_io_pin_constraint -pin_names $test_pins -region bottom:[join $south_west_pins -]
lassign $south_east_pins from_east to_east
set_io_pin_constraint -pin_names $slice_scan_outputs \
    -region bottom:[expr {$die_width - $from_east}]-[expr {$die_width - $to_east}]

# Find the flops that tck clocks, through buffers and inverters
proc clock_sinks {port} {
    set sinks {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                lappend sinks [$inst getName]
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $sinks
}
set tap_flops [clock_sinks tck]
puts "scan: [llength $tap_flops] cells on tck"

# Swap every flop but the TAP's for its scan twin, ahead of the grid
source flow/common/scan.tcl
scan_swap scan_en [lmap name $tap_flops { string map {\\ \\\\ * \\* ? \\? [ \\[ ] \\]} $name }]

# Build the power grid
source [file join $flow_dir grid.tcl]

# Place the other pins, off the grid's via stacks along the die's edges
set excludes {}
# Keep the south pins off the supply vias and the pin layer's supply wires within a
# micron of the die's south edge, the rail's via stacks under the stitches and straps,
# which the router would short them to
set spans {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box yMin] > $units} continue
            if {![$box isVia] && [[$box getTechLayer] getName] ne $pin_layer_vertical} continue
            lappend spans [list [expr {[$box xMin] / double($units) - 0.5}] [expr {[$box xMax] / double($units) + 0.5}]]
        }
    }
}
set merged {}
foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
        lappend merged [list $low $high]
    }
}
foreach span $merged {
    lassign $span low high
    lappend excludes -exclude bottom:[format %.2f [expr {max($low, 0.0)}]]-[format %.2f [expr {min($high, $die_width)}]]
}
puts "pins: [llength $merged] stretches of the south edge kept clear of the grid"
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical {*}$excludes

# Save the floorplan
write_db [file join $::env(RESULTS_DIR) mfe_top.odb]
write_def [file join $::env(RESULTS_DIR) mfe_top.def]
