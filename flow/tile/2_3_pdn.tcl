# fpa_tile power grid

source flow/tile/settings.tcl
set build $::env(DESIGN_BUILD)

read_db $build/2_2_scan_insert.odb

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid
# Rails on M1 and M2 follow the rows. Straps on M5 and M6 run every 5.4 um, and
# the M6 straps are the supply pins that the top reaches from M7. The M5 pairs are
# centred across the core: with the first pair at the west edge, the rails ran 4.9 um
# past the last pair to the east edge, where the VSS drop reached 0.507% (run clean-1).
define_pdn_grid -name core -voltage_domains CORE -pins $tile_supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.544
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_3_pdn.odb
