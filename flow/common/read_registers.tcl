# SRAM read registers at the macro pins

# Fix each register that captures a macro output in the two rows in front of the macro's
# pin edge, at the x of its pin, taking the two rows in turn. Returns the registers.
proc place_read_registers {pin_pattern} {
    set block [ord::get_db_block]
    set placed {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]

        # Registers that alone read an output pin
        set registers {}
        set pin_y 0
        foreach iterm [$macro getITerms] {
            if {![$iterm isOutputSignal] || ![string match $pin_pattern [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
            if {[llength $loads] != 1} continue
            set load [lindex $loads 0]
            if {[[$load getMTerm] getName] ne "D"} continue
            set pin_box [$iterm getBBox]
            set pin_y [$pin_box yMin]
            lappend registers [list [$load getInst] [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
        }
        if {![llength $registers]} continue
        set facing_down [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2}]

        # The two rows nearest the pin edge that lie under the macro's width
        set candidates {}
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
            if {$facing_down && [$row_box yMax] <= [$box yMin]} {
                lappend candidates [list $row [expr {[$box yMin] - [$row_box yMax]}]]
            } elseif {!$facing_down && [$row_box yMin] >= [$box yMax]} {
                lappend candidates [list $row [expr {[$row_box yMin] - [$box yMax]}]]
            }
        }
        set rows [lmap candidate [lrange [lsort -integer -index 1 $candidates] 0 1] { lindex $candidate 0 }]
        if {[llength $rows] != 2} { error "read registers: no two rows in front of [$macro getName]" }

        # Pack each row from west to east, as near to the pins as the cells before allow
        set next [dict create]
        set index 0
        foreach register [lsort -integer -index 1 $registers] {
            lassign $register inst pin_x
            set row [lindex $rows [expr {$index % 2}]]
            set row_box [$row getBBox]
            set site [[$row getSite] getWidth]
            set width [[$inst getMaster] getWidth]
            set x [expr {max($pin_x - $width / 2, [$row_box xMin])}]
            if {[dict exists $next $row]} { set x [expr {max($x, [dict get $next $row])}] }
            set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site - 1) / $site) * $site}]
            if {$x + $width > [$row_box xMax]} { error "read registers: row in front of [$macro getName] is full" }
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$row_box yMin]
            $inst setPlacementStatus FIRM
            dict set next $row [expr {$x + $width}]
            lappend placed $inst
            incr index
        }
        puts "read registers: [llength $registers] at the pins of [$macro getName]"
    }
    return $placed
}
