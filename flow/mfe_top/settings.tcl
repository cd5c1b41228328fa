# mfe_top flow settings

# Run
set thread_count 6
set flow_dir [file dirname [file normalize [info script]]]

# Floorplan
set slice_master_name mfe_slice
set slice_planned_size {2780.0 655.0}
set slice_count 4
set west_column 170.0
set east_column 60.0
set channel 25.0
# The edge channels carry the routes of the edge pins and no cells, since no strap
# reaches their rails
set edge_channel 11.34
set site_name CoreSite
set slice_halo 2.0
set table_master_name RM_IHPSG13_1P_256x64_c2_bm_bist
set table_names {u_table0 u_table1}
set table_orient R90
set table_halo 4.0
set table_plan column_ends

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pixel_pin_span 660.0
set south_west_pins {130.0 560.0}
set south_east_pins {420.0 20.0}
set top_scan_chains 4
set pin_excludes {}
set pin_plan middle
set pin_layer_over_table Metal5
set control_pin_pitch 2.0
set exclude_grid_stacks 0

# Routing
set signal_layers {Metal2 TopMetal1}
set supply_top_layer TopMetal2
# Leave Metal2 and Metal3 a quarter of their tracks for pin access. The columns are short of
# vertical tracks, not of pin access, and above Metal3 the straps already take their own
# share of the capacity, so the upper layers get no further derate.
set route_derates {Metal2 0.25 Metal3 0.25 Metal4-TopMetal1 0.0}
set repair_final_routes 0
set repair_routed 0
set routed_setup_margin 0.6
# Extract with each cut's resistance from the kit's technology LEF (ohm), as sign-off does.
# The platform's calibration sets a tenth of it, and a 2 mm wire of the top then read
# 1.2 kohm in the flow and 4.8 kohm at sign-off, which hid a setup miss of 0.145 ns. The
# estimates before routing keep the calibration.
set cut_resistance {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Power grid
set rail_width 0.44
set column_strap_width 8.0
set west_column_bars {VSS {1.0 17.5} VDD_AON {22.5 37.5} VSS {42.5 57.5} VDD_AON {62.5 77.5} VSS {82.5 97.5}
    VDD_AON {102.5 117.5} VSS {122.5 137.5} VDD_AON {142.5 169.0}}
set east_column_bars {VDD_AON {1.0 28.0} VSS {33.0 59.0}}
set channel_strap_widths {VDD_AON 6.0 VSS 5.0}
set channel_strap_gap 3.0
set channel_cover 0.5
set landing_width 10.0
set stitch_width 1.2
set stitch_pitch 40.0
set bus_widths {VDD_SW 24.0 VSS 36.0 VDD_AON 36.0}
set bus_inset 1.0
set strap_spacing 5.0
set snap_supply_vias 0
set slice_strap_widths {VDD_SW 60.0 VSS 70.0}
set ladder_width 20.0
set tap_size {30.0 8.0}
set taps {VDD_AON {3 2} ends VDD_SW {2 3} even VSS {3 2} ends}

# Placement
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_1}
set place_density 0.72
set utilization_target 64.0
set gates_at_pins 0
