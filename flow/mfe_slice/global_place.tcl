# Slice global placement

source flow/common/session.tcl
source flow/common/scan.tcl
source flow/common/read_registers.tcl

# Target density a little above the cells' share of the rows beside the macros
lassign [cell_areas] cell_area macro_area
set free_share [expr {$cell_area / ([core_area] - $macro_area)}]
set density [expr {min(0.85, max(0.55, $free_share + 0.10))}]
puts [format "place: cells fill %.1f%% of the core beside the macros, target density %.2f" \
    [expr {100 * $free_share}] $density]

# The SRAM read path leaves about 0.5 ns, so every read register stands at its data pin
set read_registers [place_read_registers A_DOUT*]

# Thin out the west mouth of each narrow channel (under 200 um) that two SRAMs face with
# their pins. Their data buses all leave the channel there, and a full mouth overflows
# in global routing.
set block [ord::get_db_block]
foreach upper [$block getInsts] {
    if {![[$upper getMaster] isBlock] || [$upper getOrient] ne "R0"} continue
    set upper_box [$upper getBBox]
    foreach lower [$block getInsts] {
        if {![[$lower getMaster] isBlock] || [$lower getOrient] ne "MX"} continue
        set lower_box [$lower getBBox]
        set gap [expr {[$upper_box yMin] - [$lower_box yMax]}]
        set overlap [expr {min([$lower_box xMax], [$upper_box xMax]) - max([$lower_box xMin], [$upper_box xMin])}]
        if {$overlap <= 0 || $gap <= 0 || $gap >= [dbu 200.0]} continue
        set mouth_x [microns [expr {max([$lower_box xMin], [$upper_box xMin])}]]
        set region [list [expr {$mouth_x - 100.0}] [microns [$lower_box yMax]] \
            [expr {$mouth_x + 120.0}] [microns [$upper_box yMin]]]
        create_blockage -region $region -max_density 30
        puts [format "place: channel mouth between %s and %s held to 30%% density" \
            [$lower getName] [$upper getName]]
    }
}

global_placement -timing_driven -density $density
foreach inst $read_registers { $inst setPlacementStatus PLACED }

# Stitch four chains from the west scan inputs to the east scan outputs
set chains 4
set inputs {}
set outputs {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend inputs "scan_in\[$chain\]"
    lappend outputs "scan_out\[$chain\]"
}
scan_stitch $inputs $outputs 40.0 sg13g2_buf_2

save_stage
