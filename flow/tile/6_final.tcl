# fpa_tile final layout

source flow/common/asap7.tcl
source flow/common/reports.tcl
source flow/common/backend.tcl
source flow/common/final.tcl
set build $::env(DESIGN_BUILD)
set corners {SS FF}

read_asap7_liberty $corners
read_db $build/5_3_eco.odb
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)

# Connect the supplies
global_connect
check_supplies

# Rename nets apart from instances
puts "final: [rename_nets_apart] nets renamed apart from instances"

# Write the layout and the netlist
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [physical_masters] $build/6_final.v

# Extract
# The kit's rules hold one set of coefficients, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}

# Report timing at SS and FF
report_clock_tree $build/reports/6_final_tree.rpt $corners
report_corner_slack $build/reports/6_final_timing.rpt $corners
report_stage_area $build/reports/6_final_area.rpt
puts "area: hold_buffers [count_insts hold*]"
save_stage_image $build/reports/6_final.png
