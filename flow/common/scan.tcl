# Scan chains by database edits

# Scan twin of a flip-flop master, or "" for a cell that has none
proc scan_twin {master} {
    if {[regsub {^sg13g2_dfrbp(q?)_([0-9]+)$} $master {sg13g2_sdfrbp\1_\2} twin]} {
        return $twin
    }
    return ""
}

proc scan_excluded {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} { error "scan: port $name has no net" }
    return $net
}

# Replace every flip-flop by its scan twin under the same name, with the enable on its port
proc scan_swap {enable exclude} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [port_net $enable]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        set name [$inst getName]
        if {[scan_excluded $name $exclude]} {
            incr kept
            continue
        }
        set master [$db findMaster $twin]
        if {$master eq "NULL"} { error "scan: no master $twin" }

        # Note the connections, then rebuild the instance from the twin
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $master $name]
        foreach {pin net} $pins {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable_net
        incr swapped
    }
    puts "scan: $swapped flip-flops swapped for scan twins, $kept left out"
    if {$swapped == 0} { error "scan: no flip-flop to swap" }
    return $swapped
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_$pin"]
        $iterm connect $net
    }
    return $net
}

proc pin_y {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}

# Scan flops with their places, as {inst x y}
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    return $flops
}

# Order flops in columns of the given width from west to east, up and down in turn
proc scan_serpentine {flops column_width} {
    set width [dbu $column_width]
    set columns {}
    foreach flop $flops {
        dict lappend columns [expr {[lindex $flop 1] / $width}] $flop
    }
    set links {}
    set upward 1
    foreach column [lsort -integer [dict keys $columns]] {
        set sorted [lsort -integer -index 2 [dict get $columns $column]]
        if {!$upward} { set sorted [lreverse $sorted] }
        lappend links {*}$sorted
        set upward [expr {!$upward}]
    }
    return $links
}

# Link one chain from its scan input through the flops in order to its scan output, which
# a new driver takes over from its tie cell. A flop that matches a pattern of not_last (a
# synchronizer's first stage) never ends the chain. Returns the length of the links.
proc scan_link {chain input output links driver {not_last {}}} {
    set block [ord::get_db_block]

    # End the chain on its last flop that may end one
    set ending [llength $links]
    while {[incr ending -1] >= 0 && [scan_excluded [[lindex $links $ending 0] getName] $not_last]} {}
    if {$ending < 0} { error "scan: no flop of chain $chain may end it" }
    set links [concat [lreplace $links $ending $ending] [list [lindex $links $ending]]]

    # Link scan input, flops and scan output
    set net [port_net $input]
    set length 0
    set previous {}
    foreach flop $links {
        lassign $flop inst x y
        [$inst findITerm SCD] connect $net
        set net [output_net $inst Q]
        if {[llength $previous]} {
            set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        }
        set previous [list $x $y]
    }

    # Drive the scan output from the last flop in place of its tie cell
    set out_net [port_net $output]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
                error "scan: $output is driven by [$tie getName], not by a tie cell"
            }
            odb::dbInst_destroy $tie
        }
    }
    set master [[ord::get_db] findMaster $driver]
    set name [string map {[ _ ] ""} $output]_driver
    set drive [odb::dbInst_create $block $master $name]
    [$drive findITerm A] connect $net
    [$drive findITerm X] connect $out_net
    $drive setLocation {*}$previous
    $drive setPlacementStatus PLACED

    puts [format "scan: chain %d from %s to %s, %d flops, %.0f um" \
        $chain $input $output [llength $links] [microns $length]]
    return $length
}

# Order scan flops into chains by place: equal bands from south to north, each run in
# columns from west to east, up and down in turn
proc scan_stitch {inputs outputs column_width driver {not_last {}}} {
    set chains [llength $inputs]
    if {[llength $outputs] != $chains} { error "scan: [llength $inputs] inputs against [llength $outputs] outputs" }

    set flops [scan_flops]
    set count [llength $flops]
    if {$count < $chains} { error "scan: $count scan flops for $chains chains" }
    set flops [lsort -integer -index 2 $flops]

    # Chain i runs from input i to output i, through the band nearest its input pin
    set order [lsort -integer -indices [lmap input $inputs { pin_y $input }]]

    set total_length 0
    for {set band_index 0} {$band_index < $chains} {incr band_index} {
        set chain [lindex $order $band_index]
        set first [expr {$band_index * $count / $chains}]
        set last [expr {($band_index + 1) * $count / $chains - 1}]
        set links [scan_serpentine [lrange $flops $first $last] $column_width]
        set length [scan_link $chain [lindex $inputs $chain] [lindex $outputs $chain] $links $driver $not_last]
        set total_length [expr {$total_length + $length}]
    }
    puts [format "scan: %d flops in %d chains, %.0f um of links" $count $chains [microns $total_length]]
}
