# fpa_top clock tree edits

# Put repeaters on the wire of a net with one driver and one load, evenly along an L from
# the driver to the load
proc repeat_wire {net count master} {
  set driver [[$net getFirstOutput] getInst]
  set load {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  lassign [centre_of [$driver getBBox]] x1 y1
  lassign [centre_of [[$load getInst] getBBox]] x2 y2
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  $load disconnect
  set input $net
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / ($count + 1)}]
    if {$along <= abs($x2 - $x1)} {
      set x [expr {$x1 + ($x2 > $x1 ? $along : -$along)}]
      set y $y1
    } else {
      set x $x2
      set rest [expr {$along - abs($x2 - $x1)}]
      set y [expr {$y1 + ($y2 > $y1 ? $rest : -$rest)}]
    }
    set output [clock_net "[$net getName]_repeat_$index"]
    add_clock_buffer "[$net getName]_repeat_$index" $master $x $y $input $output
    set input $output
  }
  $load connect $input
  return $length
}

proc drives_buffer {inst} {
  foreach load [net_loads [output_net $inst]] {
    if {[is_buffer $load]} {
      return 1
    }
  }
  return 0
}

# Hang each leaf whose driver stands more than max_length um away on the nearest buffer of
# the driver's level
# Cell delays track each other from placement to extraction, while a long clock wire does
# not. A branch buffer that reaches its leaves across such a wire makes them late after
# routing by more than the estimates show.
proc rehang_far_leaves {head max_length} {
  set block [ord::get_db_block]
  set level [dict create [$head getName] 0]
  set pending [list $head]
  while {[llength $pending]} {
    set pending [lassign $pending buffer]
    foreach load [net_loads [output_net $buffer]] {
      if {[is_buffer $load]} {
        dict set level [$load getName] [expr {[dict get $level [$buffer getName]] + 1}]
        lappend pending $load
      }
    }
  }
  set moved 0
  foreach leaf [dict keys [tree_leaves $head]] {
    set inst [$block findInst $leaf]
    set driver [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
    lassign [centre_of [$inst getBBox]] x y
    lassign [centre_of [$driver getBBox]] x0 y0
    if {abs($x - $x0) + abs($y - $y0) <= $max_length} {
      continue
    }
    set nearest $driver
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    dict for {name depth} $level {
      set candidate [$block findInst $name]
      if {$depth != [dict get $level [$driver getName]] || ![drives_buffer $candidate]} {
        continue
      }
      lassign [centre_of [$candidate getBBox]] x1 y1
      if {abs($x - $x1) + abs($y - $y1) < $distance} {
        set nearest $candidate
        set distance [expr {abs($x - $x1) + abs($y - $y1)}]
      }
    }
    if {$nearest ne $driver} {
      [$inst findITerm A] disconnect
      [$inst findITerm A] connect [output_net $nearest]
      puts [format "clock tree: %s moved from %s to %s, %.0f um away" $leaf [$driver getName] [$nearest getName] $distance]
      incr moved
    }
  }
  return $moved
}

# Delay a head towards a due arrival at several corners
# Each step puts in the delay cell, among the given masters, that leaves the largest
# offset over the corners smallest, and stops when no cell makes it smaller. Cells of
# one threshold scale alike between corners, while the tree's wires do not scale at all,
# so a mix of small and large cells follows the tree better than one kind.
proc delay_head_to {head groups group dues masters limit} {
  set block [ord::get_db_block]
  set worst_offset {
    set worst 0.0
    set offsets {}
    foreach {corner due} $dues {
      set off [expr {[dict get [group_means clk $groups $corner] $group] - $due}]
      lappend offsets [format %.1f $off]
      set worst [expr {max($worst, abs($off))}]
    }
  }
  estimate_parasitics -placement
  eval $worst_offset
  set current $worst
  puts "clock tree: $group registers off by $offsets ps at [dict keys $dues]"
  while {[llength [delay_chain $head]] < $limit} {
    set best {}
    foreach master $masters {
      add_delay $head $master
      estimate_parasitics -placement
      eval $worst_offset
      if {![llength $best] || $worst < [lindex $best 1]} {
        set best [list $master $worst $offsets]
      }
      splice_out_buffer [lindex [delay_chain $head] 0]
    }
    if {[lindex $best 1] >= $current} {
      break
    }
    add_delay $head [lindex $best 0]
    set current [lindex $best 1]
    puts "clock tree: $group registers off by [lindex $best 2] ps with [llength [delay_chain $head]] delay cells, the last [lindex $best 0]"
  }
  estimate_parasitics -placement
  return [llength [delay_chain $head]]
}

# Delay the early leaves of one or more trees at several corners at once
# The target at each corner is the latest leaf there at the start. Each round gives every
# leaf the delay cell, among the given masters, that leaves its largest miss over the
# corners smallest, if that beats its present miss by more than the tolerance (ps). Each
# master's delay at each corner is measured once, in front of the first leaf.
proc balance_leaves_at_corners {clock heads corners masters tolerance limit} {
  set block [ord::get_db_block]
  set leaf_groups {
    set groups {}
    foreach head $heads {
      dict for {leaf registers} [tree_leaves $head] {
        foreach register $registers {
          dict set groups $register $leaf
        }
      }
    }
    estimate_parasitics -placement
    set means {}
    foreach corner $corners {
      dict set means $corner [group_means_present $clock $groups $corner]
    }
  }
  eval $leaf_groups
  set first [lindex [dict keys [dict get $means [lindex $corners 0]]] 0]
  set steps {}
  foreach master $masters {
    add_delay [$block findInst $first] $master
    estimate_parasitics -placement
    set step {}
    foreach corner $corners {
      set moved [dict get [group_means_present $clock [dict filter $groups value $first] $corner] $first]
      lappend step [expr {$moved - [dict get $means $corner $first]}]
    }
    splice_out_buffer [lindex [delay_chain [$block findInst $first]] 0]
    dict set steps $master $step
    puts "clock tree: a $master in front of a leaf adds [lmap value $step {format %.1f $value}] ps at $corners"
  }
  set targets {}
  foreach corner $corners {
    lappend targets [tcl::mathfunc::max {*}[dict values [dict get $means $corner]]]
  }
  set added 0
  for {set round 0} {$round < $limit} {incr round} {
    set delayed 0
    dict for {leaf mean} [dict get $means [lindex $corners 0]] {
      set inst [$block findInst $leaf]
      if {![is_buffer $inst]} {
        continue
      }
      set misses {}
      foreach corner $corners target $targets {
        lappend misses [expr {$target - [dict get $means $corner $leaf]}]
      }
      set present [tcl::mathfunc::max {*}[lmap miss $misses {expr {abs($miss)}}]]
      set best {}
      dict for {master step} $steps {
        set after [tcl::mathfunc::max {*}[lmap miss $misses delay $step {expr {abs($miss - $delay)}}]]
        if {![llength $best] || $after < [lindex $best 1]} {
          set best [list $master $after]
        }
      }
      if {[lindex $best 1] < $present - $tolerance} {
        add_delay $inst [lindex $best 0]
        incr delayed
      }
    }
    eval $leaf_groups
    set spreads {}
    foreach corner $corners {
      set values [dict values [dict get $means $corner]]
      lappend spreads [format %.1f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
    puts "clock tree: round $round, $delayed leaves delayed, leaf spread $spreads ps at $corners"
    incr added $delayed
    if {$delayed == 0} {
      break
    }
  }
  return $added
}

# Delay the early leaves of one or more trees on the routed layout's parasitics
# Each leaf gets as many delay cells as leave its largest miss over the corners, against
# the latest leaf there, smallest, but none that would make it later than that leaf by more
# than late gives for a corner (a dictionary from corner to ps). A leaf early at one corner
# but not at the other would otherwise end as the latest there: the east registers took
# 16 ps of that at SS (run var1). A delay cell's step at each corner
# is measured once, in front of the first leaf. The new nets have no parasitics until the
# layout is extracted again, and they are a cell's length long.
proc delay_early_leaves {clock heads corners master tolerance late limit} {
  set block [ord::get_db_block]
  set groups {}
  foreach head $heads {
    dict for {leaf registers} [tree_leaves $head] {
      foreach register $registers {
        dict set groups $register $leaf
      }
    }
  }
  set means {}
  foreach corner $corners {
    dict set means $corner [group_means_present $clock $groups $corner]
  }
  set first [lindex [dict keys [dict get $means [lindex $corners 0]]] 0]
  add_delay [$block findInst $first] $master
  set step {}
  foreach corner $corners {
    set moved [dict get [group_means_present $clock [dict filter $groups value $first] $corner] $first]
    lappend step [expr {$moved - [dict get $means $corner $first]}]
  }
  splice_out_buffer [lindex [delay_chain [$block findInst $first]] 0]
  puts "clock tree: a $master in front of a leaf adds [lmap value $step {format %.1f $value}] ps at $corners"
  set targets {}
  foreach corner $corners {
    lappend targets [tcl::mathfunc::max {*}[dict values [dict get $means $corner]]]
  }
  set added 0
  dict for {leaf mean} [dict get $means [lindex $corners 0]] {
    set inst [$block findInst $leaf]
    if {![is_buffer $inst]} {
      continue
    }
    set misses {}
    foreach corner $corners target $targets {
      lappend misses [expr {$target - [dict get $means $corner $leaf]}]
    }
    set best {0 0}
    for {set count 0} {$count <= $limit} {incr count} {
      set miss [tcl::mathfunc::max {*}[lmap value $misses delay $step {expr {abs($value - $count * $delay)}}]]
      set over 0
      foreach value $misses delay $step corner $corners {
        if {$count * $delay - $value > [dict get $late $corner]} {
          set over 1
        }
      }
      if {$count > 0 && $over} {
        break
      }
      if {$count == 0} {
        set present $miss
        set best [list 0 $miss]
      } elseif {$miss < [lindex $best 1]} {
        set best [list $count $miss]
      }
    }
    if {[lindex $best 0] > 0 && [lindex $best 1] < $present - $tolerance} {
      for {set count 0} {$count < [lindex $best 0]} {incr count} {
        add_delay $inst $master
      }
      puts [format "clock tree: %s missed %s ps, %d delay cells" $leaf [lmap value $misses {format %.1f $value}] [lindex $best 0]]
      incr added [lindex $best 0]
    }
  }
  return $added
}

# Delay the tile tree's trunk by a copy of the root buffer and a number of delay cells
# The copy stands beside the root buffer and takes over the wire to the row centre
# buffers, and the delay cells go in front of it. The rewired nets lose their extracted
# parasitics until the layout is extracted again, so the offset of the top's registers
# from the tile registers is only reported before the change.
proc delay_tile_trunk {groups corners master count} {
  set block [ord::get_db_block]
  set offsets {}
  foreach corner $corners {
    set means [group_means clk $groups $corner]
    lappend offsets [format %.1f [expr {[dict get $means registers] - [dict get $means tiles] - [tile_insertion $corner]}]]
  }
  puts "clock tree: top registers $offsets ps after the tile registers at $corners before the trunk delay"

  # Move the centre buffers onto a trunk net of their own
  set root [$block findInst clk_root_buffer]
  set trunk [clock_net clk_tile_trunk]
  foreach row {0 1 2} {
    set pin [[$block findInst clk_tile_centre_$row] findITerm A]
    $pin disconnect
    $pin connect $trunk
  }
  lassign [centre_of [$root getBBox]] x y
  set head [add_clock_buffer clk_tile_trunk [[$root getMaster] getName] $x [expr {$y - 1.0}] [output_net $root] $trunk]
  for {set index 0} {$index < $count} {incr index} {
    add_delay $head $master
  }
  return [expr {$count + 1}]
}

# Count the compute clock's port input budgets from the tile registers' due arrival at one
# corner, where that is earlier than the top's reference register, for a repair that follows
# The constraints count each budget from the top register nearest the mean arrival of the
# top's own registers, while across both levels the tile registers, nearly all of them, set
# the mean, and the flat timing check counts from there. Returns the due arrival, the
# reference's arrival and the minimum input delay set, in ps.
proc input_budgets_from_tiles {corner ports} {
  set groups {}
  foreach inst [instances_of fpa_tile] {
    dict set groups [plain_name $inst] tiles
  }
  set due [expr {[dict get [group_means clk $groups $corner] tiles] + [tile_insertion $corner]}]
  set labels [array names ::clock_arrival::chosen clk,*]
  if {[llength $labels] != 1} {
    error "input_budgets_from_tiles: [llength $labels] reference registers of clk"
  }
  set pin $::clock_arrival::chosen([lindex $labels 0])
  set arrival [expr {1e12 * [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk $corner]}]
  set shift [expr {min(0.0, $due - $arrival)}]
  set_input_delay -clock clk -reference_pin $pin -min $shift $ports
  return [list $due $arrival $shift]
}

# Set the compute clock's port minimum input delays back to the constraints' 0 ps
proc input_budgets_from_reference {ports} {
  set pin $::clock_arrival::chosen([lindex [array names ::clock_arrival::chosen clk,*] 0])
  set_input_delay -clock clk -reference_pin $pin -min 0 $ports
}
