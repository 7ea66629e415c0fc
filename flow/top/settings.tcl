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
# The tiles' input pins carry no slew limit, so long nets to them are split by length.
set top_place_density 0.60
set top_max_wire_length 120

# Scan
# The top's own chains, one for each clock domain
set top_scan_chains {clk 24 reg_clk 25}
set top_scan_band 10.8
set top_sync_first_stage *sync.stage1*

# Tile views
# A tile view with more insertion than this was written before the tile's clock tree. The
# clock pin load of the tile's built tree is its root net (two BUFx12 inputs and wire).
set top_tile_unbuilt_insertion 1000.0
set top_tile_clock_pin_load 15.1

# Clock tree
# The tile tree is built by hand, and the builder makes only the register trees. The tile
# tree is SLVT because an LVT tree of the same shape reached about 290 ps at the tile pins
# at SS, over the 250 ps budget. The register trees are SLVT too, because their LVT leaves
# reached 519 ps at SS, too late to share the 100 ps skew budget with the tile registers. The root, the centre and the pair buffers drive the long
# wires and the tile pins, so they are the largest size. A chain of delay cells sets each
# register tree at the tile registers' arrival.
set top_clock_buffer BUFx12_ASAP7_75t_SL
set top_tile_tree_buffer BUFx12_ASAP7_75t_SL
set top_tile_drive_buffer BUFx24_ASAP7_75t_SL
set top_match_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
  BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set top_feed_repeaters 2
# Matched on placement estimates, the middle row of tiles arrived 18 ps after the outer rows
# once extracted (run top-open).
set top_middle_row_offset 18.0
set top_sram_gate ICGx4_ASAP7_75t_L
# Delay cells in the register trees are SLVT like the tree, and are chosen at SS and FF
# together. LVT delay cells chosen at SS scale faster to FF than the tree and its wires,
# so the east registers, behind nine of them, were the earliest at FF, with 49 ps of skew
# there against 28.5 at SS (run release-1.2).
set top_delay_cells {BUFx2_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
# Matched on placement estimates, the east registers arrived 14.1 ps (SS) and 10.8 ps (FF)
# before the west registers once extracted, mostly in the delay chain at their head (tree
# stage against sign-off's parasitics, run release-1.2). They are set that much later.
set top_east_offset {SS 14.1 FF 10.8}
# After the post-route leaf delays the top's registers stood 44.7 ps (SS) and 31.6 ps (FF)
# after the tile registers (run tree-g). A copy of the root buffer and one BUFx12 on the
# tile tree's trunk shift the tiles by about 51 and 36 ps on placement estimates of the
# same layout.
set top_trunk_delay_cells 1
set top_delay_limit 40
set top_cluster_size 20
set top_leaf_tolerance 2.0
# A post-route leaf delay may leave a leaf later than the latest leaf by at most this much
# at each corner, in ps. At SS more would raise the next pass's target: the east leaves
# took 16 ps of it (run var1). At FF the spread has room, and the leaves of the west pin
# registers, 25 to 30 ps early at SS but 3 ps at FF, need one delay cell for a spread of
# 30 ps at SS (34.9 ps without it, run var2); the repair then counts the port budgets from
# the tile registers (input_budgets_from_tiles).
set top_leaf_late {SS 2.0 FF 7.0}
set top_leaf_delay_limit 10
set top_cluster_diameter 20
set top_leaf_max_wire 60.0
set top_setup_margin 5
# Hold margin of the repair after the tree and at global route, in ps. The 20 ps of
# release 1.0 date from before the post-route ECO stage (repaired with 10 ps, the east_data
# outputs read -3.8 ps at FF once extracted, run top-open). Since then the stage repairs on
# the extracted layout whatever falls under 5 ps. At release 1.0 the worst hold at FF went
# from 16.8 ps at global route to 11.7 ps extracted (5.1 ps), and in the clean rebuild of
# 9acd729 the east_data outputs ended at 1.5 ps. A margin of 12 ps leaves the ECO stage
# at most a few endpoints.
set top_hold_margin 12

# Bumps
# Each rail has a bump every 100 um in x and y, and the VSS bumps sit 50 um off the VDD
# ones in both. The pattern is centred on the die. Each bump feeds the M9 straps of its
# rail under its 16 um pad, at the pad's centre line and 6 um to either side.
set top_bump_pitch 100.0
set top_bump_offset 50.0
set top_bump_pad 16.0
set top_bump_spread 6.0
# The pattern holds seven columns and nine rows of sites. With VDD on the first row, VDD had
# 20 bumps and VSS 12, and VSS dropped 1.52% against 1.5% (run top-final-1). With VSS on the
# first row the rails have 16 and 15 bumps and drop 1.34% and 1.35% on the same layout.
set top_bump_row_phase {1 0}

# Power estimate
# The tile's power is the figure of its sign-off run with its workload (15.38 mW in run
# t6-bal). Resistances are the kit's, in ohms a square for wires and ohms a cut for vias,
# with M7's value on M8 and M9.
set top_input_activity 0.2
set top_tile_power_mw 15.4
set top_sram_power_mw 1.5
set top_supply_volts 0.7
set top_layer_resistance {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
