# fpa_tile floorplan

source flow/common/asap7.tcl
source flow/common/pins.tcl
source flow/tile/settings.tcl
set build $::env(DESIGN_BUILD)

# Read the netlist
read_asap7_lefs
read_asap7_liberty SS
read_verilog $build/1_synth.v
link_design fpa_tile
set block [ord::get_db_block]

# Start from LVT
# Synthesis maps the logic to SLVT almost throughout, which is far over the
# specification's 25%. Every cell goes to LVT here, and timing repair after
# placement returns SLVT only to the cells on critical paths.
puts "floorplan: [swap_asap7_flavour SL L] SLVT cells swapped to LVT"

# Sum the synthesized area and the scan allowance
proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}
set scan_delta [expr {[master_area [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]] \
  - [master_area [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]]}]
set cell_area 0.0
set flop_count 0
set regfile_area 0.0
foreach inst [$block getInsts] {
  set area [master_area [$inst getMaster]]
  set is_flop [string match DFFHQN* [[$inst getMaster] getName]]
  set cell_area [expr {$cell_area + $area}]
  incr flop_count $is_flop
  if {[string match $tile_regfile_pattern [$inst getName]]} {
    set regfile_area [expr {$regfile_area + $area + $is_flop * $scan_delta}]
  }
}
set scan_area [expr {$flop_count * $scan_delta}]
set planned_area [expr {($cell_area + $scan_area) * (1.0 + $tile_tree_allowance + $tile_repair_allowance)}]
puts [format "floorplan: %.1f um2 of cells, %d flip-flops, %.1f um2 for scan, %.1f um2 planned" \
  $cell_area $flop_count $scan_area $planned_area]

# Size the die
# The core is the die less a margin on every side: (W - 2m)(2W - 2m) = planned / utilization.
# W is rounded to one row height (five sites), so that W and 2W both lie on the
# site and row grids and the aspect stays exactly 2.
set core_target [expr {$planned_area / $tile_utilization}]
set margin $tile_core_margin
set width [expr {(6.0 * $margin + sqrt(4.0 * $margin * $margin + 8.0 * $core_target)) / 4.0}]
set width_nm [expr {round($width / $tile_width_step) * round($tile_width_step * 1000)}]
set width [expr {$width_nm / 1000.0}]
set height [expr {2 * $width_nm / 1000.0}]
set core_right [expr {$width - $margin}]
set core_top [expr {$height - $margin}]
puts [format "floorplan: die %.3f x %.3f um, core utilization %.1f%% planned" \
  $width $height [expr {100.0 * $planned_area / (($width - 2 * $margin) * ($height - 2 * $margin))}]]

# Create rows and tracks
initialize_floorplan -site $asap7_site \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin $core_right $core_top]
make_asap7_tracks

# Remove synthesis buffers
remove_buffers

# Place the register file region
# It spans the core less a side margin on the west and east, where the chain
# registers sit, and is as tall as its cells need at the region density.
set region_left [expr {$margin + $tile_regfile_side_margin}]
set region_right [expr {$core_right - $tile_regfile_side_margin}]
set region_height [expr {$regfile_area / $tile_regfile_density / ($region_right - $region_left)}]
set region_rows [expr {int(ceil($region_height / $asap7_row_height / 2.0)) * 2}]
set region_bottom [expr {$margin + round(($height / 2.0 - $margin) / $asap7_row_height - $region_rows / 2) * $asap7_row_height}]
set region_top [expr {$region_bottom + $region_rows * $asap7_row_height}]
set region [odb::dbRegion_create $block regfile]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu $region_left] [ord::microns_to_dbu $region_bottom] \
  [ord::microns_to_dbu $region_right] [ord::microns_to_dbu $region_top]
set group [odb::dbGroup_create $region regfile]
set members 0
foreach inst [$block getInsts] {
  if {[string match $tile_regfile_pattern [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  error "no instance matches $tile_regfile_pattern"
}
puts [format "floorplan: register file region %.2f to %.2f um high, %d instances, %.1f um2" \
  $region_bottom $region_top $members $regfile_area]

# Place the chain pins
# List and target chains cross at the height of the register file, the result
# chain along the south band. Inputs and outputs of a bit share one height.
set list_in [concat [bus_pins list_in_*] [bus_pins tgt_in_*]]
set list_out [concat [bus_pins list_out_*] [bus_pins tgt_out_*]]
set band_start [expr {($region_bottom + $region_top) / 2.0 - [llength $list_in] * $tile_chain_pin_pitch / 2.0}]
place_edge_pins $list_in west $tile_pin_layer_west $band_start $tile_chain_pin_pitch
place_edge_pins $list_out east $tile_pin_layer_east $band_start $tile_chain_pin_pitch

set result_start [expr {$margin + $tile_result_band_start}]
place_edge_pins [bus_pins res_in_*] west $tile_pin_layer_west $result_start $tile_chain_pin_pitch
place_edge_pins [bus_pins res_out_*] east $tile_pin_layer_east $result_start $tile_chain_pin_pitch

# Place the north pins
# Scan chain c runs down the west half of strip c and back up its east half, so
# its input sits over the first quarter of the strip and its output over the third.
set strip [expr {($width - 2 * $margin) / $tile_scan_chains}]
for {set chain 0} {$chain < $tile_scan_chains} {incr chain} {
  set strip_left [expr {$margin + $chain * $strip}]
  place_edge_pins [list "scan_in\[$chain\]"] north $tile_pin_layer_north [expr {$strip_left + $strip / 4.0}] 0
  place_edge_pins [list "scan_out\[$chain\]"] north $tile_pin_layer_north [expr {$strip_left + 3.0 * $strip / 4.0}] 0
}
set north [concat [bus_pins cfg_eps2*] rst_n clk scan_en]
set north_start [expr {$width / 2.0 - [llength $north] * $tile_north_pin_pitch / 2.0}]
place_edge_pins $north north $tile_pin_layer_north $north_start $tile_north_pin_pitch

# Insert taps
tapcell -distance 25 -tapcell_master $asap7_tap_cell -endcap_master $asap7_tap_cell

write_db $build/2_1_floorplan.odb
