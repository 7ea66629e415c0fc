# fpa_top global route

source flow/common/asap7.tcl
source flow/common/reports.tcl
source flow/common/backend.tcl
source flow/top/settings.tcl
source flow/top/queries.tcl
source flow/top/reports.tcl
set build $::env(DESIGN_BUILD)
set corners {SS FF}

# Load both corners
read_top_corners $corners
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_asap7_dont_use
set_asap7_wire_rc
set_wire_rc -clock -layer M5

# Time the scan enable as the shift mode does: 5 ns inside the top after the
# functional 588 ps outside it
time_scan_enable 5588

# Set layers and capacity
# Signals use M2 to M7 and the clock M4 to M7, and M8 and M9 are left to the supply mesh.
# Over the tiles only M7 is free. M2 keeps half its tracks for pin access and M3 a third.
set_routing_layers -signal $top_min_routing_layer-$top_max_routing_layer \
  -clock $top_min_clock_layer-$top_max_routing_layer
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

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
repair_timing_with_delay_cells -setup -hold -setup_margin $top_setup_margin -hold_margin $top_hold_margin -verbose
puts "repair: [expr {[count_insts hold*] - $hold_before}] hold buffers inserted"
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/5_1_grt_congestion_repair.rpt
global_connect
check_supplies

# Report timing at SS and FF
estimate_parasitics -global_routing
report_top_clock_tree $build/reports/5_1_grt_tree.rpt $corners
report_corner_slack $build/reports/5_1_grt_timing.rpt $corners
report_stage_area $build/reports/5_1_grt_area.rpt
puts "area: hold_buffers [count_insts hold*] in_channels [count_in_channels hold*]"

write_db $build/5_1_grt.odb
save_top_picture $build/reports/5_1_grt.png
