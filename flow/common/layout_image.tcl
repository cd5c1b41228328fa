# Picture of a routed block from its DEF

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEFS)] { read_lef $lef }
read_def $::env(IMAGE_DEF)
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_OUTPUT)
puts "image: wrote $::env(IMAGE_OUTPUT)"
