# fpa_top flow settings

# Floorplan
# Tiles step on grids that rows, sites and the M4 and M5 tracks share (2.16 um in y,
# 0.432 um in x), with channels of at most 9.6 um, so that snapping a tile to the tracks
# can never widen a channel past the specification's 10 um.
set top_channel 9.6
set top_channel_limit 10.0
set top_grid_x 0.432
set top_grid_y 2.16
set top_core_margin 2.16
set top_halo_x 2.16
set top_halo_y 1.08
set top_sram_gap 2.16
set top_west_logic 21.6
set top_east_strip 14.0

# Pins
set top_pin_layer_horizontal M4
set top_pin_layer_vertical M5
set top_pin_edge_margin 2.0

# Routing
set top_min_routing_layer M2
set top_max_routing_layer M7
set top_min_clock_layer M4
set top_supply_pin_layer M9

# Placement
set top_place_density 0.60
