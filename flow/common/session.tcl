# Stage session from the previous stage's database

source flow/common/stage.tcl
foreach lib $::env(LIBS_SLOW) { read_liberty $lib }
read_db $::env(STAGE_INPUT)
read_sdc $::env(FLOW_SDC)
source flow/common/routing.tcl
