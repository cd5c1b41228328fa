# mfe_top libraries

# Read the kit's views
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
foreach lib $::env(LIBS_SLOW) { read_liberty $lib }

# Read the slice's views: the top's copy of its abstract, else the slice's own
set slice_lef [expr {[info exists ::env(SLICE_LEF)] ? $::env(SLICE_LEF) : [file join $::env(SLICE_VIEWS) mfe_slice.lef]}]
set slice_lib [file join $::env(SLICE_VIEWS) mfe_slice_slow.lib]
if {[file exists $slice_lef]} {
    read_lef $slice_lef
    read_liberty $slice_lib
    puts "slice views: $slice_lef"
} else {
    puts "slice views: none in $::env(SLICE_VIEWS)"
}
