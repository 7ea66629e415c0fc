# fpa_tile placement repair

source flow/common/asap7.tcl
source flow/tile/settings.tcl
set build $::env(DESIGN_BUILD)

read_asap7_liberty SS
read_db $build/3_2_scan_stitch.odb
read_sdc $::env(DESIGN_SDC)
set_asap7_wire_rc
set_asap7_dont_use
set_routing_layers -signal $tile_min_routing_layer-$tile_max_routing_layer

# Split the tie cells
repair_tie_fanout -separation 2 $asap7_tie_low
repair_tie_fanout -separation 2 $asap7_tie_high

# Repair slew, capacitance and fanout
# The case analysis on scan_en is lifted for this repair only, because a net
# held constant is left unbuffered. It is set again for the timing repair.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup
# Cells were set to LVT at the floorplan. Sizing and Vt swaps here return SLVT
# only to the paths that need it.
repair_timing -setup -verbose

# Connect the supplies of new cells
global_connect

write_db $build/3_3_resize.odb
