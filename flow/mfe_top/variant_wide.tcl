# mfe_top wide floorplan settings

# Placement
# Spread the cells further, since the collector fills the middle channel's east end
set place_density 0.60

# Power grid
set east_column_bars {VDD_AON {1.0 58.0} VSS {63.0 119.0}}

# Routing
# Give the global route every track of Metal2 and Metal3. At under 40% of its own area the
# top leaves room for pin access, and any derate leaves Metal2 short beside the tables.
set route_derates {Metal2 0.0 Metal3 0.0 Metal4-TopMetal1 0.0}
set repair_final_routes 1
