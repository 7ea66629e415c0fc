# fpa_tile global route

source flow/common/asap7.tcl
source flow/common/reports.tcl
source flow/common/backend.tcl
source flow/tile/settings.tcl
set build $::env(DESIGN_BUILD)
set corners {SS FF}

# Load both corners
read_asap7_liberty $corners
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)

# Time the scan enable as the shift mode does: 3 ns inside the tile after the
# functional 776 ps outside it
time_scan_enable 3776
set_asap7_dont_use
set_asap7_wire_rc
set_wire_rc -clock -layer M5

# Set layers and capacity
# Signals use M2 to M6 and the clock M4 to M6. M2 keeps half its tracks free
# for pin access to the M1 cell pins, and M3 a third.
set_routing_layers -signal $tile_min_routing_layer-$tile_max_routing_layer -clock M4-$tile_max_routing_layer
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M6 0.20

# Route
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_1_grt_congestion.rpt -verbose

# Time on the global routes
estimate_parasitics -global_routing
report_corner_slack $build/reports/5_1_grt_pre_repair.rpt $corners

# Repair on the global routes
# Slew and capacitance are repaired with a margin, since detailed routes run longer
# than global ones: a scan-enable repeater of the top read 0.50 ns of slew after
# detailed routing (run top-signoff-1) against the 0.32 ns limit.
set route_slew_margin 30
set route_cap_margin 20
set hold_before [count_insts hold*]
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing_with_delay_cells -setup -hold -setup_margin 5 -hold_margin $tile_hold_margin -verbose
puts "repair: [expr {[count_insts hold*] - $hold_before}] hold buffers inserted"
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/5_1_grt_congestion_repair.rpt

# Repair hold again after legalization
# Legalization moves the repair cells placed in the register-file region to its edge, and
# that left two paths at -2.7 ps of hold at FF (run t6-keep).
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_with_delay_cells -hold -hold_margin $tile_hold_margin -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/5_1_grt_congestion_repair.rpt
global_connect
check_supplies

# Report timing at SS and FF
estimate_parasitics -global_routing
report_clock_tree $build/reports/5_1_grt_tree.rpt $corners
report_corner_slack $build/reports/5_1_grt_timing.rpt $corners
report_stage_area $build/reports/5_1_grt_area.rpt
puts "area: hold_buffers [count_insts hold*]"

# Stop before detailed routing when timing is far off
# The BF16 add stages (s3_sum_xy, s3_sum_z, s4_r2, s8_u) miss by about 60 ps at
# SS whatever the layout does, so the setup floor lies below them. Hold must be met.
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_wns < -100.0 || $hold_wns < 0.0} {
  write_db $build/5_1_grt_failed.odb
  error [format "global route: setup %.1f ps, hold %.1f ps, not ready for detailed routing" $setup_wns $hold_wns]
}

write_db $build/5_1_grt.odb
save_stage_image $build/reports/5_1_grt.png
