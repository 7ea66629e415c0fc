# fpa_tile post-route ECO

source flow/common/asap7.tcl
source flow/common/reports.tcl
source flow/common/backend.tcl
source flow/common/eco.tcl
source flow/common/extract.tcl
source flow/tile/settings.tcl
set build $::env(DESIGN_BUILD)
set corners {SS FF}

# Load both corners
read_asap7_liberty $corners
read_db $build/5_2_drt.odb
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)

# Time the scan enable as the shift mode does: 3 ns inside the tile after the
# functional 776 ps outside it
time_scan_enable 3776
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
eco_close $build $corners {
  check_antennas -report_file $build/reports/5_3_eco_antennas.rpt
}

# Report timing at SS and FF
report_corner_slack $build/reports/5_3_eco.rpt $corners
puts "area: hold_buffers [count_insts hold*]"

