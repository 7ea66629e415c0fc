# fpa_top repair

source flow/common/asap7.tcl
source flow/top/settings.tcl
source flow/top/queries.tcl
set build $::env(DESIGN_BUILD)

read_top_liberty
read_db $build/3_2_scan_stitch.odb
read_sdc $::env(DESIGN_SDC)
set_asap7_wire_rc
set_asap7_dont_use
set_routing_layers -signal $top_min_routing_layer-$top_max_routing_layer \
  -clock $top_min_clock_layer-$top_max_routing_layer

# Free the scan enable for repair
# The functional constraints hold scan_en low, which would leave its net to the tiles,
# clock gates and scan flip-flops unbuffered.
unset_case_analysis [get_ports scan_en]

# Buffer every port, so that the outside sees one known cell and long port nets get repaired
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design -max_wire_length $top_max_wire_length

write_db $build/3_3_resize.odb
