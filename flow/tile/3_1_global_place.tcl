# fpa_tile global placement

source flow/common/asap7.tcl
source flow/tile/settings.tcl
set build $::env(DESIGN_BUILD)

read_asap7_liberty SS
read_db $build/2_3_pdn.odb
read_sdc $::env(DESIGN_SDC)

set_asap7_wire_rc
set_asap7_dont_use
set_routing_layers -signal $tile_min_routing_layer-$tile_max_routing_layer

# Place
global_placement -timing_driven -density $tile_place_density

# Connect the supplies of new buffers
global_connect

write_db $build/3_1_global_place.odb
