# Reset tree along the columns and channels

# Cell of the kept trunk: placed at the nearest free site in its rows, then fixed, so that
# repair neither moves nor resizes it
proc trunk_cell {name master_name x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block $name]
    [$inst findITerm X] connect $output
    lappend ::reset_trunk $inst
    return $output
}

# Drive the loads of a net from a tree that keeps to the rows: a trunk up the west column,
# along each channel and up and down the east column, with a buffer every stretch, and a
# branch buffer for the loads of each stretch. No wire crosses a slice, whose outline
# blocks every routing layer. Repair then builds the trees below the branch buffers.
proc build_reset_tree {net_name prefix stretch trunk_master branch_master slice_master} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set ::reset_trunk {}

    # Take out the buffers that placement put on the net
    set buffers {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets next]
        foreach iterm [$next getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend buffers [$inst getName]
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    if {[llength $buffers]} { remove_buffers [get_cells $buffers] }

    # Zones: the west column, the channels from south to north and the east column
    set slices [lsort -integer -index 1 [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $slice_master} continue
        list [$inst getBBox] [[$inst getBBox] yMin]
    }]]
    set boxes [lmap slice $slices { lindex $slice 0 }]
    set west_edge [[lindex $boxes 0] xMin]
    set east_edge [[lindex $boxes 0] xMax]
    set channel_ys {}
    foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
        lappend channel_ys [expr {([$lower yMax] + [$upper yMin]) / 2}]
    }
    set step [dbu $stretch]
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set driver_y [lindex [[$driver getInst] getLocation] 1]

    # Loads by zone and stretch
    set groups [dict create]
    set load_count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        if {$x < $west_edge} {
            set key [list west [expr {$y / $step}]]
        } elseif {$x >= $east_edge} {
            set key [list east [expr {$y / $step}]]
        } else {
            set channel 0
            while {$channel < [llength $channel_ys] - 1 && $y > ([lindex $channel_ys $channel] + [lindex $channel_ys $channel+1]) / 2} {
                incr channel
            }
            set key [list channel$channel [expr {($x - $west_edge) / $step}]]
        }
        dict lappend groups $key [list $iterm $x $y]
        incr load_count
    }
    foreach load [dict values $groups] { foreach item $load { [lindex $item 0] disconnect } }

    # Trunk up and down the west column from the driver, at its east edge
    set west_x [expr {$west_edge - [dbu 12.0]}]
    set east_x [expr {$east_edge + [dbu 12.0]}]
    set die [$block getDieArea]
    set west_taps [dict create]
    set top [expr {[$die yMax] / $step}]
    set here [expr {$driver_y / $step}]
    set feed [trunk_cell ${prefix}_west_$here $trunk_master $west_x [expr {$here * $step + $step / 2}] $net]
    dict set west_taps $here $feed
    foreach direction {1 -1} {
        set input $feed
        for {set index [expr {$here + $direction}]} {$index >= 0 && $index <= $top} {incr index $direction} {
            set input [trunk_cell ${prefix}_west_$index $trunk_master $west_x [expr {min($index * $step + $step / 2, [$die yMax] - [dbu 4.0])}] $input]
            dict set west_taps $index $input
        }
    }

    # Trunk along each channel from the west column, and up and down the east column from
    # the middle channel's end
    set channel_taps [dict create]
    set middle [expr {[llength $channel_ys] / 2}]
    set stretches [expr {($east_edge - $west_edge) / $step + 1}]
    for {set channel 0} {$channel < [llength $channel_ys]} {incr channel} {
        set y [lindex $channel_ys $channel]
        set input [dict get $west_taps [expr {$y / $step}]]
        for {set index 0} {$index < $stretches} {incr index} {
            set x [expr {min($west_edge + $index * $step + $step / 2, $east_edge - [dbu 10.0])}]
            set input [trunk_cell ${prefix}_channel${channel}_$index $trunk_master $x $y $input]
            dict set channel_taps channel$channel $index $input
        }
        if {$channel == $middle} { set east_feed $input }
    }
    set east_taps [dict create]
    set here [expr {[lindex $channel_ys $middle] / $step}]
    set feed [trunk_cell ${prefix}_east_$here $trunk_master $east_x [lindex $channel_ys $middle] $east_feed]
    dict set east_taps $here $feed
    foreach direction {1 -1} {
        set input $feed
        for {set index [expr {$here + $direction}]} {$index >= 0 && $index <= $top} {incr index $direction} {
            set input [trunk_cell ${prefix}_east_$index $trunk_master $east_x [expr {min($index * $step + $step / 2, [$die yMax] - [dbu 4.0])}] $input]
            dict set east_taps $index $input
        }
    }

    # A branch buffer at the middle of each stretch's loads, fed by the trunk there
    set branches 0
    dict for {key loads} $groups {
        lassign $key zone index
        if {$zone eq "west"} {
            set input [dict get $west_taps $index]
        } elseif {$zone eq "east"} {
            set input [dict get $east_taps $index]
        } else {
            set input [dict get $channel_taps $zone $index]
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / double([llength $loads]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $loads { lindex $load 2 }]] / double([llength $loads]))}]
        set name ${prefix}_branch_${zone}_$index
        set branch [odb::dbInst_create $block [[ord::get_db] findMaster $branch_master] $name]
        $branch setLocation $x $y
        $branch setPlacementStatus PLACED
        [$branch findITerm A] connect $input
        set branch_net [odb::dbNet_create $block $name]
        [$branch findITerm X] connect $branch_net
        foreach load $loads { [lindex $load 0] connect $branch_net }
        incr branches
    }

    # Keep the trunk as built; the branches are left to repair
    set_dont_touch [get_nets [lmap inst $::reset_trunk { $inst getName }]]
    set_dont_touch [get_cells [lmap inst $::reset_trunk { $inst getName }]]
    puts [format "reset tree: %s to %d loads, %d trunk cells every %.0f um, %d branches" \
        $net_name $load_count [llength $::reset_trunk] $stretch $branches]
    return $::reset_trunk
}
