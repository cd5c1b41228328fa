# mfe_top data-flow floorplan settings

# Floorplan
set table_plan column_ends

# Pins
set pin_plan by_slice
set exclude_grid_stacks 1

# Power grid
set west_column_bars auto
set east_column_bars auto
set snap_supply_vias 1

# Routing
set repair_final_routes 1
set repair_routed 1
set routed_setup_margin 0.8

# Routing
# Give the global route every track of Metal2 and Metal3, which the columns need beside
# the tables
set route_derates {Metal2 0.0 Metal3 0.0 Metal4-TopMetal1 0.0}

# Pins
# Keep the TAP, scan and power pins under the west column, between the grid's via stacks.
# Pushed east of it, they crowded into the three rows under slice 3's corner.
set south_west_pins {120.0 300.0}

# Placement
# Move each clamp and input gate to its slice pin, as in the wide floorplan. Left where
# the placer puts them, an input gate of slice 0 drove its pin over a millimetre, and the
# slice reset and window inputs missed setup by 0.4 to 0.8 ns.
set gates_at_pins 1

# Floorplan
# Leave the routes round the north table's corner, where the controller's nets turn to its
# pins and the column narrows, eight microns on each side
set table_halo 8.0
