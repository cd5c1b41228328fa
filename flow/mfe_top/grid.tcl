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
# Cover each column with TopMetal2 bars, VDD_AON and VSS in turn, each over TopMetal1
# straps of its net. A TopMetal1 strap lies midway between two Metal4 stitches, since
# pdngen stacks no vias from a strap down to the rails where a stitch runs under it.
# Alternate VSS and VDD_AON bars of 15 um across each column, 5 um apart, each centred
# on a TopMetal1 strap's place, and widen the last one to the column's edge where that
# keeps it within tm2_widest
proc column_bars_across {left right first_net} {
    global core_left stitch_pitch tm2_widest
    set step [expr {$stitch_pitch / 2.0}]
    set center [expr {$core_left + $step / 2.0}]
    while {$center - 7.5 < $left + 1.0} { set center [expr {$center + $step}] }
    set bars {}
    set net_name $first_net
    for {set from [expr {$center - 7.5}]} {$from + 35.0 <= $right} {set from [expr {$from + $step}]} {
        lappend bars $net_name [list $from [expr {$from + 15.0}]]
        set net_name [expr {$net_name eq "VSS" ? "VDD_AON" : "VSS"}]
    }
    lappend bars $net_name [list $from [expr {min($right - 1.0, $from + $tm2_widest)}]]
}
set east_left [expr {$die_width - $east_column}]
set column_bars {}
foreach bars [list [column_bars_across $core_left $slice_x VSS] [column_bars_across $east_left $die_width VDD_AON]] {
    foreach {net_name span} $bars {
        lassign $span from to
        lappend column_bars [list $net_name $from $to]
    }
}
set step [expr {$stitch_pitch / 2.0}]
set column_centers {}
foreach bar $column_bars {
    lassign $bar net_name x1 x2
    set found 0
    for {set x [expr {$core_left + $step / 2.0}]} {$x + $column_strap_width / 2.0 <= $x2} {set x [expr {$x + $step}]} {
        if {$x - $column_strap_width / 2.0 < $x1} continue
        lappend column_centers $net_name $x
        incr found
    }
    if {!$found} { error "no TopMetal1 strap fits under the $net_name bar from $x1 to $x2" }
}
puts "column straps at [join [lmap {net_name x} $column_centers { format "%s %.2f" $net_name $x }] {, }]"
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

# Split a span wider than tm2_widest into as few equal lines as keep each within it,
# strap_spacing apart. The kit's slit rule (Slt.c.TM2) wants slits in TopMetal2 wider
# than 30 um, so no TopMetal2 shape is drawn wider than tm2_widest, and wide buses and
# straps are laid as such lines.
proc lines_of {low high} {
    global tm2_widest strap_spacing
    set width [expr {$high - $low}]
    set count [expr {int(ceil(($width + $strap_spacing) / ($tm2_widest + $strap_spacing) - 1e-9))}]
    # Lines of equal width on the 5 nm manufacturing grid, the last one ending within
    # 10 nm of the span's end
    set line [expr {floor(($width - ($count - 1) * $strap_spacing) / $count * 200.0 + 1e-6) / 200.0}]
    set lines {}
    for {set index 0} {$index < $count} {incr index} {
        set from [expr {round(($low + $index * ($line + $strap_spacing)) * 200.0) / 200.0}]
        lappend lines [list $from [expr {round(($from + $line) * 200.0) / 200.0}]]
    }
    return $lines
}

# Lay a via array over an overlap, in pieces of at most 50 um along its longer side, and
# with snap_supply_vias centre it on the manufacturing grid, on which the cuts' sizes and
# spaces lie too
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
    set along_x [expr {$x2 - $x1 > $y2 - $y1}]
    set pieces [expr {int(ceil(max($x2 - $x1, $y2 - $y1) / 50.0))}]
    set width [expr {$along_x ? ($x2 - $x1) / $pieces : $x2 - $x1}]
    set height [expr {$along_x ? $y2 - $y1 : ($y2 - $y1) / $pieces}]
    set columns [expr {int(($width - 2 * $enclosure + $space) / ($cut + $space))}]
    set rows [expr {int(($height - 2 * $enclosure + $space) / ($cut + $space))}]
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
        set x [expr {$along_x ? $x1 + ($piece + 0.5) * $width : ($x1 + $x2) / 2.0}]
        set y [expr {$along_x ? ($y1 + $y2) / 2.0 : $y1 + ($piece + 0.5) * $height}]
        set x [dbu $x]
        set y [dbu $y]
        set grid [$::tech getManufacturingGrid]
        set x [expr {round($x / double($grid)) * $grid}]
        set y [expr {round($y / double($grid)) * $grid}]
        odb::dbSBox_create [supply_wire $net_name] $via $x $y STRIPE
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

# Set out the buses at each edge, from the die edge inward: VDD_SW over the slices' span,
# then VSS and VDD_AON across the die. The buses lie over the slices' outer rows, where
# TopMetal2 is free. VDD_AON comes last, so that its straps join it on TopMetal2. The other
# straps end short of it and cross under it on TopMetal1 stubs, which over a slice lie on
# the slice's own pin of their net.
set slice_tops [lmap name $slices { expr {$slice_bottom($name) + $slice_height} }]
set south_edge [tcl::mathfunc::min {*}$slice_bottoms]
set north_edge [tcl::mathfunc::max {*}$slice_tops]
set straps_left [tcl::mathfunc::min {*}[lmap column $pin_columns { lindex $column 1 }]]
set straps_right [tcl::mathfunc::max {*}[lmap column $pin_columns { lindex $column 2 }]]
set sw_left [expr {$straps_left - $strap_spacing}]
set sw_right [expr {$straps_right + $strap_spacing}]
set bus_left $bus_inset
set bus_right [expr {$die_width - $bus_inset}]
set low $bus_inset
foreach {net_name width} $bus_widths {
    set track($net_name) [list $low [expr {$low + $width}]]
    set low [expr {$low + $width + $strap_spacing}]
}
set strap_bottom $low
set strap_top [expr {$die_height - $strap_bottom}]
if {$strap_bottom > $south_edge + $slice_height / 4} { error "the buses reach too far over the slices" }
set buses {}
foreach side {south north} {
    foreach net_name [dict keys $bus_widths] {
        lassign $track($net_name) low high
        if {$side eq "north"} {
            lassign [list [expr {$die_height - $high}] [expr {$die_height - $low}]] low high
        }
        if {$net_name eq "VDD_SW"} {
            lappend buses [list $net_name $side $sw_left $low $sw_right $high]
        } else {
            lappend buses [list $net_name $side $bus_left $low $bus_right $high]
        }
    }
}
proc bus_span {net_name side} {
    foreach bus $::buses {
        if {[lindex $bus 0] eq $net_name && [lindex $bus 1] eq $side} { return [list [lindex $bus 3] [lindex $bus 5]] }
    }
}
foreach bus $buses {
    lassign $bus net_name side left low right high
    foreach line [lines_of $low $high] {
        draw $tm2 $net_name $left [lindex $line 0] $right [lindex $line 1]
    }
}

# Widen each TopMetal2 strap about its line, and keep every two lines wider than 5 um
# at least 5 um apart, since they run side by side over the whole die (TM2.bR)
proc strap_box {center width} {
    list [expr {$center - $width / 2.0}] [expr {$center + $width / 2.0}]
}

# Join a slice strap to its buses by TopMetal1 stubs on its pin, under the VDD_AON bus
# (and the VSS bus, for VDD_SW). The vias between strap and pin reach the stubs.
proc join_buses {net_name stub_x1 stub_x2} {
    global strap_bottom strap_top tm1
    foreach side {south north} {
        lassign [bus_span $net_name $side] low high
        if {$side eq "south"} {
            draw $tm1 $net_name $stub_x1 $low $stub_x2 [expr {$strap_bottom + 10.0}]
        } else {
            draw $tm1 $net_name $stub_x1 [expr {$strap_top - 10.0}] $stub_x2 $high
        }
        foreach line [lines_of $low $high] {
            via_array $net_name $stub_x1 [lindex $line 0] $stub_x2 [lindex $line 1]
        }
    }
}

# Draw the column bars on TopMetal2, VDD_AON from bus to bus and VSS between the VDD_AON
# buses, with vias to the TopMetal1 straps under them and from these to their buses
foreach bar $column_bars {
    lassign $bar net_name x1 x2
    if {$net_name eq "VDD_AON"} {
        lassign [bus_span VDD_AON south] bottom -
        lassign [bus_span VDD_AON north] - top
    } else {
        lassign [list $strap_bottom $strap_top] bottom top
    }
    draw $tm2 $net_name $x1 $bottom $x2 $top
}
set column_straps 0
foreach {net_name center} $column_centers {
    lassign [strap_box $center $column_strap_width] x1 x2
    via_array $net_name $x1 $strap_bottom $x2 $strap_top
    foreach side {south north} {
        lassign [bus_span $net_name $side] low high
        foreach line [lines_of $low $high] {
            via_array $net_name $x1 [lindex $line 0] $x2 [lindex $line 1]
        }
    }
    incr column_straps
}
puts "column straps: $column_straps on TopMetal1 under [llength $column_bars] TopMetal2 bars"

# Draw the slice straps on TopMetal2 over the slices' pins, each as lines joined by rungs
# of rung_length every rung_pitch, since nothing crosses them on TopMetal2. Shorter than
# 30 um, the rungs leave a gap in every 30 um square of the strap. The middle line lies
# over the pin, and the stubs, the vias to the pin and the channel landings fall on it.
proc draw_slotted {net_name left right} {
    global tm2 strap_bottom strap_top rung_length rung_pitch
    set lines [lines_of $left $right]
    if {[llength $lines] % 2 == 0} { error "the $net_name strap from $left to $right has no middle line" }
    foreach line $lines {
        draw $tm2 $net_name [lindex $line 0] $strap_bottom [lindex $line 1] $strap_top
    }
    foreach first [lrange $lines 0 end-1] second [lrange $lines 1 end] {
        for {set y $strap_bottom} {$y + $rung_length <= $strap_top} {set y [expr {$y + $rung_pitch}]} {
            draw $tm2 $net_name [lindex $first 1] $y [lindex $second 0] [expr {$y + $rung_length}]
        }
    }
}
set slice_straps {}
foreach column $pin_columns {
    lassign $column net_name x1 x2
    lassign [strap_box [expr {($x1 + $x2) / 2.0}] [dict get $slice_strap_widths $net_name]] left right
    draw_slotted $net_name $left $right
    join_buses $net_name $x1 $x2
    foreach pin $slice_pins {
        lassign $pin pin_net pin_x1 pin_y1 pin_x2 pin_y2
        if {$pin_net eq $net_name && $pin_x1 == $x1 && $pin_x2 == $x2} {
            via_array $net_name $x1 [expr {max($pin_y1, $strap_bottom)}] $x2 [expr {min($pin_y2, $strap_top)}]
        }
    }
    lappend slice_straps [list $net_name $left $right]
}

# Lay VDD_AON ladders on TopMetal2 midway between the slice straps, from bus to bus
set pin_centers [lsort -real [lmap column $pin_columns { expr {([lindex $column 1] + [lindex $column 2]) / 2.0} }]]
lassign [bus_span VDD_AON south] ladder_bottom -
lassign [bus_span VDD_AON north] - ladder_top
foreach left_center [lrange $pin_centers 0 end-1] right_center [lrange $pin_centers 1 end] {
    lassign [strap_box [expr {($left_center + $right_center) / 2.0}] $ladder_width] left right
    draw $tm2 VDD_AON $left $ladder_bottom $right $ladder_top
    lappend slice_straps [list VDD_AON $left $right]
}
set strap_list [lsort -real -index 1 $slice_straps]
foreach first [lrange $strap_list 0 end-1] second [lrange $strap_list 1 end] {
    if {[lindex $second 1] - [lindex $first 2] < $strap_spacing - 1e-6} {
        error "TopMetal2 straps at [lindex $first 2] and [lindex $second 1] are closer than $strap_spacing um"
    }
}
puts "slice straps: [llength $slice_straps] on TopMetal2, VDD_AON ladders among them"

# Land the TopMetal2 straps of each net on the channels' Metal5 straps through narrow
# TopMetal1 pads, which leave the channels' TopMetal1 tracks to signals that cross them
set landings 0
foreach net_name {VDD_AON VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $metal5 || [$box dx] < [dbu [expr {$die_width / 2.0}]]} continue
            set y1 [expr {[$box yMin] / double($units)}]
            set y2 [expr {[$box yMax] / double($units)}]
            foreach strap $slice_straps {
                lassign $strap strap_net left right
                if {$strap_net ne $net_name} continue
                lassign [strap_box [expr {($left + $right) / 2.0}] $landing_width] x1 x2
                draw $tm1 $net_name $x1 [expr {$y1 - $channel_cover}] $x2 [expr {$y2 + $channel_cover}]
                via_array $net_name $x1 $y1 $x2 $y2 top1
                via_array $net_name $x1 [expr {$y1 - $channel_cover}] $x2 [expr {$y2 + $channel_cover}]
                incr landings
            }
        }
    }
}
puts "channel landings: $landings"

# Put the taps of each rail along its buses on each edge, evenly or from end to end. The
# columns at the die's corners draw VDD_AON from taps at the ends.
lassign $tap_size tap_width tap_height
foreach {net_name counts spread} $taps {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
    $bterm setIoType INOUT
    $bterm setSigType [expr {$net_name eq "VSS" ? "GROUND" : "POWER"}]
    foreach side {north south} count $counts {
        lassign [lindex [lmap bus $buses { expr {[lindex $bus 0] eq $net_name && [lindex $bus 1] eq $side ? $bus : [continue]} }] 0] \
            - - left low right high
        for {set index 0} {$index < $count} {incr index} {
            if {$spread eq "ends"} {
                set center [expr {$left + $tap_width / 2.0 + $index * ($right - $left - $tap_width) / max(1, $count - 1)}]
            } else {
                set center [expr {$left + ($index + 0.5) * ($right - $left) / $count}]
            }
            # Keep the tap on the 5 nm manufacturing grid, off which the deck marks a pin
            set center [expr {round($center * 200.0) / 200.0}]
            # On the bus's line nearest the die edge
            set lines [lines_of $low $high]
            lassign [lindex $lines [expr {$side eq "south" ? 0 : "end"}]] line_low line_high
            set tap_bottom [expr {round(($line_low + $line_high - $tap_height) * 100.0) / 200.0}]
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $tm2 [dbu [expr {$center - $tap_width / 2.0}]] [dbu $tap_bottom] \
                [dbu [expr {$center + $tap_width / 2.0}]] [dbu [expr {$tap_bottom + $tap_height}]]
            $bpin setPlacementStatus FIRM
        }
    }
    puts "taps: $net_name [llength [$bterm getBPins]]"
}
