# Constraints of a block as read, for its timing views

source flow/common/stage.tcl
foreach lib $::env(LIBS_SLOW) { read_liberty $lib }
read_db $::env(STAGE_INPUT)
read_sdc $::env(FLOW_SDC)
write_sdc -no_timestamp $::env(VIEWS_OUTPUT)
