# Buffer spine for a wide net

# Drive the loads of a port's net through a spine: a trunk of buffers along x, one for
# each stretch of the given width, and from each a branch buffer for the loads of every
# band across the die. Repair then builds the trees below the branch buffers.
proc build_spine {port stretch bands trunk_cell branch_cell} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set net [[$block findBTerm $port] getNet]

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

    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] < 2} { error "spine: $port has [llength $loads] loads" }

    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set west [tcl::mathfunc::min {*}$xs]
    set south [tcl::mathfunc::min {*}$ys]
    set width [dbu $stretch]
    set height [expr {([tcl::mathfunc::max {*}$ys] - $south) / $bands + 1}]
    set stretches [expr {([tcl::mathfunc::max {*}$xs] - $west) / $width + 1}]
    set trunk_y [expr {$south + $height * $bands / 2}]

    # Loads by stretch and band
    set groups [dict create]
    foreach load $loads {
        lassign $load iterm x y
        dict lappend groups [list [expr {($x - $west) / $width}] [expr {($y - $south) / $height}]] $iterm
    }

    set trunk_master [$db findMaster $trunk_cell]
    set branch_master [$db findMaster $branch_cell]
    foreach load $loads { [lindex $load 0] disconnect }
    set feed $net
    for {set index 0} {$index < $stretches} {incr index} {
        set x [expr {$west + $index * $width + $width / 2}]
        set trunk [odb::dbInst_create $block $trunk_master "${port}_trunk_$index"]
        $trunk setLocation $x $trunk_y
        $trunk setPlacementStatus PLACED
        [$trunk findITerm A] connect $feed
        set feed [odb::dbNet_create $block "${port}_trunk_net_$index"]
        [$trunk findITerm X] connect $feed

        for {set band 0} {$band < $bands} {incr band} {
            if {![dict exists $groups [list $index $band]]} continue
            set name "${port}_branch_${index}_$band"
            set branch [odb::dbInst_create $block $branch_master $name]
            $branch setLocation $x [expr {$south + $band * $height + $height / 2}]
            $branch setPlacementStatus PLACED
            [$branch findITerm A] connect $feed
            set branch_net [odb::dbNet_create $block "${port}_branch_net_${index}_$band"]
            [$branch findITerm X] connect $branch_net
            foreach iterm [dict get $groups [list $index $band]] { $iterm connect $branch_net }
        }
    }

    # Keep the trunk as built; the branches are left to repair. Nets and cells take
    # different names, which a Verilog netlist needs.
    set_dont_touch [get_nets ${port}_trunk_net_*]
    set_dont_touch [get_cells ${port}_trunk_*]
    puts [format "spine: %s to %d loads over %d stretches of %.0f um and %d bands" \
        $port [llength $loads] $stretches $stretch $bands]
}
