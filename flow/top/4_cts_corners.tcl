# fpa_top clock tree at one corner

source flow/common/asap7.tcl
source flow/top/settings.tcl
source flow/top/queries.tcl
source flow/top/reports.tcl
set build $::env(DESIGN_BUILD)
set corner $::env(TREE_CORNER)

# Load the built tree with this corner alone, named as in the tree stage
define_corners $corner
read_top_corners [list $corner]
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]

# Estimate as the tree stage does
set_asap7_wire_rc
set_wire_rc -clock -layer M5
estimate_parasitics -placement

report_top_clock_tree $build/reports/4_cts_tree_$corner.rpt [list $corner]
