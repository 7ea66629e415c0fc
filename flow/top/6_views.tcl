# fpa_top hand-off views

source flow/common/asap7.tcl
source flow/top/settings.tcl
source flow/top/queries.tcl
set build $::env(DESIGN_BUILD)
set corner $::env(VIEW_CORNER)
set views $build/views
set name fpa_top_[string tolower $corner]
file mkdir $views

# Load one corner only
# With several corners loaded, the fast model gets the slow clock-to-output.
read_top_corners $corner
read_db $build/6_final.odb

# Read the constraints without driving cells
# write_timing_model would count the clock port's driving cell into every arc.
set channel [open $::env(DESIGN_SDC)]
set sdc_text [read $channel]
close $channel
set stripped [file join /tmp ${name}_[pid].sdc]
set channel [open $stripped w]
puts $channel [regsub -all -line {^set_driving_cell.*$} $sdc_text {}]
close $channel
set ::clock_tree_built 1
read_sdc $stripped
file delete $stripped
read_spef $build/6_final.spef

# Write the timing model
write_timing_model -library_name $name $views/$name.lib
puts "views: $views/$name.lib"

# Write the abstract, netlist and parasitics once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/fpa_top.lef
  file copy -force $build/6_final.v $views/fpa_top.v
  file copy -force $build/6_final.spef $views/fpa_top.spef
  puts "views: $views/fpa_top.lef, fpa_top.v, fpa_top.spef"
}
