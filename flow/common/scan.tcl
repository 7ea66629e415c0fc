# Scan insertion by OpenDB
# The flow's own scan commands fail on ASAP7, so flip-flops are swapped and
# stitched here. SDFH has only QN, so every chain inverts from cell to cell.

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Swap every DFFHQNx1..x3 for the SDFH of the same drive and flavour, keeping its
# name, nets and region group. The scan enable is connected at once, the scan
# input is left open for stitching after placement.
proc scan_swap_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    $inst rename "${name}_unscanned"
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    odb::dbInst_destroy $inst
    incr swapped
  }
  puts "scan: $swapped flip-flops swapped to SDFH"
  return $swapped
}

# Order flip-flops for one chain that starts and ends on the north edge: down the
# west half in bands that alternate in direction, then up the east half.
proc scan_chain_order {flops band} {
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend keyed [list $inst $x $y]
  }
  set keyed [lsort -real -index 1 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set west [lrange $keyed 0 [expr {$half - 1}]]
  set east [lrange $keyed $half end]
  set top [tcl::mathfunc::max {*}[lmap item $keyed {lindex $item 2}]]
  set bottom [tcl::mathfunc::min {*}[lmap item $keyed {lindex $item 2}]]

  set order {}
  foreach side {west east} {
    set banded {}
    foreach item [set $side] {
      lassign $item inst x y
      if {$side eq "west"} {
        set row [expr {int(($top - $y) / $band)}]
      } else {
        set row [expr {int(($y - $bottom) / $band)}]
      }
      set across [expr {$row % 2 ? -$x : $x}]
      lappend banded [list $inst $row $across]
    }
    set banded [lsort -integer -index 1 [lsort -real -index 2 $banded]]
    lappend order {*}[lmap item $banded {lindex $item 0}]
  }
  return $order
}

# Stitch all scan flip-flops into chains of equal length, split by x, from
# IN[c] to OUT[c]. The output ports are tied low in the RTL. Their tie cells are
# removed once nothing else uses them. No chain ends on a first synchronizer stage.
proc scan_stitch {chains in_port out_port band {first_stage *u_sync*stage1*}} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list $inst [[$inst getBBox] xMin]]
    }
  }
  set flops [lmap item [lsort -integer -index 1 $flops] {lindex $item 0}]
  set total [llength $flops]
  set ties {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set order [scan_chain_order [lrange $flops $first $last] $band]
    if {[string match $first_stage [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
    }

    set previous [port_net "$in_port\[$chain\]"]
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [output_net $inst QN]
    }

    set bterm [$block findBTerm "$out_port\[$chain\]"]
    set tied [$bterm getNet]
    if {$tied ne "NULL"} {
      $bterm disconnect
      lappend ties $tied
    }
    $bterm connect $previous
    puts "scan: chain $chain has [llength $order] flip-flops"
  }

  foreach net [lsort -unique $ties] {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $net
    }
  }
  return $total
}
