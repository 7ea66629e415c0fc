# fpa_top detailed route

source flow/common/asap7.tcl
source flow/common/reports.tcl
source flow/common/final.tcl
source flow/common/eco.tcl
source flow/common/extract.tcl
source flow/top/settings.tcl
source flow/top/queries.tcl
source flow/top/reports.tcl
set build $::env(DESIGN_BUILD)

read_db $build/5_1_grt.odb

# Fill the rows
# Decap and filler cells go in before detailed routing, so that the router sees their
# rails. Decaps added after routing can break spacing to the wires. Each flavour needs
# fillers of its own, so that the implant stays continuous.
filler_placement [filler_masters]
check_placement -verbose
global_connect
check_supplies

# Route
set_routing_layers -signal $top_min_routing_layer-$top_max_routing_layer \
  -clock $top_min_clock_layer-$top_max_routing_layer
detailed_route \
  -output_drc $build/reports/5_2_drt_violations.rpt -output_maze $build/reports/5_2_drt_maze.log \
  -droute_end_iter 64 -verbose 1

# Check the routes
set violations [detailed_route_num_drvs]
puts "route: $violations violations left"

# Rename nets apart from instances
# SPEF keeps nets and instances in one name map, so a net that carries a cell's name would
# lose its parasitics.
puts "route: [rename_nets_apart] nets renamed apart from instances"

write_db $build/5_2_drt.odb
save_top_picture $build/reports/5_2_drt.png
extract_spef $build/5_2_drt.spef
