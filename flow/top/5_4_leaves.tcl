# fpa_top second pass of leaf delays

source flow/common/asap7.tcl
source flow/common/reports.tcl
source flow/common/backend.tcl
source flow/common/eco.tcl
source flow/common/final.tcl
source flow/common/extract.tcl
source flow/common/clock_tree.tcl
source flow/top/settings.tcl
source flow/top/queries.tcl
source flow/top/reports.tcl
source flow/top/clock_tree.tcl
set build $::env(DESIGN_BUILD)
set corners {SS FF}

# Load both corners
read_top_corners $corners
read_db $build/5_3_eco.odb
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_asap7_dont_use
set_asap7_wire_rc

# Time the scan enable as the shift mode does: 5 ns inside the top after the
# functional 588 ps outside it
time_scan_enable 5588

# Set layers and capacity as at global route
set_routing_layers -signal $top_min_routing_layer-$top_max_routing_layer \
  -clock $top_min_clock_layer-$top_max_routing_layer
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# Time the first pass
read_spef_corners $build/5_3_eco.spef $corners
report_top_clock_tree $build/reports/5_4_leaves_before.rpt $corners

# Delay the leaves that are still early
# Routing the first pass's delay cells moves the sibling leaves of each rerouted net as
# well, by 3 to 13 ps at FF, so that leaves 20 to 25 ps early at SS stayed as early and the
# registers spread 39.5 ps at SS (run dev14). A second pass on the extracted first one
# touches fewer nets.
set leaf_edits {
  set heads [lmap name {clk_registers_west clk_registers_east} {[ord::get_db_block] findInst $name}]
  set added [delay_early_leaves clk $heads $corners [lindex $top_delay_cells 0] $top_leaf_tolerance \
    $top_leaf_late 3]
  puts "clock tree: $added delay cells put in front of early leaves"
  lassign [input_budgets_from_tiles FF $budget_ports] due arrival shift
  puts [format "eco: tile registers due at %.1f ps at FF, the reference register at %.1f ps, port minimum %.1f ps" \
    $due $arrival $shift]
}
# The compute clock's inputs, as the constraints list them
set budget_ports [get_ports {west_valid west_kind west_last west_data[*] east_credit rst_n}]
for {set chain 0} {$chain < 25} {incr chain} {
  lappend budget_ports {*}[get_ports "scan_in\[$chain\]"]
}
eco_repair $build 5.0 [filler_masters] {-droute_end_iter 64 -verbose 1} $leaf_edits 5_4_leaves
input_budgets_from_reference $budget_ports
puts "eco: [rename_nets_apart] nets renamed apart from instances"
write_db $build/5_4_leaves.odb
extract_spef $build/5_4_leaves.spef $corners
report_top_clock_tree $build/reports/5_4_leaves_tree.rpt $corners

# Report timing at SS and FF
report_corner_slack $build/reports/5_4_leaves.rpt $corners
puts "area: hold_buffers [count_insts hold*] in_channels [count_in_channels hold*]"
