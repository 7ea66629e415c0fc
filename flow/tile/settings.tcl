# fpa_tile flow settings

# Floorplan
# The outline is sized at 58% utilization of the final cells: the synthesized cells and
# the scan flip-flops, grown by what the tree and the repairs add. With the chains
# restitched along the leaves and the derived chain-input minimum, the cells grew 6.3% by
# global route, 1,846 of them BUFx2 hold buffers (135 um2, run r11a). Hold repair with
# the delay cells needs about 850 HB4xp67 for the same delay (87 um2), so the repair
# allowance is 3.3%.
set tile_utilization 0.58
set tile_utilization_tolerance 0.02
set tile_aspect 2.0
set tile_aspect_tolerance 0.0005
set tile_tree_allowance 0.02
set tile_repair_allowance 0.033
set tile_core_margin 1.08
set tile_width_step 0.27

# Register-file region
set tile_regfile_pattern *u_regfile*
set tile_regfile_density 0.50
set tile_regfile_side_margin 6.0
# Bands along the region's north and south edges, outside it, where global placement
# keeps the density at most this many percent
set tile_regfile_band 3.24
set tile_regfile_band_density 45

# Pins
set tile_pin_layer_west M4
set tile_pin_layer_east M4
set tile_pin_layer_north M5
set tile_chain_pin_pitch 0.144
set tile_north_pin_pitch 0.240
set tile_result_band_start 2.0

# Routing
set tile_min_routing_layer M2
set tile_max_routing_layer M6
set tile_supply_pin_layer M6

# Placement
set tile_place_density 0.66

# Clock tree leaves
set tile_delay_cell BUFx2_ASAP7_75t_L
set tile_leaf_tolerance 10.0
set tile_leaf_delay_limit 8

# Hold margin of the repair after the tree and after global route, in ps
set tile_hold_margin 8

# Scan
set tile_scan_chains 4
set tile_scan_band 5.4
