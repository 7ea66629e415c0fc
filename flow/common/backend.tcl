# Clock tree edits and corner reports

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

# Instances that a cell's output reaches through buffers only.
proc clock_cone {inst} {
  set sinks {}
  set pending [net_loads [output_net $inst]]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[is_buffer $current]} {
      lappend pending {*}[net_loads [output_net $current]]
    } else {
      lappend sinks $current
    }
  }
  return $sinks
}

# The first cell on the clock port that leads to the clock gates, and the
# first cell of the branch to the free-running registers.
proc clock_roots {port} {
  set gate_root NULL
  set free_root NULL
  foreach inst [net_loads [[ord::get_db_block] findNet $port]] {
    set gated 0
    foreach sink [clock_cone $inst] {
      if {[is_clock_gate $sink]} {
        set gated 1
      }
    }
    if {$gated} {
      set gate_root $inst
    } else {
      set free_root $inst
    }
  }
  if {$gate_root eq "NULL" || $free_root eq "NULL"} {
    error "clock_roots: $port does not split into a gated and a free branch"
  }
  return [list $gate_root $free_root]
}

# Splice out every tree buffer between the gate root and the clock gates,
# keeping the delay buffers that balance one gate against another.
proc flatten_gate_tree {port} {
  lassign [clock_roots $port] gate_root free_root
  set spliced {}
  set pending [net_loads [output_net $gate_root]]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {![is_buffer $current]} {
      continue
    }
    if {![string match *delaybuf_* [$current getName]]} {
      lappend spliced [$current getName]
    }
    lappend pending {*}[net_loads [output_net $current]]
  }
  if {[llength $spliced] == 0} {
    puts "clock tree: gate tree has no buffer to splice"
    return 0
  }
  remove_buffers {*}$spliced
  return [llength $spliced]
}

# Mean clock arrival of the gated and of the free registers at one corner, in ps.
proc branch_means {port corner} {
  lassign [clock_roots $port] gate_root free_root
  set free {}
  foreach inst [clock_cone $free_root] {
    dict set free [$inst getName] 1
  }
  set sums {gated 0.0 free 0.0}
  set counts {gated 0 free 0}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    if {![dict exists $corners $corner]} {
      continue
    }
    set branch [expr {[dict exists $free [sta::get_full_name [$pin instance]]] ? "free" : "gated"}]
    dict set sums $branch [expr {[dict get $sums $branch] + [dict get $corners $corner]}]
    dict incr counts $branch
  }
  return [list [expr {1e12 * [dict get $sums gated] / max(1, [dict get $counts gated])}] \
    [expr {1e12 * [dict get $sums free] / max(1, [dict get $counts free])}]]
}

# Take delay buffers off the head of the free branch while it arrives later
# than the gated one by more than the tolerance (ps).
proc balance_free_branch {port corner tolerance} {
  set removed 0
  while {1} {
    estimate_parasitics -placement
    lassign [branch_means $port $corner] gated free
    puts [format "clock tree: %s mean arrival gated %.1f ps, free %.1f ps" $corner $gated $free]
    lassign [clock_roots $port] gate_root free_root
    if {$free - $gated <= $tolerance || ![string match *delaybuf_* [$free_root getName]]} {
      break
    }
    remove_buffers [$free_root getName]
    incr removed
  }
  return $removed
}

# Add cells that repair or the tree put inside a region to its group, so that
# legalization keeps them beside their loads.
proc join_region {name} {
  set block [ord::get_db_block]
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    error "join_region: no region $name"
  }
  set group [$block findGroup $name]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![[$inst getMaster] isCore]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach boundary [$region getBoundaries] {
      if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  return $joined
}

proc count_insts {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# Worst setup and hold slack and total negative slack for each corner.
proc report_corner_slack {file corners} {
  set channel [open $file w]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set line [format "%s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    puts $channel $line
    puts "slack: $line"
  }
  close $channel
  foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $file
    report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Insertion delay and skew of clk at each corner, with the mean arrival that
# the port budgets count from.
proc report_clock_tree {file corners} {
  set channel [open $file w]
  foreach corner $corners {
    set arrivals {}
    dict for {pin times} [dict get [::clock_arrival::latencies] clk] {
      if {[dict exists $times $corner]} {
        lappend arrivals [expr {1e12 * [dict get $times $corner]}]
      }
    }
    set least [tcl::mathfunc::min {*}$arrivals]
    set most [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set line [format "%s registers %d insertion_min %.1f insertion_mean %.1f insertion_max %.1f spread %.1f" \
      $corner [llength $arrivals] $least $mean $most [expr {$most - $least}]]
    puts $channel $line
    puts "clock tree: $line"
  }
  close $channel
  foreach corner $corners {
    report_clock_latency -scenes $corner -digits 1 >> $file
    report_clock_skew -setup -scenes $corner -digits 1 >> $file
    report_clock_skew -hold -scenes $corner -digits 1 >> $file
  }
}

# Put a buffer between each matching output port and the net that drives it,
# placed at the port's edge of the core.
proc buffer_output_ports {pattern master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set core [$block getCoreArea]
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set inner [$bterm getNet]
    set buffer [odb::dbInst_create $block $master [regsub -all {[\[\]]} [$bterm getName] _]buffer]
    set outer [odb::dbNet_create $block [regsub -all {[\[\]]} [$bterm getName] _]net]
    $bterm disconnect
    $bterm connect $outer
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $outer
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  return $count
}

# Time the scan enable as the shift mode does
# The functional constraints hold scan_en at 0, which leaves its net untimed. A tester
# switches it between shift and capture with the clock running, so repair lifts the case.
# Its minimum input delay of 0 ps then brings the hold of the scan flip-flops' enables and
# the clock gates' test enables, and a maximum delay from the port bounds its setup by the
# shift mode's budget, to which the functional input delay is added.
proc time_scan_enable {bound_ps} {
  unset_case_analysis [get_ports scan_en]
  set_max_delay $bound_ps -from [get_ports scan_en]
}
