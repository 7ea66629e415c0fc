# Stage reports

proc report_stage_timing {file} {
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

  # Show the summary in the log too
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# Utilization counts cells and taps over the core, as sign-off does.
proc report_stage_area {file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set counts [dict create cells 0 flops 0 gates 0 buffers 0 taps 0 slvt 0]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} {
      continue
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
      continue
    }
    dict incr counts cells
    if {[string match SDFH* $name] || [string match DFF* $name]} { dict incr counts flops }
    if {[string match ICG* $name]} { dict incr counts gates }
    if {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]} { dict incr counts buffers }
    if {[string match *_ASAP7_75t_SL $name]} { dict incr counts slvt }
  }
  set die [$block getDieArea]
  set lines [list \
    [format "die_um %.3f x %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]] \
    [format "aspect %.5f" [expr {double([$die dy]) / [$die dx]}]] \
    [format "core_area_um2 %.1f" $core_area] \
    [format "cell_area_um2 %.1f" $cell_area] \
    [format "utilization_pct %.2f" [expr {100.0 * $cell_area / $core_area}]]]
  dict for {key value} $counts {
    lappend lines "$key $value"
  }
  lappend lines [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
  set channel [open $file w]
  foreach line $lines {
    puts $channel $line
    puts "area: $line"
  }
  close $channel
}

proc save_stage_image {file} {
  if {![gui::supported]} {
    error "save_stage_image: this OpenROAD has no GUI to draw $file"
  }
  # Draw without a display
  set ::env(QT_QPA_PLATFORM) offscreen
  save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $file
}

# Stop on any cell whose supply pin is left open.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected"
  }
  puts "supplies: every cell is connected"
}
