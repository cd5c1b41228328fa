# mfe_top wide floorplan settings

# Placement
# Spread the cells further, since the collector fills the middle channel's east end
set place_density 0.60
set gates_at_pins 1

# Pins
# Keep the south edge's pins off the VSS via stacks that land on the die's first rail, a
# TopMetal1 strap at 130 um and Metal4 stitches at 160 and 200 um. Packed from the span's
# west end, four pins sat on the strap's stack and the router shorted them to VSS.
set pin_excludes {bottom:124-136 bottom:158-162 bottom:198-202}

# Power grid
set east_column_bars {VDD_AON {1.0 78.0} VSS {83.0 159.0}}
# Centre the supply via arrays on the manufacturing grid, off which the router marks every
# TopVia2 cut
set snap_supply_vias 1

# Routing
# Give the global route every track of Metal2 and Metal3. At under 40% of its own area the
# top leaves room for pin access, and any derate leaves Metal2 short beside the tables.
set route_derates {Metal2 0.0 Metal3 0.0 Metal4-TopMetal1 0.0}
set repair_final_routes 1
set repair_routed 1
# The routed repair's own parasitics read about 0.2 ns better than the final extraction
# with the kit's cut resistance, on the clamp and table write paths
set routed_setup_margin 0.8
