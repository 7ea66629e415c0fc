# fpa_top post-route ECO

source flow/common/asap7.tcl
source flow/common/reports.tcl
source flow/common/backend.tcl
source flow/common/eco.tcl
source flow/top/settings.tcl
source flow/top/queries.tcl
source flow/top/reports.tcl
set build $::env(DESIGN_BUILD)
set corners {SS FF}

# Load both corners
read_top_corners $corners
read_db $build/5_2_drt.odb
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_asap7_dont_use
set_asap7_wire_rc

# Free the scan enable for repair
# Shift paths then get hold repair as well. The enable changes only with the clocks
# stopped, so its own setup is left out.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Set layers and capacity as at global route
set_routing_layers -signal $top_min_routing_layer-$top_max_routing_layer \
  -clock $top_min_clock_layer-$top_max_routing_layer
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# Time the routed layout
read_spef_corners $build/5_2_drt.spef $corners
report_corner_slack $build/reports/5_3_eco_routed.rpt $corners

# Repair what misses
# The margin covers the difference between this extraction and sign-off's.
set eco_hold_margin 5.0
set setup_wns [eco_worst_slack max]
set hold_wns [eco_worst_slack min]
set electrical [eco_electrical_violations]
puts [format "eco: routed setup %.1f ps, hold %.1f ps, hold margin %.1f ps, %d slew and capacitance violations" \
  $setup_wns $hold_wns $eco_hold_margin $electrical]
if {$setup_wns < 0.0 || $hold_wns < $eco_hold_margin || $electrical > 0} {
  eco_repair $build $eco_hold_margin [filler_masters] {-droute_end_iter 64 -verbose 1}
  write_db $build/5_3_eco.odb
  extract_spef $build/5_3_eco.spef
  read_spef_corners $build/5_3_eco.spef $corners
} else {
  puts "eco: nothing to repair"
  write_db $build/5_3_eco.odb
}

# Report timing at SS and FF
report_corner_slack $build/reports/5_3_eco.rpt $corners
puts "area: hold_buffers [count_insts hold*] in_channels [count_in_channels hold*]"

save_top_picture $build/reports/5_3_eco.png
