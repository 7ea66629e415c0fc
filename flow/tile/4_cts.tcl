# fpa_tile clock tree

source flow/common/asap7.tcl
source flow/common/reports.tcl
source flow/common/backend.tcl
source flow/common/clock_tree.tcl
source flow/common/scan_restitch.tcl
source flow/tile/settings.tcl
set build $::env(DESIGN_BUILD)
set corners {SS FF}

# Load both corners
read_asap7_liberty $corners
read_db $build/3_place.odb
read_sdc $::env(DESIGN_SDC)
set_asap7_dont_use
set_routing_layers -signal $tile_min_routing_layer-$tile_max_routing_layer -clock M4-$tile_max_routing_layer

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um. The tree is routed on M4 to M6,
# and M5 has 19 ohm/um.
set_asap7_wire_rc
set_wire_rc -clock -layer M5

# Buffer the scan outputs
# The stitched chains end on inverters that also drive logic, and every output
# port needs a buffer of its own.
puts "scan: [buffer_output_ports scan_out* BUFx2_ASAP7_75t_L] scan outputs buffered"
detailed_placement

# Build the tree
# SLVT buffers are used because an LVT tree of the same shape reached 295 to
# 305 ps of insertion at SS, over the 250 ps budget. They add under 1% to the
# SLVT count. Clusters of 60 sinks saved a level but gave 94 ps of clock slew
# at TT (limit 60) on the widest leaves, so leaves stay at 30 sinks within 20 um.
set clock_buffer BUFx12_ASAP7_75t_SL
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 20
set_propagated_clock [all_clocks]

# Flatten the gate tree
# The clock gates sit within a few microns of each other, yet the builder
# gives them an H-tree of three levels. Its branch buffers are spliced out and
# its delay buffers kept, so the gates hang on the root buffer and stay balanced
# against each other. The free branch then gives up the same delay. This took
# 38 ps off the mean insertion at SS.
puts "clock tree: [flatten_gate_tree clk] gate tree buffers spliced out"
puts "clock tree: [balance_free_branch clk SS 12.0] delay buffers taken off the free branch"

# Balance the leaves
# With the branch means matched, the registers still lay 64 ps apart at SS (run t6-open),
# and the scan hops from early to late leaves took most of its 2,958 hold buffers.
lassign [clock_roots clk] gate_root free_root
set heads [list $free_root]
foreach sink [clock_cone $gate_root] {
  if {[is_clock_gate $sink]} {
    lappend heads $sink
  }
}
set split 0
foreach head $heads {
  incr split [split_mixed_leaves $head $clock_buffer]
}
puts "clock tree: $split buffers gave their registers a leaf"

# Lower the balancing target
# The builder left two delay buffers in front of the gate of register-file entry 0's
# position registers, whose leaves then arrived 29.6 ps after every other leaf at SS
# (263.3 against 233.7 ps, run clean-2). Balancing delayed 253 of the 261 leaves by
# two or three delay cells to meet them, which raised the whole tree by about 30 ps.
puts "clock tree: [trim_late_heads clk $heads SS $tile_leaf_tolerance] delay buffers taken off the latest gate"
set delayed [balance_leaves clk $heads SS $tile_leaf_tolerance $tile_delay_cell $tile_leaf_delay_limit]
puts "clock tree: $delayed delay cells put in front of the leaves"
puts "legalize: [join_region regfile] new cells joined the register file region"
detailed_placement

# Hold the tree in place
# Legalization after the hold repairs moved the two delay cells of one leaf 5 um away from
# it, and its registers were clocked 33 ps after the mean once routed (run t6-bal: 258.7 ps
# against the 250 ps budget). Locked, the tree stays where it was balanced.
puts "clock tree: [lock_clock_cells] clock cells locked"
report_clock_tree $build/reports/4_cts_tree_built.rpt $corners

# Restitch the scan chains along the leaves
# Stitched by location before the tree, 2,336 of the 4,542 scan hops joined two leaves,
# and the hops took 1,187 of the 3,034 hold buffers of release 1.0 (hold breakdown of
# run release-1.0). Grouped by leaf, each chain changes leaf only between groups.
set chains {}
for {set chain 0} {$chain < $tile_scan_chains} {incr chain} {
  lappend chains $chain
}
lassign [scan_restitch_by_leaf $chains scan_in scan_out] before after
puts "scan: hops between leaves $before before restitching, $after after"

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)

# Time the scan enable as the shift mode does: 3 ns inside the tile after the
# functional 776 ps outside it
time_scan_enable 3776

# Repair setup and hold at both corners
# The hold margin covers the block's hold being read 4 to 6 ps worse in flat
# timing at the top than alone. A margin of 15 ps (run t6-sel) put a hold buffer
# on almost every scan hop, 4,968 in all, which packed the register-file region
# until detailed routing stopped converging.
estimate_parasitics -placement
report_corner_slack $build/reports/4_cts_pre_repair.rpt $corners
set hold_before [count_insts hold*]
repair_timing_with_delay_cells -setup -hold -setup_margin 5 -hold_margin $tile_hold_margin -verbose
puts "repair: [expr {[count_insts hold*] - $hold_before}] hold buffers inserted"

# Legalize
# Repair cells stay out of the register-file group, so legalization moves those placed in
# the region to its edge. Joined to it, they raised its peak density to 86.6% (run t6-open).
detailed_placement
check_placement -verbose
global_connect
check_supplies

# Report timing at SS and FF
estimate_parasitics -placement
report_clock_tree $build/reports/4_cts_tree.rpt $corners
report_corner_slack $build/reports/4_cts_timing.rpt $corners
report_stage_area $build/reports/4_cts_area.rpt
puts "area: hold_buffers [count_insts hold*]"

write_db $build/4_cts.odb
save_stage_image $build/reports/4_cts.png
