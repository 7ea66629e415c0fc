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
