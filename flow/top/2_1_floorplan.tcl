# fpa_top floorplan

source flow/common/asap7.tcl
source flow/top/settings.tcl
source flow/top/queries.tcl
set build $::env(DESIGN_BUILD)

# Read the netlist
read_asap7_lefs
read_lef $::env(TILE_LEF)
read_lef $top_sram_lef
read_top_liberty
read_verilog $build/1_synth.v
link_design fpa_top
read_sdc $::env(DESIGN_SDC)
set block [ord::get_db_block]

# Find the macros
set tiles [tile_chain_order]
set srams [instances_of fakeram_256x128]
if {[llength $tiles] != 12 || [llength $srams] != 4} {
  error "floorplan: expected 12 tiles and 4 SRAMs, found [llength $tiles] and [llength $srams]"
}
puts "floorplan: tile chain [lmap tile $tiles {$tile getName}]"
set tile_master [[lindex $tiles 0] getMaster]
set sram_master [[lindex $srams 0] getMaster]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# Size the die
# The west strip holds the SRAM column, its halo and the controller. The tile array is four
# tiles and three channels wide and three tiles and two channels tall. The east strip holds
# the east link and the turn from row 0 to row 1, and a channel-wide strip above row 2 feeds
# the north pins of its tiles.
set column_pitch [expr {floor(($tile_width + $top_channel) / $top_grid_x + 1e-6) * $top_grid_x}]
set row_pitch [expr {floor(($tile_height + $top_channel) / $top_grid_y + 1e-6) * $top_grid_y}]
set west_strip [expr {$sram_width + $top_halo_x + $top_west_logic}]
set array_x [expr {ceil(($top_core_margin + $west_strip) / $top_grid_x - 1e-6) * $top_grid_x}]
set array_y $top_core_margin
set array_width [expr {3 * $column_pitch + $tile_width}]
set array_height [expr {2 * $row_pitch + $tile_height}]
set core_width [expr {ceil(($array_x - $top_core_margin + $array_width + $top_east_strip) / $asap7_site_width - 1e-6) * $asap7_site_width}]
set core_height [expr {ceil(($array_height + $top_channel) / $asap7_row_height - 1e-6) * $asap7_row_height}]
set die_width [expr {$core_width + 2 * $top_core_margin}]
set die_height [expr {$core_height + 2 * $top_core_margin}]
puts [format "floorplan: die %.3f x %.3f um, tiles %.3f x %.3f um, channels %.3f and %.3f um" \
  $die_width $die_height $tile_width $tile_height [expr {$column_pitch - $tile_width}] [expr {$row_pitch - $tile_height}]]

# Create rows and tracks
initialize_floorplan -site $asap7_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $top_core_margin $top_core_margin \
    [expr {$top_core_margin + $core_width}] [expr {$top_core_margin + $core_height}]]
make_asap7_tracks
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064

# Remove synthesis buffers
remove_buffers

# Place the tiles as a snake
# Row 0 runs west to east in the south. Row 1 runs back east to west, mirrored so that its
# chain inputs face the east turn, and row 2 runs west to east again in the north.
for {set k 0} {$k < 12} {incr k} {
  set row [expr {$k / 4}]
  set step [expr {$k % 4}]
  set column [expr {$row % 2 == 0 ? $step : 3 - $step}]
  set orientation [expr {$row % 2 == 0 ? "R0" : "MY"}]
  set x [expr {$array_x + $column * $column_pitch}]
  set y [expr {$array_y + $row * $row_pitch}]
  place_macro -macro_name [[lindex $tiles $k] getName] -location [list $x $y] -orientation $orientation
}

# Place the SRAMs in the west column
# The macro has all its pins on its west edge, so each is mirrored to face the controller.
# The column hangs from the north edge and leaves the south-west corner to the west link.
set sram_top [expr {$top_core_margin + $core_height}]
set index 0
foreach sram $srams {
  set y [expr {$sram_top - ($index + 1) * $sram_height - $index * $top_sram_gap}]
  place_macro -macro_name [$sram getName] -location [list $top_core_margin $y] -orientation MY
  incr index
}
foreach macro [concat $tiles $srams] {
  $macro setPlacementStatus FIRM
}

# Insert taps and cut the rows under the macros and their halos
tapcell -distance 25 \
  -tapcell_master $asap7_tap_cell \
  -endcap_master $asap7_tap_cell \
  -halo_width_x $top_halo_x \
  -halo_width_y $top_halo_y

# Keep the global placer out of the channels
# Soft blockages keep the top's logic in the strips and leave the channels to the chain
# hops and the control broadcast. Buffers added by repair may still use them.
proc soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
  $blockage setSoft
}
for {set column 1} {$column < 4} {incr column} {
  set x [expr {$array_x + $column * $column_pitch}]
  soft_blockage [expr {$x - $column_pitch + $tile_width}] $array_y $x [expr {$array_y + $array_height}]
}
for {set row 1} {$row < 3} {incr row} {
  set y [expr {$array_y + $row * $row_pitch}]
  soft_blockage $array_x [expr {$y - $row_pitch + $tile_height}] [expr {$array_x + $array_width}] $y
}

# Place the block pins by edge
place_block_pins

write_db $build/2_1_floorplan.odb
