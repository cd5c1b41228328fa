# Slice power grid

source flow/common/session.tcl

# Supplies
add_global_connection -net VDD_SW -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -pin_pattern {^VDD!$}
add_global_connection -net VDD_SW -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!?$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_SW -ground VSS

# Metal1 rails and vertical TopMetal1 straps, which are the slice's supply pins. The top
# lays its TopMetal2 straps over them, so their x must not move.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -spacing 115.0 -pitch 250.0 -offset 60.0 \
    -starts_with POWER -extend_to_boundary
# Keep the rail-to-strap via stacks to four cuts across the strap: a stack as wide as
# the strap blocks every vertical track under it, and pins under the straps ran short.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

# Macro grid: Metal5 straps across the SRAMs' Metal4 supply pins, up to TopMetal1. The
# straps start 6 um into each macro, so that none lands in the gap between its VDD! and
# VDDARRAY! pins in either orientation.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && $master ni $macros} { lappend macros $master }
}
define_pdn_grid -name sram -macro -cells $macros -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -spacing 7.0 -pitch 20.0 -offset 6.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD_SW VSS} { check_power_grid -net $net }

save_stage
