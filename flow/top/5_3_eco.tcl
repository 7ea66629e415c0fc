# fpa_top post-route ECO

source flow/common/asap7.tcl
source flow/common/reports.tcl
source flow/common/backend.tcl
source flow/common/eco.tcl
source flow/common/extract.tcl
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
eco_close $build $corners

# Report timing at SS and FF
report_corner_slack $build/reports/5_3_eco.rpt $corners
puts "area: hold_buffers [count_insts hold*] in_channels [count_in_channels hold*]"

save_top_picture $build/reports/5_3_eco.png
