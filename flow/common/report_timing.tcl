# Placed timing of one mode at the slow corner

source flow/common/stage.tcl
source flow/common/reports.tcl
foreach lib $::env(LIBS_SLOW) { read_liberty $lib }
read_db $::env(STAGE_INPUT)
read_sdc $::env(MODE_SDC)
source flow/common/routing.tcl

estimate_parasitics -placement
report_placed_timing $::env(MODE)
