# fpa_top hand-off views

source flow/common/asap7.tcl
source flow/common/views.tcl
source flow/top/settings.tcl
source flow/top/queries.tcl
set build $::env(DESIGN_BUILD)
set corner $::env(VIEW_CORNER)

# Load one corner only
# With several corners loaded, the fast model gets the slow clock-to-output.
read_top_corners $corner
read_db $build/6_final.odb

write_views fpa_top $build $corner $::env(DESIGN_SDC)
