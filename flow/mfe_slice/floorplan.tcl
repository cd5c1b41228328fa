# Slice outline

foreach lib $::env(LIBS_SLOW) { read_liberty $lib }
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(FLOW_SDC)
source flow/common/stage.tcl
source flow/common/scan.tcl

# Measure cells, macros and the growth of the scan swap
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin [$db findMaster $twin]
        set scan_area [expr {$scan_area + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
    }
}

# Size the core for 62% utilization at a fixed strip height of 178 rows (0.680 mm die).
# The top stacks four such strips with its channels and margins, 2846.34 um, and adds its
# columns of 280.32 and 160 um to the strip's 2931.84 um, which makes it 3372.17 um wide:
# 1.185:1 against the requirements' about 1.1:1, a miss listed in signoff/pending.
# The clock tree, port buffers and repair are expected to add 10% to the cells.
set utilization 0.62
set growth 0.10
set rows 178
set site_width 0.48
set row_height 3.78
set margin_x 4.80
set margin_y 3.78
set placed_area [expr {($cell_area + $scan_area) * (1 + $growth)}]
set core_target [expr {($placed_area + $macro_area) / $utilization}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_target / $core_height / $site_width))}]

# The three macro columns and two channels of at least 60 um set the least width
set macro_width 784.48
set least_sites [expr {int(ceil((3 * $macro_width + 2 * 60.0) / $site_width))}]
set bound ""
if {$sites < $least_sites} {
    set sites $least_sites
    set bound " (held to the macro columns)"
}

set derived_width [expr {$sites * $site_width + 2 * $margin_x}]

# A frozen outline replaces the derived width
if {$::env(SLICE_DIE_WIDTH) ne ""} {
    set sites [expr {int(round(($::env(SLICE_DIE_WIDTH) - 2 * $margin_x) / $site_width))}]
    set bound " (frozen)"
}
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts "outline: derivation"
puts [format "outline:   cells after synthesis       %10.0f um2" $cell_area]
puts [format "outline:   scan swap                  +%10.0f um2" $scan_area]
puts [format "outline:   tree, buffers, repair      +%9.0f%%" [expr {100 * $growth}]]
puts [format "outline:   cells placed               =%10.0f um2" $placed_area]
puts [format "outline:   macros                     +%10.0f um2" $macro_area]
puts [format "outline:   core at %2.0f%%              =%10.0f um2" [expr {100 * $utilization}] $core_target]
puts [format "outline:   core height, %d rows       %10.2f um" $rows $core_height]
puts [format "outline:   core width, %d sites     %10.2f um%s" $sites $core_width $bound]
puts [format "outline:   derived die width          %10.2f um" $derived_width]
puts [format "outline:   die                        %.2f x %.2f um" $die_width $die_height]
puts [format "outline:   utilization                %.1f%%" \
    [expr {100 * ($placed_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' grid from Metal1 to Metal5, which the kit's defaults miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
source flow/common/routing.tcl

save_stage
