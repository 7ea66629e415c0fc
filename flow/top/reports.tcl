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

# Return the tile's own insertion at one corner, midway between its least and greatest, in ps
proc tile_insertion {corner} {
  set channel [open [tile_liberty $corner]]
  set text [read $channel]
  close $channel
  regexp {pin\("clk"\) \{.*?\n    pin\(} $text clock_text
  set values {}
  foreach kind {min max} {
    regexp [format {%s_clock_tree_path;[^\}]*values\("([0-9.]+)"} $kind] $clock_text -> value
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

# Report the clock arrival at the tile pins, the SRAM pins and the top's own registers
# The registers are due at the tile pins' mean arrival plus the tile's own insertion, where
# the tile's registers are clocked.
proc report_top_clock_tree {file corners} {
  set latencies [::clock_arrival::latencies]
  set channel [open $file w]
  foreach clock {clk reg_clk} {
    foreach corner $corners {
      set groups [dict create tiles {} srams {} registers {}]
      dict for {pin times} [dict get $latencies $clock] {
        if {![dict exists $times $corner]} {
          continue
        }
        switch [[[$pin instance] cell] name] {
          fpa_tile {
            set group tiles
            puts $channel [format "%s %s tile %s %.1f" $clock $corner [sta::get_full_name [$pin instance]] \
              [expr {1e12 * [dict get $times $corner]}]]
          }
          fakeram_256x128 { set group srams }
          default { set group registers }
        }
        dict lappend groups $group [expr {1e12 * [dict get $times $corner]}]
      }
      set means {}
      dict for {group arrivals} $groups {
        if {![llength $arrivals]} {
          continue
        }
        set least [tcl::mathfunc::min {*}$arrivals]
        set most [tcl::mathfunc::max {*}$arrivals]
        dict set means $group [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set line [format "%s %s %s %d insertion_min %.1f insertion_mean %.1f insertion_max %.1f spread %.1f" \
          $clock $corner $group [llength $arrivals] $least [dict get $means $group] $most [expr {$most - $least}]]
        puts $channel $line
        puts "clock tree: $line"
      }
      if {[dict exists $means tiles]} {
        set due [expr {[dict get $means tiles] + [tile_insertion $corner]}]
        set line [format "%s %s tile_registers_due %.1f registers_off %.1f" \
          $clock $corner $due [expr {[dict get $means registers] - $due}]]
        puts $channel $line
        puts "clock tree: $line"
      }
    }
  }
  close $channel
  foreach corner $corners {
    report_clock_skew -setup -scenes $corner -digits 1 >> $file
    report_clock_skew -hold -scenes $corner -digits 1 >> $file
  }
}

# Return the channels between the tiles as boxes in database units
proc tile_channels {} {
  set tiles [instances_of fpa_tile]
  set boxes {}
  foreach tile $tiles {
    set box [$tile getBBox]
    foreach other $tiles {
      set next [$other getBBox]
      if {[$next yMin] == [$box yMin] && [$next xMin] > [$box xMax]
          && [$next xMin] - [$box xMax] < [$box getDX]} {
        lappend boxes [list [$box xMax] [$box yMin] [$next xMin] [$box yMax]]
      }
    }
  }
  set left [tcl::mathfunc::min {*}[lmap tile $tiles {[$tile getBBox] xMin}]]
  set right [tcl::mathfunc::max {*}[lmap tile $tiles {[$tile getBBox] xMax}]]
  set bottoms [lsort -integer -unique [lmap tile $tiles {[$tile getBBox] yMin}]]
  set tops [lsort -integer -unique [lmap tile $tiles {[$tile getBBox] yMax}]]
  foreach top [lrange $tops 0 end-1] bottom [lrange $bottoms 1 end] {
    lappend boxes [list $left $top $right $bottom]
  }
  return $boxes
}

# Count the cells whose name matches a pattern and whose centre lies in a channel
proc count_in_channels {pattern} {
  set channels [tile_channels]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach channel $channels {
      lassign $channel x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        incr count
        break
      }
    }
  }
  return $count
}
