# fpa_tile hand-off views

source flow/common/asap7.tcl
set build $::env(DESIGN_BUILD)
set corner $::env(VIEW_CORNER)
set views $build/views
set name fpa_tile_[string tolower $corner]
file mkdir $views

# Load one corner only
# With several corners loaded, the fast model gets the slow clock-to-output.
read_asap7_liberty $corner
read_db $build/6_final.odb

# Read the constraints without driving cells
# write_timing_model would count the clock port's driving cell into every arc.
set sdc_text [read [open $::env(DESIGN_SDC)]]
set stripped [file join /tmp ${name}_[pid].sdc]
set out [open $stripped w]
puts $out [regsub -all -line {^set_driving_cell.*$} $sdc_text {}]
close $out
set ::clock_tree_built 1
read_sdc $stripped
file delete $stripped
read_spef $build/6_final.spef

# Write the timing model
write_timing_model -library_name $name $views/$name.lib
puts "views: $views/$name.lib"

# Write the abstract, netlist and parasitics once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/fpa_tile.lef
  file copy -force $build/6_final.v $views/fpa_tile.v
  file copy -force $build/6_final.spef $views/fpa_tile.spef
  puts "views: $views/fpa_tile.lef, fpa_tile.v, fpa_tile.spef"
}
