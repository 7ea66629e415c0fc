# fpa_top global placement

source flow/common/asap7.tcl
source flow/top/settings.tcl
source flow/top/queries.tcl
set build $::env(DESIGN_BUILD)

read_top_liberty
read_db $build/2_3_pdn.odb
read_sdc $::env(DESIGN_SDC)
set_asap7_wire_rc
set_asap7_dont_use
set_routing_layers -signal $top_min_routing_layer-$top_max_routing_layer \
  -clock $top_min_clock_layer-$top_max_routing_layer

# Place the cells, then the pins next to them, then the cells again
global_placement -skip_io -density $top_place_density -pad_left 1 -pad_right 1
place_block_pins
global_placement -density $top_place_density -pad_left 1 -pad_right 1

write_db $build/3_1_global_place.odb
