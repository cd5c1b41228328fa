# Flow settings that the floorplan check reads for this case's DEF (also used by
# floorplan_pending_stale): the layers and halos that the DEF was written with, a table
# halo of 4 um where the top's flow now sets 8 um
set signal_layers {Metal2 TopMetal1}
set supply_top_layer TopMetal2
set slice_halo 2.0
set table_halo 4.0
