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

# Lower the density along the register-file region
# Cells outside the exclusive region that connect into it were packed to about 95%
# against its north and south edges (run t6-bal), which raised the peak density over
# the register file's instances to 83.8%. Partial blockages hold those bands at
# tile_regfile_band_density during global placement only: the detailed placer
# treats a partial blockage as a full one and would empty the bands.
set block [ord::get_db_block]
set bands {}
foreach box [[$block findRegion regfile] getBoundaries] {
  set band [ord::microns_to_dbu $tile_regfile_band]
  foreach {bottom top} [list [expr {[$box yMin] - $band}] [$box yMin] [$box yMax] [expr {[$box yMax] + $band}]] {
    set blockage [odb::dbBlockage_create $block [$box xMin] $bottom [$box xMax] $top]
    $blockage setMaxDensity $tile_regfile_band_density
    lappend bands $blockage
  }
}

# Place
global_placement -timing_driven -density $tile_place_density
foreach blockage $bands {
  odb::dbBlockage_destroy $blockage
}

# Connect the supplies of new buffers
global_connect

write_db $build/3_1_global_place.odb
