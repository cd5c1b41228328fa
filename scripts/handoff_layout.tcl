# Netlists and abstract of a routed level

set level $::env(LEVEL)
set folder $::env(HANDOFF_DIR)
puts "layout: $level from $::env(STAGE_INPUT)"
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# Find the masters of physical cells: fill, decap, tap and antenna diodes carry no logic
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        dict incr physical [$master getName]
    }
}
dict for {name count} $physical { puts "layout: $count physical cells of $name" }

# Write the netlist for simulation and timing without them, and the one for LVS with them
# and with the supply connections
write_verilog -remove_cells [dict keys $physical] $folder/$level.v
write_verilog -include_pwr_gnd $folder/${level}_lvs.v
puts "layout: wrote $folder/$level.v and $folder/${level}_lvs.v"

# Write the abstract, and the supply shapes on the layer that carries supplies only, which
# replace that layer's obstruction
if {[info exists ::env(LEF_OUTPUT)] && $::env(LEF_OUTPUT) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF_OUTPUT)
    set layer $::env(SUPPLY_LAYER)
    set scale [$block getDbUnitsPerMicron]
    set output [open $::env(SUPPLY_SHAPES) w]
    set shapes 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                set boxes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
                foreach shape $boxes {
                    if {[[$shape getTechLayer] getName] ne $layer} continue
                    set corners [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
                        expr {double($value) / $scale}
                    }]
                    puts $output [format "%s %s %.3f %.3f %.3f %.3f" [$net getName] $layer {*}$corners]
                    incr shapes
                }
            }
        }
    }
    close $output
    puts "layout: wrote $::env(LEF_OUTPUT) and $shapes supply shapes on $layer"
}
