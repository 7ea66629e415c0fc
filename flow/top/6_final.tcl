# fpa_top final layout

source flow/common/asap7.tcl
source flow/common/reports.tcl
source flow/common/backend.tcl
source flow/common/final.tcl
source flow/common/extract.tcl
source flow/top/settings.tcl
source flow/top/queries.tcl
source flow/top/reports.tcl
set build $::env(DESIGN_BUILD)
set corners {SS FF}

read_top_corners $corners
read_db $build/5_4_leaves.odb
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)

# Connect the supplies
global_connect
check_supplies

# Rename nets apart from instances
puts "final: [rename_nets_apart] nets renamed apart from instances"

# Write the layout and the netlist
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [physical_masters] $build/6_final.v

# Write the bump feed points
write_bump_sources $build/reports/bump_sources.toml

# Extract
extract_spef $build/6_final.spef $corners

# Report the tree, timing at SS and FF, and the channels
report_top_clock_tree $build/reports/6_final_tree.rpt $corners
report_corner_slack $build/reports/6_final_timing.rpt $corners
report_stage_area $build/reports/6_final_area.rpt
puts "area: hold_buffers [count_insts hold*] in_channels [count_in_channels hold*]"
save_top_picture $build/reports/6_final.png
