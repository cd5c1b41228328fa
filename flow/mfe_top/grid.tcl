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
set channel_middles {}
foreach lower [lrange $slice_bottoms 0 end-1] upper [lrange $slice_bottoms 1 end] {
    lappend channel_middles [expr {($lower + $slice_height + $upper) / 2.0}]
}
set aon_width [dict get $channel_strap_widths VDD_AON]
set vss_width [dict get $channel_strap_widths VSS]
foreach center $channel_middles {
    set aon_center [expr {$center - ($vss_width + $channel_strap_gap) / 2.0}]
    set vss_center [expr {$center + ($aon_width + $channel_strap_gap) / 2.0}]
    foreach net_name {VDD_AON VSS} strap_center [list $aon_center $vss_center] {
        add_pdn_stripe -grid core -layer Metal5 -width [dict get $channel_strap_widths $net_name] -pitch $die_height \
            -offset [expr {$strap_center - $core_bottom}] -number_of_straps 1 -nets $net_name
    }
}
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
define_pdn_grid -name tables -macro -cells $table_master_name -grid_over_boundary
add_pdn_connect -grid tables -layers {Metal4 TopMetal1}
pdngen -dont_add_pins

# Join the slices after pdngen
# With the slices' pins on its nets, pdngen finds them cut off from its own grid and lays
# straps of its own across the slices.
add_global_connection -net VDD_SW -inst_pattern $slice_pattern -pin_pattern {^VDD_SW$} -power
add_global_connection -net VSS -inst_pattern $slice_pattern -pin_pattern {^VSS$} -ground
global_connect

# Shape helpers
set tech [$db getTech]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set metal5 [$tech findLayer Metal5]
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

# Lay a via array over an overlap, in pieces of at most 50 um
# Each kind gives its layers, cut size and spacing, and the enclosures below and above, the
# larger of those of the kit's layers and of the platform's via rules.
set via_kinds {
    top2 {TopMetal1 TopVia2 TopMetal2 0.9 1.06 0.5 0.55}
    top1 {Metal5 TopVia1 TopMetal1 0.42 0.42 0.1 0.61}
}
proc via_rule {cut_layer} {
    foreach rule [$::tech getViaGenerateRules] {
        for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
            if {[[[$rule getViaLayerRule $index] getLayer] getName] eq $cut_layer} { return $rule }
        }
    }
    error "no via rule makes cuts on $cut_layer"
}
set via_count 0
proc via_array {net_name x1 y1 x2 y2 {kind top2}} {
    lassign [dict get $::via_kinds $kind] bottom cut_layer top cut space below above
    set enclosure [expr {max($below, $above)}]
    set columns [expr {int(($x2 - $x1 - 2 * $enclosure + $space) / ($cut + $space))}]
    set pieces [expr {int(ceil(($y2 - $y1) / 50.0))}]
    set step [expr {($y2 - $y1) / $pieces}]
    set rows [expr {int(($step - 2 * $enclosure + $space) / ($cut + $space))}]
    if {$rows < 1 || $columns < 1} { return }
    for {set piece 0} {$piece < $pieces} {incr piece} {
        set params [odb::new_dbViaParams]
        $params setBottomLayer [$::tech findLayer $bottom]
        $params setCutLayer [$::tech findLayer $cut_layer]
        $params setTopLayer [$::tech findLayer $top]
        $params setXCutSize [dbu $cut]
        $params setYCutSize [dbu $cut]
        $params setXCutSpacing [dbu $space]
        $params setYCutSpacing [dbu $space]
        $params setXBottomEnclosure [dbu $below]
        $params setYBottomEnclosure [dbu $below]
        $params setXTopEnclosure [dbu $above]
        $params setYTopEnclosure [dbu $above]
        $params setNumCutRows $rows
        $params setNumCutCols $columns
        set via [odb::dbVia_create $::block "supply_via_[incr ::via_count]"]
        $via setViaGenerateRule [via_rule $cut_layer]
        $via setViaParams $params
        odb::dbSBox_create [supply_wire $net_name] $via [dbu [expr {($x1 + $x2) / 2.0}]] \
            [dbu [expr {$y1 + ($piece + 0.5) * $step}]] STRIPE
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
                if {[$rect dy] < [$rect dx]} continue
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

# Set out the bus tracks in the edge channels
# The outer track carries VDD_SW over the slices and VDD_AON over the columns, the inner one VSS.
# The straps stop short of the buses and reach them on TopMetal1, outside the slices.
set slice_tops [lmap name $slices { expr {$slice_bottom($name) + $slice_height} }]
set south_edge [tcl::mathfunc::min {*}$slice_bottoms]
set north_edge [tcl::mathfunc::max {*}$slice_tops]
set outer_track [list $bus_inset [expr {$bus_inset + $bus_width}]]
set inner_track [list [expr {$bus_inset + $bus_width + $bus_spacing}] [expr {$bus_inset + 2 * $bus_width + $bus_spacing}]]
set strap_bottom [expr {[lindex $inner_track 1] + $strap_gap}]
set strap_top [expr {$die_height - $strap_bottom}]
if {$strap_bottom + 2.0 > $south_edge || $strap_top - 2.0 < $north_edge} {
    error "the edge channels are too narrow for the buses"
}
set bus_left $bus_inset
set bus_right [expr {$die_width - $bus_inset}]
set straps_left [tcl::mathfunc::min {*}[lmap column $pin_columns { lindex $column 1 }]]
set straps_right [tcl::mathfunc::max {*}[lmap column $pin_columns { lindex $column 2 }]]
set sw_left [expr {$straps_left - $bus_spacing}]
set sw_right [expr {$straps_right + $bus_spacing}]
set buses {}
foreach side {south north} {
    foreach {net_name track left right} [list \
        VDD_AON $outer_track $bus_left [expr {$sw_left - $bus_spacing}] \
        VDD_SW $outer_track $sw_left $sw_right \
        VDD_AON $outer_track [expr {$sw_right + $bus_spacing}] $bus_right \
        VSS $inner_track $bus_left $bus_right] {
        lassign $track low high
        if {$side eq "north"} {
            lassign [list [expr {$die_height - $high}] [expr {$die_height - $low}]] low high
        }
        lappend buses [list $net_name $side $left $low $right $high]
    }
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
foreach strap $column_straps {
    lassign $strap net_name x1 x2
    draw $tm2 $net_name $x1 $strap_bottom $x2 $strap_top
    via_array $net_name $x1 $strap_bottom $x2 $strap_top
}
puts "column straps: [llength $column_straps] on TopMetal1 and TopMetal2"

# Draw the slice straps on TopMetal2 over the slices' pins, with TopMetal1 stubs to the buses
foreach column $pin_columns {
    lassign $column net_name x1 x2
    draw $tm2 $net_name $x1 $strap_bottom $x2 $strap_top
    draw $tm1 $net_name $x1 $bus_inset $x2 $south_edge
    draw $tm1 $net_name $x1 $north_edge $x2 [expr {$die_height - $bus_inset}]
    via_array $net_name $x1 $strap_bottom $x2 $south_edge
    via_array $net_name $x1 $north_edge $x2 $strap_top
    foreach pin $slice_pins {
        lassign $pin pin_net pin_x1 pin_y1 pin_x2 pin_y2
        if {$pin_net eq $net_name && $pin_x1 == $x1 && $pin_x2 == $x2} {
            via_array $net_name $x1 $pin_y1 $x2 $pin_y2
        }
    }
}

# Join the channels' VSS straps to the TopMetal2 straps that cross them
set landings 0
foreach wire [[$block findNet VSS] getSWires] {
    foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $metal5 || [$box dx] < [$box dy]} continue
        set y1 [expr {[$box yMin] / double($units)}]
        set y2 [expr {[$box yMax] / double($units)}]
        if {$y2 - $y1 < $vss_width - 0.01} continue
        if {![llength [lmap middle $channel_middles { if {abs($middle - ($y1 + $y2) / 2.0) > $channel} continue; set middle }]]} continue
        foreach column $pin_columns {
            lassign $column net_name x1 x2
            if {$net_name ne "VSS" || [$box xMin] > [dbu $x1] || [$box xMax] < [dbu $x2]} continue
            draw $tm1 VSS $x1 [expr {$y1 - 0.5}] $x2 [expr {$y2 + 0.5}]
            via_array VSS $x1 $y1 $x2 $y2 top1
            via_array VSS $x1 [expr {$y1 - 0.5}] $x2 [expr {$y2 + 0.5}]
            incr landings
        }
    }
}
puts "channel landings: $landings on VSS"

# Draw the buses and join them to every TopMetal1 line of their net
set lines [concat $column_straps $pin_columns]
foreach bus $buses {
    lassign $bus net_name side left low right high
    draw $tm2 $net_name $left $low $right $high
    foreach line $lines {
        lassign $line line_net x1 x2
        if {$line_net eq $net_name && $x1 >= $left && $x2 <= $right} { via_array $net_name $x1 $low $x2 $high }
    }
}

# Put the taps of each rail evenly along its buses on each edge
lassign $tap_size tap_width tap_height
foreach {net_name counts} $taps {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
    $bterm setIoType INOUT
    $bterm setSigType [expr {$net_name eq "VSS" ? "GROUND" : "POWER"}]
    foreach side {north south} count $counts {
        set pieces [lsort -real -index 2 [lmap bus $buses {
            if {[lindex $bus 0] ne $net_name || [lindex $bus 1] ne $side} continue
            set bus
        }]]
        set length [tcl::mathop::+ {*}[lmap bus $pieces { expr {[lindex $bus 4] - [lindex $bus 2]} }]]
        for {set index 0} {$index < $count} {incr index} {
            set along [expr {($index + 0.5) * $length / $count}]
            foreach bus $pieces {
                lassign $bus - - left low right high
                if {$along > $right - $left} {
                    set along [expr {$along - ($right - $left)}]
                    continue
                }
                set center [expr {$left + $along}]
                set tap_left [expr {max($left, min($center - $tap_width / 2.0, $right - $tap_width))}]
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $tm2 [dbu $tap_left] [dbu $low] [dbu [expr {$tap_left + $tap_width}]] \
                    [dbu [expr {$low + $tap_height}]]
                $bpin setPlacementStatus FIRM
                break
            }
        }
    }
    puts "taps: $net_name [llength [$bterm getBPins]]"
}
