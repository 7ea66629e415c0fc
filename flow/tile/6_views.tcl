# fpa_tile hand-off views

source flow/common/asap7.tcl
source flow/common/views.tcl
set build $::env(DESIGN_BUILD)
set corner $::env(VIEW_CORNER)

# Load one corner only
# With several corners loaded, the fast model gets the slow clock-to-output.
read_asap7_liberty $corner
read_db $build/6_final.odb

write_views fpa_tile $build $corner $::env(DESIGN_SDC)
