# Scan chains restitched along the clock tree
# SDFH has only QN, so every chain inverts from cell to cell, whatever its order.

# Scan input pins that a net reaches through buffers only, with the buffers passed
proc scan_next {net} {
  set found {}
  set passed {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[string match BUF* $master]} {
        lappend passed $inst
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $found $passed]
}

# The flip-flops of one chain in order, from its scan input port to its scan output port
proc scan_chain_members {in_port out_port} {
  set block [ord::get_db_block]
  set out_bterm [$block findBTerm $out_port]
  set net [[$block findBTerm $in_port] getNet]
  set order {}
  set seen {}
  while 1 {
    lassign [scan_next $net] found passed
    if {[llength $found] == 0} {
      break
    }
    if {[llength $found] > 1} {
      error "scan: [$net getName] reaches [llength $found] scan inputs"
    }
    set inst [[lindex $found 0] getInst]
    if {[dict exists $seen $inst]} {
      error "scan: the chain from $in_port loops at [$inst getName]"
    }
    dict set seen $inst 1
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {![llength $order]} {
    error "scan: $in_port reaches no flip-flop"
  }
  # The last flip-flop must reach the output port, directly or through buffers
  set reached [expr {[lsearch [$net getBTerms] $out_bterm] >= 0}]
  foreach inst [lindex [scan_next $net] 1] {
    if {[lsearch [[[$inst findITerm Y] getNet] getBTerms] $out_bterm] >= 0} {
      set reached 1
    }
  }
  if {!$reached} {
    error "scan: the chain from $in_port does not end at $out_port"
  }
  return $order
}

# Restitch chains along the clock tree's leaves
# Chains are stitched by location before the clock tree, so a direct hop can join two leaves
# that the tree puts tens of picoseconds apart, and such a hop needs hold repair. Once the
# tree is built, each chain keeps its flip-flops, its first and its last, and its flip-flops
# are grouped by the net that clocks them. From the first flip-flop's group the chain goes on
# to the group whose centre lies nearest, and ends on the last flip-flop's group. Each group
# keeps its old order inside, so a chain changes leaf only between groups. The buffers that
# served only the old hops are removed. Returns the number of hops between leaves, before and
# after.
proc scan_restitch_by_leaf {chains in_port out_port} {
  set before 0
  set after 0
  foreach chain $chains {
    set order [scan_chain_members "$in_port\[$chain\]" "$out_port\[$chain\]"]
    set leaves {}
    foreach inst $order {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set first_leaf [[[[lindex $order 0] findITerm CLK] getNet] getName]
    set last_leaf [[[[lindex $order end] findITerm CLK] getNet] getName]
    set centres {}
    dict for {leaf members} $leaves {
      set x 0.0
      set y 0.0
      foreach inst $members {
        set box [$inst getBBox]
        set x [expr {$x + [$box xMin]}]
        set y [expr {$y + [$box yMin]}]
      }
      dict set centres $leaf [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    }
    # From the first leaf, go on to the nearest leaf not yet visited, and end on the last
    set remaining [lsort [dict keys $leaves]]
    set remaining [lsearch -all -inline -not -exact $remaining $first_leaf]
    if {$last_leaf ne $first_leaf} {
      set remaining [lsearch -all -inline -not -exact $remaining $last_leaf]
    }
    set current $first_leaf
    set new_order [dict get $leaves $first_leaf]
    while {[llength $remaining]} {
      lassign [dict get $centres $current] cx cy
      set best ""
      foreach leaf $remaining {
        lassign [dict get $centres $leaf] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      lappend new_order {*}[dict get $leaves $best]
      set remaining [lsearch -all -inline -not -exact $remaining $best]
      set current $best
    }
    if {$last_leaf ne $first_leaf} {
      lappend new_order {*}[dict get $leaves $last_leaf]
    }
    set first [lindex $order 0]
    set last [lindex $order end]
    set new_order [concat [list $first] [lsearch -all -inline -not -exact $new_order $first]]
    set new_order [concat [lsearch -all -inline -not -exact $new_order $last] [list $last]]
    if {[llength $new_order] != [llength $order]} {
      error "scan: restitching chain $chain changed its length"
    }
    incr before [scan_leaf_changes $order]
    incr after [scan_leaf_changes $new_order]

    # Reconnect the scan inputs after the first flip-flop, which keeps its input
    set old_buffers {}
    set previous [[[lindex $new_order 0] findITerm QN] getNet]
    foreach inst [lrange $order 0 end-1] {
      lappend old_buffers {*}[lindex [scan_next [[$inst findITerm QN] getNet]] 1]
    }
    foreach inst [lrange $new_order 1 end] {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    scan_remove_unloaded $old_buffers
  }
  return [list $before $after]
}

proc scan_leaf_changes {order} {
  set changes 0
  set last ""
  foreach inst $order {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$last ne "" && $leaf ne $last} {
      incr changes
    }
    set last $leaf
  }
  return $changes
}

# Remove buffers whose output no longer reaches a pin or port, repeatedly
proc scan_remove_unloaded {buffers} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach inst [lsort -unique $buffers] {
      set net [[$inst findITerm Y] getNet]
      set loads [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set changed 1
      } else {
        lappend kept $inst
      }
    }
    set buffers $kept
  }
  return $removed
}
