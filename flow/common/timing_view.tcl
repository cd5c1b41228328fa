# Liberty view of a placed block at one corner

source flow/common/stage.tcl
set corner $::env(CORNER)
foreach lib $::env(LIBS_[string toupper $corner]) { read_liberty $lib }
read_db $::env(STAGE_INPUT)
read_sdc $::env(VIEWS_SDC)
source flow/common/routing.tcl

estimate_parasitics -placement
write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) $::env(VIEWS_OUTPUT)
puts "views: wrote $::env(VIEWS_OUTPUT)"
