# fpa_top power grid

source flow/top/settings.tcl
set build $::env(DESIGN_BUILD)

read_db $build/2_2_scan_insert.odb

# Give M8 and M9 the extraction rules' resistance
# The platform leaves both at zero, which stops any analysis of the grid.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard-cell grid and the mesh
# Rails on M1 and M2 follow the rows, with M5 and M6 straps as in the tile. M7 crosses the
# tiles, and M8 and M9 form the mesh whose M9 straps are the block's supply pins. The mesh
# carries the twelve tiles' current from bumps 100 um apart, so its straps have the layers'
# greatest width (2 um) and a rail every 6.4 um, and every 16 um bump pad covers two or three
# straps of its rail.
define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Space the V6 and V8 cuts
# The default via arrays put these cuts closer than the rule deck allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the tiles' M6 supply pins from M7
define_pdn_grid -name tile -macro -cells fpa_tile -voltage_domains CORE \
  -halo [list $top_halo_x $top_halo_y $top_halo_x $top_halo_y]
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# Reach the SRAMs' M4 supply pins with M5 straps
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE \
  -grid_over_boundary -halo [list $top_halo_x $top_halo_y $top_halo_x $top_halo_y]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_3_pdn.odb
