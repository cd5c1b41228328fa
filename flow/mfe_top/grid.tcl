# mfe_top power grid

# Connect the top's cells and the SRAMs
set slice_pattern "^([join [lmap name $slices { string map {. \\.} $name }] |])\$"
foreach name {VDD_AON VDD_SW VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    $net setSpecial
    $net setSigType [expr {$name eq "VSS" ? "GROUND" : "POWER"}]
}
add_global_connection -net VDD_AON -pin_pattern {^VDD$} -power
add_global_connection -net VDD_AON -pin_pattern {^VDD!$}
add_global_connection -net VDD_AON -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern "^(?!$slice_pattern).*" -pin_pattern {^VSS!?$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_AON -ground VSS

# Lay the rails, the column straps and the channel straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -nets {VDD_AON VSS}
set east_left [expr {$die_width - $east_column}]
set column_centers $west_column_straps
foreach {net_name x} $east_column_straps {
    lappend column_centers $net_name [expr {$east_left + $x}]
}
foreach {net_name center} $column_centers {
    add_pdn_stripe -grid core -layer TopMetal1 -width $column_strap_width -pitch $die_width \
        -offset [expr {$center - $core_left}] -number_of_straps 1 -nets $net_name -extend_to_boundary
}
add_pdn_stripe -grid core -layer Metal4 -width $stitch_width -pitch $stitch_pitch -offset [expr {$stitch_pitch / 2}] \
    -nets {VDD_AON VSS}
set slice_bottoms [lsort -real [lmap name $slices { set slice_bottom($name) }]]
foreach lower [lrange $slice_bottoms 0 end-1] upper [lrange $slice_bottoms 1 end] {
    set center [expr {($lower + $slice_height + $upper) / 2.0}]
    set shift [expr {($channel_strap_width + $channel_strap_gap) / 2.0}]
    foreach net_name {VDD_AON VSS} sign {-1 1} {
        add_pdn_stripe -grid core -layer Metal5 -width $channel_strap_width -pitch $die_height \
            -offset [expr {$center + $sign * $shift - $core_bottom}] -number_of_straps 1 -nets $net_name
    }
}
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
define_pdn_grid -name tables -macro -cells $table_master_name -grid_over_boundary
add_pdn_connect -grid tables -layers {Metal4 TopMetal1}
pdngen -dont_add_pins

# Join the slices once the grid of the top's own cells stands
add_global_connection -net VDD_SW -inst_pattern $slice_pattern -pin_pattern {^VDD_SW$} -power
add_global_connection -net VSS -inst_pattern $slice_pattern -pin_pattern {^VSS$} -ground
global_connect

# Shape helpers
set tech [$db getTech]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set via_rule [$tech findViaGenerateRule viaTop2Array]
proc dbu {value} {
    expr {round($value * $::units)}
}
proc supply_wire {net_name} {
    set net [$::block findNet $net_name]
    set wires [$net getSWires]
    if {[llength $wires]} { return [lindex $wires 0] }
    odb::dbSWire_create $net ROUTED
}
proc draw {layer net_name x1 y1 x2 y2} {
    odb::dbSBox_create [supply_wire $net_name] $layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2] STRIPE
}

# Lay a TopVia2 array over an overlap, in pieces of at most 50 um
set via_count 0
proc via_array {net_name x1 y1 x2 y2} {
    set cut 0.9
    set space 1.06
    set enclosure 0.5
    set columns [expr {int(($x2 - $x1 - 2 * $enclosure + $space) / ($cut + $space))}]
    set pieces [expr {int(ceil(($y2 - $y1) / 50.0))}]
    set step [expr {($y2 - $y1) / $pieces}]
    for {set piece 0} {$piece < $pieces} {incr piece} {
        set low [expr {$y1 + $piece * $step}]
        set rows [expr {int(($step - 2 * $enclosure + $space) / ($cut + $space))}]
        if {$rows < 1 || $columns < 1} continue
        set params [odb::new_dbViaParams]
        $params setBottomLayer $::tm1
        $params setCutLayer [$::tech findLayer TopVia2]
        $params setTopLayer $::tm2
        $params setXCutSize [dbu $cut]
        $params setYCutSize [dbu $cut]
        $params setXCutSpacing [dbu $space]
        $params setYCutSpacing [dbu $space]
        foreach side {XBottomEnclosure YBottomEnclosure XTopEnclosure YTopEnclosure} {
            $params set$side [dbu $enclosure]
        }
        $params setNumCutRows $rows
        $params setNumCutCols $columns
        set via [odb::dbVia_create $::block "tv2_[incr ::via_count]"]
        $via setViaGenerateRule $::via_rule
        $via setViaParams $params
        odb::dbSBox_create [supply_wire $net_name] $via [dbu [expr {($x1 + $x2) / 2.0}]] \
            [dbu [expr {$low + $step / 2.0}]] STRIPE
    }
}

# Find the slices' TopMetal1 supply pins, the same x in every slice
set slice_pins {}
set pin_columns {}
foreach name $slices {
    set inst [$block findInst $name]
    set transform [$inst getTransform]
    set columns {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net_name [[$iterm getNet] getName]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[$geometry getTechLayer] ne $tm1} continue
                set rect [$geometry getBox]
                $transform apply $rect
                set x1 [expr {[$rect xMin] / double($units)}]
                set x2 [expr {[$rect xMax] / double($units)}]
                lappend slice_pins [list $net_name $x1 [expr {[$rect yMin] / double($units)}] \
                    $x2 [expr {[$rect yMax] / double($units)}]]
                lappend columns [list $net_name $x1 $x2]
            }
        }
    }
    set columns [lsort -unique $columns]
    if {$pin_columns eq ""} {
        set pin_columns $columns
    } elseif {$columns ne $pin_columns} {
        error "the TopMetal1 supply pins of $name lie at other x than those of [lindex $slices 0]"
    }
}
puts "slice supply pins: [llength $pin_columns] TopMetal1 straps a slice"

# Set out the bus zones along the north and south edges
set zone_depth [expr {$bus_inset + 3 * $bus_width + 2 * $bus_spacing}]
set strap_bottom [expr {$zone_depth + $strap_gap}]
set strap_top [expr {$die_height - $zone_depth - $strap_gap}]
set stub_reach 10.0
foreach net_name $bus_order index {0 1 2} {
    set offset [expr {$bus_inset + $index * ($bus_width + $bus_spacing)}]
    set bus($net_name,south) [list $offset [expr {$offset + $bus_width}]]
    set bus($net_name,north) [list [expr {$die_height - $offset - $bus_width}] [expr {$die_height - $offset}]]
}

# Cover the column straps with TopMetal2
set column_straps {}
foreach net_name {VDD_AON VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $tm1} continue
            lappend column_straps [list $net_name [expr {[$box xMin] / double($units)}] [expr {[$box xMax] / double($units)}]]
        }
    }
}
set bus_left $bus_inset
set bus_right [expr {$die_width - $bus_inset}]
foreach strap $column_straps {
    lassign $strap net_name x1 x2
    draw $tm2 $net_name $x1 $strap_bottom $x2 $strap_top
    via_array $net_name $x1 $strap_bottom $x2 $strap_top
}
puts "column straps: [llength $column_straps] on TopMetal1 and TopMetal2"

# Draw the slice straps on TopMetal2 over the slices' pins, with TopMetal1 stubs under the buses
foreach column $pin_columns {
    lassign $column net_name x1 x2
    draw $tm2 $net_name $x1 $strap_bottom $x2 $strap_top
    draw $tm1 $net_name $x1 $bus_inset $x2 [expr {$strap_bottom + $stub_reach}]
    draw $tm1 $net_name $x1 [expr {$strap_top - $stub_reach}] $x2 [expr {$die_height - $bus_inset}]
    via_array $net_name $x1 $strap_bottom $x2 [expr {$strap_bottom + $stub_reach}]
    via_array $net_name $x1 [expr {$strap_top - $stub_reach}] $x2 $strap_top
    foreach pin $slice_pins {
        lassign $pin pin_net pin_x1 pin_y1 pin_x2 pin_y2
        if {$pin_net ne $net_name || $pin_x1 != $x1 || $pin_x2 != $x2} continue
        set low [expr {max($pin_y1, $strap_bottom + $stub_reach)}]
        set high [expr {min($pin_y2, $strap_top - $stub_reach)}]
        if {$high > $low} { via_array $net_name $x1 $low $x2 $high }
    }
}

# Draw the buses and join them to every TopMetal1 line of their net
foreach side {south north} {
    foreach net_name $bus_order {
        lassign $bus($net_name,$side) low high
        draw $tm2 $net_name $bus_left $low $bus_right $high
        foreach line [concat $column_straps $pin_columns] {
            lassign $line line_net x1 x2
            if {$line_net eq $net_name} { via_array $net_name $x1 $low $x2 $high }
        }
    }
}

# Put five taps of each rail on the buses
lassign $tap_size tap_width tap_height
foreach {net_name places} $taps {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
    $bterm setIoType INOUT
    $bterm setSigType [expr {$net_name eq "VSS" ? "GROUND" : "POWER"}]
    foreach {side fractions} $places {
        lassign $bus($net_name,$side) low high
        foreach fraction $fractions {
            set center [expr {$bus_left + $fraction * ($bus_right - $bus_left)}]
            set left [expr {max($bus_left, $center - $tap_width / 2.0)}]
            set right [expr {min($bus_right, $left + $tap_width)}]
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $tm2 [dbu $left] [dbu $low] [dbu $right] [dbu [expr {$low + $tap_height}]]
            $bpin setPlacementStatus FIRM
        }
    }
    puts "taps: $net_name [llength [$bterm getBPins]]"
}
