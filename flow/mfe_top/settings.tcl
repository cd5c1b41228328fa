# mfe_top flow settings, for the data-flow floorplan

# Run
set thread_count 6
set flow_dir [file dirname [file normalize [info script]]]

# Floorplan, from the data flow: the pixel pins level with their slices, the table SRAMs
# at the west column's ends facing the threshold controller, columns of 280 and 160 um and
# channels of 9 rows (34.02 um)
set slice_master_name mfe_slice
set slice_planned_size {2780.0 655.0}
set slice_count 4
set west_column 280.0
set east_column 160.0
set channel 34.02
# The edge channels carry the routes of the edge pins and no cells, since no strap
# reaches their rails
set edge_channel 11.34
set site_name CoreSite
set slice_halo 2.0
set table_master_name RM_IHPSG13_1P_256x64_c2_bm_bist
set table_names {u_table0 u_table1}
set table_orient R90
# Leave the routes round the north table's corner, where the controller's nets turn to its
# pins and the column narrows, eight microns on each side
set table_halo 8.0

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
# The stream's output pins span half of this in the middle of the east edge
set pixel_pin_span 660.0
# Keep the TAP, scan and power pins under the west column, between the grid's via stacks.
# Pushed east of it, they crowded into the three rows under slice 3's corner.
set south_west_pins {120.0 300.0}
set south_east_pins {420.0 20.0}
set top_scan_chains 4
set pin_layer_over_table Metal5
set control_pin_pitch 2.0

# Routing
set signal_layers {Metal2 TopMetal1}
set supply_top_layer TopMetal2
# Give the global route every track of Metal2 and Metal3, which the columns need beside
# the tables
set route_derates {Metal2 0.0 Metal3 0.0 Metal4-TopMetal1 0.0}
# The routed repair's own parasitics read about 0.2 ns better than the final extraction
# with the kit's cut resistance, on the clamp and table write paths
set routed_setup_margin 0.8
# Extract with each cut's resistance from the kit's technology LEF (ohm), as sign-off does.
# The platform's calibration sets a tenth of it, and a 2 mm wire of the top then read
# 1.2 kohm in the flow and 4.8 kohm at sign-off, which hid a setup miss of 0.145 ns. The
# estimates before routing keep the calibration.
set cut_resistance {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Power grid
set rail_width 0.44
set column_strap_width 8.0
set channel_strap_widths {VDD_AON 6.0 VSS 5.0}
set channel_strap_gap 3.0
set channel_cover 0.5
set landing_width 10.0
set stitch_width 1.2
set stitch_pitch 40.0
set bus_widths {VDD_SW 24.0 VSS 36.0 VDD_AON 36.0}
set bus_inset 1.0
set strap_spacing 5.0
set slice_strap_widths {VDD_SW 60.0 VSS 70.0}
# The kit's slit rule Slt.c.TM2 wants slits in TopMetal2 wider than 30 um: no TopMetal2
# shape is drawn wider than this, and the wider buses and straps are laid as lines
# strap_spacing apart, the slice straps' lines joined by rungs
set tm2_widest 25.0
set rung_length 10.0
set rung_pitch 60.0
set ladder_width 20.0
set tap_size {30.0 8.0}
set taps {VDD_AON {3 2} ends VDD_SW {2 3} even VSS {3 2} ends}

# Placement
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1}
set place_density 0.72
set utilization_target 64.0
