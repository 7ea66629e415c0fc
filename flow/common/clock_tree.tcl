# Clock tree edits

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Place a buffer with its lower left corner at (x, y) um between two nets
proc add_clock_buffer {name master x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc centre_of {box} {
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Put a delay cell in front of a head buffer, beside it
proc add_delay {head master} {
  set input [$head findITerm A]
  set net [$input getNet]
  set index [llength [delay_chain $head]]
  set between [clock_net "[$head getName]_delay_$index"]
  $input disconnect
  $input connect $between
  lassign [centre_of [$head getBBox]] x y
  add_clock_buffer "[$head getName]_delay_$index" $master $x $y $net $between
}

# The delay cells in front of a head buffer, nearest first
# Names are compared as plain text, since tree names hold brackets and escapes.
proc delay_chain {head} {
  set chain {}
  set net [[$head findITerm A] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string first "[$head getName]_delay_" [[$driver getInst] getName]] != 0} {
      return $chain
    }
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Mean clock arrival of groups of instances at one corner, in ps
# The groups are a dictionary from instance name, without escapes, to group name. Parasitics
# must be estimated after any change of placement or connections.
proc group_means {clock groups corner} {
  set means [group_means_present $clock $groups $corner]
  foreach group [lsort -unique [dict values $groups]] {
    if {![dict exists $means $group]} {
      error "group_means: no clock pin of group $group is reached by $clock at $corner"
    }
  }
  return $means
}

# The buffers under a head whose loads include a register, with those registers' names
proc tree_leaves {head} {
  set leaves {}
  set pending [list $head]
  while {[llength $pending]} {
    set pending [lassign $pending buffer]
    foreach load [net_loads [output_net $buffer]] {
      if {[is_buffer $load]} {
        lappend pending $load
      } else {
        dict lappend leaves [$buffer getName] [plain_name $load]
      }
    }
  }
  return $leaves
}

# Give the registers of every buffer that also drives buffers a leaf buffer of their own
# A delay cell in front of such a buffer would also delay every leaf below it.
proc split_mixed_leaves {head master} {
  set block [ord::get_db_block]
  set split 0
  set pending [list $head]
  while {[llength $pending]} {
    set pending [lassign $pending buffer]
    set buffers {}
    set registers {}
    foreach load [net_loads [output_net $buffer]] {
      if {[is_buffer $load]} {
        lappend buffers $load
      } elseif {[regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$load getMaster] getName]]} {
        lappend registers $load
      }
    }
    lappend pending {*}$buffers
    if {![llength $buffers] || ![llength $registers]} {
      continue
    }
    set net [output_net $buffer]
    set leaf_net [clock_net "[$buffer getName]_registers"]
    lassign [centre_of [$buffer getBBox]] x y
    add_clock_buffer "[$buffer getName]_registers" $master $x $y $net $leaf_net
    foreach register $registers {
      foreach iterm [$register getITerms] {
        if {[$iterm getNet] eq $net && [$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $leaf_net
        }
      }
    }
    incr split
  }
  return $split
}

# Delay the early leaves of one or more trees towards their latest leaf
# Each round puts one more delay cell in front of every leaf whose registers arrive, on
# average, more than the tolerance (ps) before the latest leaf did at the start. The target
# stays fixed, so a leaf that overshoots never drags the others after it.
proc balance_leaves {clock heads corner tolerance master limit} {
  set block [ord::get_db_block]
  set added 0
  set target {}
  for {set round 0} {$round < $limit} {incr round} {
    set groups {}
    foreach head $heads {
      dict for {leaf registers} [tree_leaves $head] {
        foreach register $registers {
          dict set groups $register $leaf
        }
      }
    }
    estimate_parasitics -placement
    set means [group_means_present $clock $groups $corner]
    set arrivals [dict values $means]
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}$arrivals]
    }
    set early 0
    dict for {leaf mean} $means {
      set inst [$block findInst $leaf]
      if {$mean < $target - $tolerance && [is_buffer $inst]} {
        add_delay $inst $master
        incr early
      }
    }
    puts [format "clock tree: round %d, %d leaves from %.1f to %.1f ps against %.1f ps, %d delayed" \
      $round [dict size $means] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target $early]
    if {$early == 0} {
      break
    }
    incr added $early
  }
  return $added
}

# Mean clock arrival of the groups that the clock reaches, in ps
# Groups with no clock pin reached are left out.
proc group_means_present {clock groups corner} {
  set sums {}
  set counts {}
  dict for {pin times} [dict get [::clock_arrival::latencies] $clock] {
    set name [string map {\\ {}} [sta::get_full_name [$pin instance]]]
    if {[dict exists $groups $name] && [dict exists $times $corner]} {
      set group [dict get $groups $name]
      set sum [expr {[dict exists $sums $group] ? [dict get $sums $group] : 0.0}]
      dict set sums $group [expr {$sum + 1e12 * [dict get $times $corner]}]
      dict incr counts $group
    }
  }
  set means {}
  dict for {group sum} $sums {
    dict set means $group [expr {$sum / [dict get $counts $group]}]
  }
  return $means
}

# Lock every cell that drives a clock net, so that later legalization leaves the tree
# where it was balanced. Returns the number of cells locked.
proc lock_clock_cells {} {
  set locked 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
      incr locked
    }
  }
  return $locked
}

# Take the tree's own delay buffers off the latest head
# The builder balances the gated trees against each other with delay buffers in
# front of the clock gates, sized for the gate tree's H-tree. Once that tree is
# flattened, a gate can keep delay buffers that make its registers the latest of the
# whole clock, and balance_leaves then delays every other leaf up to them. While the
# latest leaf under one head arrives more than the tolerance (ps) after the latest leaf
# under every head outside the cone of the delay buffer that drives it, that buffer is
# removed. Returns the number of buffers removed.
proc trim_late_heads {clock heads corner tolerance} {
  set block [ord::get_db_block]
  set removed 0
  while {1} {
    set groups {}
    set head_of {}
    foreach head $heads {
      dict for {leaf registers} [tree_leaves $head] {
        dict set head_of $leaf [$head getName]
        foreach register $registers {
          dict set groups $register $leaf
        }
      }
    }
    estimate_parasitics -placement
    set latest {}
    dict for {leaf mean} [group_means_present $clock $groups $corner] {
      set head [dict get $head_of $leaf]
      if {![dict exists $latest $head] || $mean > [dict get $latest $head]} {
        dict set latest $head $mean
      }
    }
    set order [lsort -real -decreasing -stride 2 -index 1 $latest]
    lassign $order late_name late_mean
    set late [$block findInst $late_name]
    # The delay buffer that drives the latest head, and the heads below it
    set driver NULL
    foreach iterm [$late getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set driver [[$iterm getNet] getFirstOutput]
      }
    }
    if {$driver eq "NULL" || ![string match *delaybuf_* [[$driver getInst] getName]]} {
      puts [format "clock tree: latest head %s at %.1f ps has no delay buffer in front" [plain_name $late] $late_mean]
      break
    }
    set buffer [$driver getInst]
    set below {}
    foreach sink [clock_cone $buffer] {
      dict set below [$sink getName] 1
    }
    set outside 0.0
    foreach {name mean} $order {
      if {![dict exists $below $name] && $mean > $outside} {
        set outside $mean
      }
    }
    puts [format "clock tree: %s latest leaf %.1f ps, %.1f ps outside %s" \
      $corner $late_mean $outside [plain_name $buffer]]
    if {$late_mean - $outside <= $tolerance} {
      break
    }
    splice_out_buffer $buffer
    incr removed
  }
  return $removed
}

# Remove a buffer and hang its loads on its input net
# This edits the database directly: remove_buffers looks the name up as a pattern, and a
# name with escaped brackets matches nothing, upon which it removes every buffer.
proc splice_out_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
