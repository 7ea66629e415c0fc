# fpa_tile detailed placement

source flow/common/asap7.tcl
source flow/common/reports.tcl
source flow/tile/settings.tcl
set build $::env(DESIGN_BUILD)

read_asap7_liberty SS
read_db $build/3_3_resize.odb
read_sdc $::env(DESIGN_SDC)
set_asap7_wire_rc
set_routing_layers -signal $tile_min_routing_layer-$tile_max_routing_layer

# Legalize
# Cells keep the orientation of their row. optimize_mirroring flipped a different few cells
# from one run to the next on the same database (the top's clock tree stage in runs det-a,
# det-b and release-1.0), and the layouts then parted at global route.
detailed_placement
check_placement -verbose
check_supplies

# Check the constraints as sign-off reads them
if {![check_setup -verbose]} {
  error "constraints leave paths unconstrained or unclocked"
}

# Report timing at SS
estimate_parasitics -placement
report_stage_timing $build/reports/3_place_timing.rpt
report_stage_area $build/reports/3_place_area.rpt

write_db $build/3_place.odb
save_stage_image $build/reports/3_place.png
