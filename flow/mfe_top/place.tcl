# mfe_top placement

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
source [file join $flow_dir libraries.tcl]

# Load the floorplan and the flow's constraints
read_db $::env(FLOORPLAN_DB)
read_sdc $::env(TOP_SDC)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells

# Buffer the ports
buffer_ports
source flow/common/stage.tcl
set block [ord::get_db_block]

# Keep the clamps and input gates and their nets to the slice pins. Every slice input must
# be driven straight by its AND gate, so no later repair may buffer, resize or remove them.
set kept_gates 0
set kept_nets 0
foreach inst [$block getInsts] {
    if {![regexp {^(u_clamp_out|u_iso_in)[0-9]+\.} [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne "sg13g2_and2_1"} { error "place: [$inst getName] is no sg13g2_and2_1" }
    $inst setDoNotTouch 1
    incr kept_gates
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]} continue
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] eq $slice_master_name} {
                $net setDoNotTouch 1
                incr kept_nets
                break
            }
        }
    }
}
if {$kept_gates == 0} { error "place: no clamp or input gate found" }
puts "place: $kept_gates clamp and input gates and $kept_nets slice nets kept from repair"

# Fix each pixel input register behind its pin, at the pin's height in the west column's
# rows, east of a table where one stands at the edge. Left free, they spread over the
# column, and the pixel bus runs 600 um up and down it before it reaches them.
set west_limit [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master_name} continue
    lindex [$inst getLocation] 0
}]]
set next_x [dict create]
set fixed 0
foreach bterm [$block getBTerms] {
    if {![string match pix_* [$bterm getName]]} continue
    set nets [list [$bterm getNet]]
    set registers {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "D"} {
                lappend registers $inst
            }
        }
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach inst $registers {
        set width [[$inst getMaster] getWidth]
        set best {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box xMin] >= $west_limit} continue
            set x [expr {[dict exists $next_x $row] ? [dict get $next_x $row] : [$box xMin]}]
            if {$x + $width > [$box xMax]} continue
            set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
            if {$best eq "" || $distance < [lindex $best 1]} { set best [list $row $distance $x] }
        }
        if {$best eq ""} { error "place: no room in the west column's rows for [$inst getName]" }
        lassign $best row distance x
        set box [$row getBBox]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        dict set next_x $row [expr {$x + $width}]
        incr fixed
    }
}
puts "place: $fixed pixel input registers fixed behind their pins"

# Find the functional reset's driver, whose net reaches most reset pins
set reset_loads [dict create]
foreach inst [$block getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict incr reset_loads [[$iterm getNet] getName]
}
set reset_driver ""
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $reset_loads] {
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            set reset_driver $iterm
        }
    }
    if {$reset_driver ne ""} break
}
if {$reset_driver eq ""} { error "place: no driver of the reset net" }
set reset_driver_name "[[$reset_driver getInst] getName]/[[$reset_driver getMTerm] getName]"
puts "place: reset driven by $reset_driver_name to [dict get $reset_loads [[$reset_driver getNet] getName]] reset pins"

# Spread the cells, then legalize them ahead of the scan stitch. The legalizer moves a few
# cells by up to 700 um, from one channel across a slice to the next, and a chain stitched
# on the global places follows them over the slices.
global_placement -timing_driven -density $place_density
detailed_placement

# Move each clamp and input gate to its slice pin and legalize it there. Repair may not
# buffer their slice nets, and the placer pulls the clamps towards their loads, up to 1 mm
# from the pin, past the slice pins' capacitance and slew limits.
foreach inst [$block getInsts] {
    if {![regexp {^(u_clamp_out|u_iso_in)[0-9]+\.} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isDoNotTouch]} continue
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] ne $slice_master_name} continue
            set box [$other getBBox]
            $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[regexp {^(u_clamp_out|u_iso_in)[0-9]+\.} [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# Put a buffer behind each clamp whose loads lie over 200 um off, and keep every clamp's
# output net as it stands. A clamp drove 302 fF over 960 um at sign-off, over its 300 fF,
# and in top run 5 the routed repair moved a clamp's only load 1.1 mm away (304 fF).
set clamp_buffers 0
foreach inst [$block getInsts] {
    if {![regexp {^u_clamp_out[0-9]+\.} [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    lassign [$inst getLocation] x y
    set reach 0
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] load_x load_y
        set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
    }
    if {$reach >= [dbu 200.0]} {
        $inst setDoNotTouch 0
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location [list [microns $x] [microns $y]] -buffer_name clamp_drive
        $inst setDoNotTouch 1
        incr clamp_buffers
    }
    [[$inst findITerm X] getNet] setDoNotTouch 1
}
detailed_placement
puts "place: $clamp_buffers clamps with loads over 200 um away buffered, every clamp's output net kept"

# Stitch four chains by place: the west column in strips, the channels from north to
# south, each run across in turn, then the east column in strips, cut into four equal
# parts. A chain never ends on a synchronizer's first stage, whose output the crossing
# checks take for a metastable one.
source flow/common/scan.tcl
set slice_boxes [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master_name} continue
    $inst getBBox
}]
set slice_west [tcl::mathfunc::min {*}[lmap box $slice_boxes { $box xMin }]]
set slice_east [tcl::mathfunc::max {*}[lmap box $slice_boxes { $box xMax }]]
set west {}
set east {}
set channels {}
foreach flop [scan_flops] {
    lassign $flop inst x y
    if {$x < $slice_west} {
        lappend west $flop
    } elseif {$x >= $slice_east} {
        lappend east $flop
    } else {
        set below [llength [lmap box $slice_boxes { expr {[$box yMax] <= $y ? 1 : [continue]} }]]
        dict lappend channels $below $flop
    }
}
set order [scan_serpentine $west 40.0]
set eastward 1
foreach channel [lsort -integer -decreasing [dict keys $channels]] {
    set run [lsort -integer -index 1 [dict get $channels $channel]]
    if {!$eastward} { set run [lreverse $run] }
    lappend order {*}$run
    set eastward [expr {!$eastward}]
}
lappend order {*}[scan_serpentine $east 40.0]
puts "scan: [llength $west] flops in the west column, [llength $east] in the east column,\
      [expr {[llength $order] - [llength $west] - [llength $east]}] in the channels"
set count [llength $order]
set parts {}
for {set chain 0} {$chain < $top_scan_chains} {incr chain} {
    lappend parts [lrange $order [expr {$chain * $count / $top_scan_chains}] [expr {($chain + 1) * $count / $top_scan_chains - 1}]]
}

# End each chain on the flop nearest its scan output, taken from whichever part holds it,
# since the output's budget in functional mode times the last flop's path to the pin
for {set chain 0} {$chain < $top_scan_chains} {incr chain} {
    set box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    set best {}
    for {set part 0} {$part < $top_scan_chains} {incr part} {
        set index 0
        foreach flop [lindex $parts $part] {
            lassign $flop inst x y
            set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
            if {![scan_excluded [$inst getName] {*_sync.meta*}] && ($best eq "" || $distance < [lindex $best 0])} {
                set best [list $distance $part $index]
            }
            incr index
        }
    }
    lassign $best - part index
    set flop [lindex $parts $part $index]
    lset parts $part [lreplace [lindex $parts $part] $index $index]
    lset parts $chain [concat [lindex $parts $chain] [list $flop]]
}

set total_length 0
for {set chain 0} {$chain < $top_scan_chains} {incr chain} {
    set length [scan_link $chain "scan_in\[$chain\]" "scan_out\[$chain\]" [lindex $parts $chain] sg13g2_buf_2 {*_sync.meta*}]
    set total_length [expr {$total_length + $length}]
}
puts [format "scan: %d flops in %d chains, %.0f um of links" $count $top_scan_chains [microns $total_length]]

# Reset tree. The reset leaves the west column for registers across the whole die, and
# generic repair strings forty small buffers along it, so it gets a kept trunk of 400 um
# stretches in the rows, since no wire can cross a slice. Below a branch, repair strung
# twelve buf_1 deep to the 440 pixel and ingress registers of a stretch of the west column,
# and shrank the branch buffer to buf_1 as well, so that recovery missed by 0.10 ns on
# extracted wires. The branch buffers are therefore kept as built, and the top does not
# use buf_1.
source [file join $flow_dir reset_tree.tcl]
lassign [split $reset_driver_name /] driver_inst driver_pin
set reset_net [[[[$block findInst $driver_inst] findITerm $driver_pin] getNet] getName]
set trunk [build_reset_tree $reset_net pix_reset 400.0 sg13g2_buf_16 sg13g2_buf_8 $slice_master_name]
detailed_placement
foreach inst $trunk { $inst setPlacementStatus FIRM }
set_dont_touch [get_cells pix_reset_branch_*]

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Legalize and repair setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Report the placed timing at the slow corner
estimate_parasitics -placement
set reports $::env(RESULTS_DIR)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [file join $reports timing_paths.rpt]
report_checks -path_delay min -group_path_count 3 >> [file join $reports timing_paths.rpt]
report_worst_slack -max > [file join $reports timing.txt]
report_tns >> [file join $reports timing.txt]

# Report the top's utilization over its own area, outside the slices
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set own_area [expr {double([$core dx]) * [$core dy]}]
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getName] eq $slice_master_name} {
        set own_area [expr {$own_area - $area}]
    } elseif {![string match "*fill*" [$master getName]]} {
        set used_area [expr {$used_area + $area}]
    }
}
set utilization [format %.1f [expr {100.0 * $used_area / $own_area}]]
set summary [open [file join $reports timing.txt] a]
puts $summary "utilization $utilization % of [format %.0f [expr {$own_area / $units / $units}]] um2 outside the slices"
close $summary
puts "top utilization $utilization %"

# Save the placement
write_db [file join $::env(RESULTS_DIR) mfe_top.odb]
write_def [file join $::env(RESULTS_DIR) mfe_top.def]
