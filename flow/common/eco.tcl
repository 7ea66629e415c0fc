# Post-route timing ECO

proc eco_worst_slack {type} {
  sta::time_sta_ui [sta::worst_slack_cmd $type]
}

proc eco_electrical_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# Placement status, master and location of every standard cell
proc eco_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isCore]} {
      continue
    }
    dict set snapshot [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $snapshot
}

# Cells that are new, resized or moved since the snapshot
proc eco_changed_insts {snapshot} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isCore] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $snapshot $name]} {
      lappend changed $inst
      continue
    }
    lassign [dict get $snapshot $name] status master location
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Repair slew, capacitance, hold and setup on the extracted parasitics, and route the changed nets again
# Every cell present before the repair is locked while the new and resized cells are
# legalized, so the rest of the routing stays valid. The wires of each net that touches a
# new, resized or moved cell are removed, since wires left on a net whose pins changed
# break the router's connectivity check. With timing 0 only slew and capacitance are
# repaired, for edits whose new nets have no parasitics until they are routed and extracted.
proc eco_repair {build hold_margin fillers route_args {edits {}} {stage 5_3_eco} {timing 1}} {
  set block [ord::get_db_block]
  remove_fillers
  set snapshot [eco_snapshot]
  global_route -start_incremental

  # Lock the cells in place
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && ![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  }

  # Make the level's own edits, which add cells only
  uplevel #0 $edits

  # Repair
  # Slew and capacitance are repaired with a small margin, since the parasitics are
  # extracted from the routes themselves.
  repair_design -slew_margin 10 -cap_margin 10
  set hold_before [count_insts hold*]
  if {$timing} {
    repair_timing_with_delay_cells -hold -hold_margin $hold_margin -setup_margin 0 -verbose
    if {[eco_worst_slack max] < 0.0} {
      repair_timing -setup -setup_margin 0 -verbose
    }
  }
  puts "eco: [expr {[count_insts hold*] - $hold_before}] hold buffers inserted"

  # Legalize the new and resized cells
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name]} {
      continue
    }
    if {[lindex [dict get $snapshot $name] 1] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
      incr resized
    }
  }
  puts "eco: $resized cells resized"
  detailed_placement
  dict for {name entry} $snapshot {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex $entry 0]
    }
  }
  check_placement -verbose

  # Remove the wires of the changed nets
  set nets {}
  foreach inst [eco_changed_insts $snapshot] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  set removed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "eco: wires of $removed of [dict size $nets] changed nets removed"

  # Fill and route
  filler_placement $fillers
  check_placement -verbose
  global_connect
  check_supplies
  global_route -end_incremental -congestion_report_file $build/reports/${stage}_congestion.rpt
  if {[catch {eco_detailed_route $build $stage $route_args} message]} {
    set pins [eco_pins_without_access $build/logs/${stage}_route.log]
    if {![llength $pins]} {
      error $message
    }

    # Route again without the wires of the nets whose pins lost their access points
    # The router can stop with DRT-1231 on a pin of an untouched net beside the new cells.
    global_route -start_incremental
    foreach pin $pins {
      set net [$pin getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: wires of [$net getName] removed, for [[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    global_route -end_incremental -congestion_report_file $build/reports/${stage}_congestion.rpt
    eco_detailed_route $build $stage $route_args
  }
  puts "eco: [detailed_route_num_drvs] routing violations left"
}

# Route with the router's messages copied to a log of their own, which is closed, and so
# complete, when the router stops
proc eco_detailed_route {build stage route_args} {
  utl::teeFileBegin $build/logs/${stage}_route.log
  set failed [catch {
    detailed_route -output_drc $build/reports/${stage}_drt_violations.rpt \
      -output_maze $build/reports/${stage}_maze.log {*}$route_args
  } message]
  utl::teeFileEnd
  if {$failed} {
    error $message
  }
}

# Pins that the router's log names as having no access point
proc eco_pins_without_access {log} {
  set block [ord::get_db_block]
  set channel [open $log]
  set text [read $channel]
  close $channel
  set pins {}
  foreach {line name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      continue
    }
    set pin [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      lappend pins $pin
    }
  }
  return $pins
}

# Decap and filler masters, both flavours, so that the implant stays continuous
proc filler_masters {} {
  set fillers {}
  foreach flavour {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$flavour
    }
  }
  return $fillers
}

# Repair what misses, then write the database and time it again
# The margin covers the difference between this extraction and sign-off's. The script
# after_repair is evaluated in the caller's scope just after the repair, so that a level can
# check the repaired routes before the database is written. A level's edits, if any, are made
# in the same incremental route as the repair, which then always runs.
proc eco_close {build corners {after_repair {}} {edits {}} {timing 1}} {
  set hold_margin 5.0
  set setup_wns [eco_worst_slack max]
  set hold_wns [eco_worst_slack min]
  set electrical [eco_electrical_violations]
  puts [format "eco: routed setup %.1f ps, hold %.1f ps, hold margin %.1f ps, %d slew and capacitance violations" \
    $setup_wns $hold_wns $hold_margin $electrical]
  if {$setup_wns < 0.0 || $hold_wns < $hold_margin || $electrical > 0 || $edits ne ""} {
    eco_repair $build $hold_margin [filler_masters] {-droute_end_iter 64 -verbose 1} $edits 5_3_eco $timing
    uplevel 1 $after_repair
    write_db $build/5_3_eco.odb
    extract_spef $build/5_3_eco.spef $corners
  } else {
    puts "eco: nothing to repair"
    write_db $build/5_3_eco.odb
  }
}
