# Physical checks of a stage, for the flow report gate

# Macros outside the core, off the manufacturing grid, unfixed or overlapping
proc illegal_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    set faults 0
    foreach macro $macros {
        set box [$macro getBBox]
        set name [$macro getName]
        if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "checks: macro $name is [$macro getPlacementStatus]"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "checks: macro $name lies outside the core"
            incr faults
        }
        lassign [$macro getLocation] x y
        if {$x % $grid || $y % $grid} {
            puts "checks: macro $name is off the manufacturing grid"
            incr faults
        }
        foreach other $macros {
            if {[$other getName] <= $name} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                    && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                puts "checks: macros $name and [$other getName] overlap"
                incr faults
            }
        }
    }
    if {![llength $macros]} { error "checks: no macro found" }
    return $faults
}

# Supply pins of instances that no supply net reaches
proc unconnected_supply_pins {} {
    set faults 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
                if {$faults < 10} { puts "checks: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
                incr faults
            }
        }
    }
    return $faults
}

# Signal nets with two or more pins and no wire
proc unrouted_nets {} {
    set faults 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            if {$faults < 10} { puts "checks: net [$net getName] has no wire" }
            incr faults
        }
    }
    return $faults
}

proc unplaced_instances {} {
    set faults 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced]} { incr faults }
    }
    return $faults
}

# Count the entries of a router report ("violation type" lines)
proc report_entries {path} {
    if {![file exists $path]} { error "checks: no report $path" }
    set file [open $path]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

# Write the stage's check file: one "name value" line a check
proc write_flow_checks {name values} {
    set path $::env(REPORTS_DIR)/$name.checks
    set file [open $path w]
    puts $file "stage $name"
    dict for {key value} $values {
        puts $file "$key $value"
        puts "checks: $name $key $value"
    }
    close $file
}
