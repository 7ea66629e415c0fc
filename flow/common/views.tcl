# Hand-off views

# Write the timing model of the loaded corner, and the abstract, netlist and parasitics at SS
# The constraints are read without driving cells, since write_timing_model would count the
# clock port's driving cell into every arc.
proc write_views {design build corner sdc} {
  set views $build/views
  set name ${design}_[string tolower $corner]
  file mkdir $views

  # Strip the driving cells
  set channel [open $sdc]
  set sdc_text [read $channel]
  close $channel
  set stripped [file join /tmp ${name}_[pid].sdc]
  set channel [open $stripped w]
  puts $channel [regsub -all -line {^set_driving_cell.*$} $sdc_text {}]
  close $channel

  # Read the constraints and parasitics
  set ::clock_tree_built 1
  read_sdc $stripped
  file delete $stripped

  # Free the scan enable, which the functional constraints hold at 0, so that the model
  # carries its checks for the top's shift mode. The top's functional mode holds it at 0.
  unset_case_analysis [get_ports scan_en]
  read_spef $build/6_final.spef

  # Write the timing model
  write_timing_model -library_name $name $views/$name.lib
  puts "views: $views/$name.lib"

  # Write the abstract, netlist and parasitics once
  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    file copy -force $build/6_final.v $views/$design.v
    file copy -force $build/6_final.spef $views/$design.spef
    puts "views: $views/$design.lef, $design.v, $design.spef"
  }
}
