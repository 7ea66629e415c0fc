# fpa_top detailed placement

source flow/common/asap7.tcl
source flow/common/reports.tcl
source flow/top/settings.tcl
source flow/top/queries.tcl
source flow/top/reports.tcl
set build $::env(DESIGN_BUILD)

read_top_liberty
read_db $build/3_3_resize.odb
read_sdc $::env(DESIGN_SDC)
set_asap7_wire_rc
set_routing_layers -signal $top_min_routing_layer-$top_max_routing_layer \
  -clock $top_min_clock_layer-$top_max_routing_layer

# Legalize
# Cells keep the orientation of their row. optimize_mirroring flipped a different few cells
# from one run to the next on the same database (the top's clock tree stage in runs det-a,
# det-b and release-1.0), and the layouts then parted at global route.
detailed_placement
check_placement -verbose

write_db $build/3_place.odb

# Report timing at SS and the area
estimate_parasitics -placement
report_top_timing $build/reports/3_place
report_stage_area $build/reports/3_place_area.rpt
save_top_picture $build/reports/3_place.png
