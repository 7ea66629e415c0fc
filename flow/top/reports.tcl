# fpa_top reports

# Return the worst slack of the paths between two pin lists, in ps
proc worst_slack_between {starts ends delay} {
  set paths [find_timing_paths -from $starts -to $ends -path_delay $delay -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    error "no constrained path between the given pins"
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# The timer counts a macro with timing checks among the registers, so macros are left out
# by name.
proc is_macro_cell {cell} {
  expr {[get_property $cell ref_name] in {fpa_tile fakeram_256x128}}
}

proc own_pins {pins} {
  set own {}
  foreach pin $pins {
    if {![is_macro_cell [get_cells -of_objects $pin]]} {
      lappend own $pin
    }
  }
  return $own
}

# Report the top's own paths apart from those that start or end at a macro
# The top's own paths start at its input ports or its registers and end at its output ports
# or its registers. Paths to and from the tiles and SRAMs are reported on their own, because
# they rest on the macros' views.
proc report_top_timing {stem} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {clk reg_clk}} {
      lappend inputs $port
    }
  }
  set own_starts [concat $inputs [own_pins [all_registers -clock_pins]]]
  set own_ends [concat [all_outputs] [own_pins [all_registers -data_pins]]]
  set macro_inputs {}
  set macro_clocks {}
  foreach cell [get_cells *] {
    if {[is_macro_cell $cell]} {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
          lappend macro_clocks $pin
        } else {
          lappend macro_inputs $pin
        }
      }
    }
  }

  set own_setup [worst_slack_between $own_starts $own_ends max]
  set own_hold [worst_slack_between $own_starts $own_ends min]
  set into_macros [worst_slack_between $own_starts $macro_inputs max]
  set from_macros [worst_slack_between $macro_clocks $own_ends max]

  set summary [open $stem.summary.txt w]
  foreach {label value} [list \
      "own paths, setup" $own_setup \
      "own paths, hold (ideal clocks)" $own_hold \
      "into tiles and SRAMs, setup" $into_macros \
      "from tiles and SRAMs, setup" $from_macros] {
    set line [format "%-34s %8.1f ps" $label $value]
    puts $line
    puts $summary $line
  }
  close $summary

  report_checks -from $own_starts -to $own_ends -path_delay max -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 > $stem.own_setup.rpt
  report_checks -from $own_starts -to $macro_inputs -path_delay max -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 > $stem.into_macros.rpt
  report_checks -from $macro_clocks -to $own_ends -path_delay max -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 > $stem.from_macros.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.electrical.rpt
}

# Save a picture of cells, macros and pins without the supply mesh
# The display controls exist only in the GUI, so the picture is drawn there.
proc save_top_picture {file} {
  if {![gui::supported]} {
    error "save_top_picture: this OpenROAD has no GUI to draw $file"
  }
  gui::show [list draw_top_picture $file] false
  if {![file exists $file]} {
    error "save_top_picture: $file was not written"
  }
}

proc draw_top_picture {file} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::fit
  save_image -width 1000 $file
}
