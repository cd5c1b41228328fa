# Abstract LEF of a block

source flow/common/stage.tcl
read_db $::env(STAGE_INPUT)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUTPUT)
puts "views: wrote $::env(VIEWS_OUTPUT)"
