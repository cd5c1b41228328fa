
# Wide floorplan
# Spread the cells further, since the channels and the east column take the collector
set place_density 0.60
set east_column_bars {VDD_AON {1.0 58.0} VSS {63.0 119.0}}
# Give the global route every track of Metal2 and Metal3. At 43% of its own area the top's
# cells leave room for pin access, and any derate leaves Metal2 short beside the tables.
set route_derates {Metal2 0.0 Metal3 0.0 Metal4-TopMetal1 0.0}
