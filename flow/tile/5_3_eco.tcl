# fpa_tile post-route ECO

source flow/common/asap7.tcl
source flow/common/reports.tcl
source flow/common/backend.tcl
source flow/common/eco.tcl
source flow/tile/settings.tcl
set build $::env(DESIGN_BUILD)
set corners {SS FF}

# Load both corners
read_asap7_liberty $corners
read_db $build/5_2_drt.odb
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_asap7_dont_use
set_asap7_wire_rc
set_routing_layers -signal $tile_min_routing_layer-$tile_max_routing_layer -clock M4-$tile_max_routing_layer
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M6 0.20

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
  check_antennas -report_file $build/reports/5_3_eco_antennas.rpt
  write_db $build/5_3_eco.odb
  extract_spef $build/5_3_eco.spef
  read_spef_corners $build/5_3_eco.spef $corners
} else {
  puts "eco: nothing to repair"
  write_db $build/5_3_eco.odb
}

# Report timing at SS and FF
report_corner_slack $build/reports/5_3_eco.rpt $corners
puts "area: hold_buffers [count_insts hold*]"

