# Picture of the top from its DEF

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEFS) $::env(SLICE_LEF)] { read_lef $lef }
read_def $::env(IMAGE_DEF)

# Show the cells and the supply on TopMetal1 and TopMetal2, over the slices' outlines
gui::set_display_controls "Layers/*" visible false
foreach layer {TopMetal1 TopMetal2} { gui::set_display_controls "Layers/$layer" visible true }
gui::set_display_controls "Instances/*" visible true
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_OUTPUT)
puts "image: wrote $::env(IMAGE_OUTPUT)"
