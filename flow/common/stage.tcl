# Stage helpers

proc save_stage {} {
    write_db $::env(STAGE_OUTPUT)
    puts "stage: wrote $::env(STAGE_OUTPUT)"
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Area of the standard cells and of the macros, in um2; filler cells count in neither
proc cell_areas {} {
    set cells 0.0
    set macros 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

proc core_area {} {
    set core [[ord::get_db_block] getCoreArea]
    expr {[microns [$core dx]] * [microns [$core dy]]}
}
