# Liberty view of a block at one corner, placed or routed

source flow/common/stage.tcl
set corner $::env(CORNER)
foreach lib $::env(LIBS_[string toupper $corner]) { read_liberty $lib }
read_db $::env(STAGE_INPUT)
read_sdc $::env(VIEWS_SDC)
source flow/common/routing.tcl

# A routed block brings its tree and its extracted wires at this corner
if {[info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne ""} {
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEWS_SPEF)
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) $::env(VIEWS_OUTPUT)
puts "views: wrote $::env(VIEWS_OUTPUT)"
