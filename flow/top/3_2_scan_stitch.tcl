# fpa_top scan chains

source flow/common/scan.tcl
source flow/top/settings.tcl
source flow/top/queries.tcl
set build $::env(DESIGN_BUILD)

read_db $build/3_1_global_place.odb
set block [ord::get_db_block]

# Sort the scan flip-flops by clock domain
set domains [dict create]
foreach {clock chain} $top_scan_chains {
  dict set domains $clock {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port_of $inst]
  if {![dict exists $domains $clock]} {
    error "scan: [$inst getName] is clocked from '$clock', which has no chain"
  }
  dict lappend domains $clock $inst
}

# Order one domain's flip-flops
# The west strip and the east strip are ordered apart and joined once along the north
# edge, so that no scan net crosses the tile array.
proc chain_order {flops} {
  global top_scan_band
  set die [[ord::get_db_block] getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set west {}
  set east {}
  foreach inst $flops {
    if {[[$inst getBBox] xMin] < $middle} {
      lappend west $inst
    } else {
      lappend east $inst
    }
  }
  set order {}
  foreach side [list $west $east] {
    if {[llength $side] > 1} {
      lappend order {*}[scan_chain_order $side $top_scan_band]
    } else {
      lappend order {*}$side
    }
  }
  return $order
}

# Stitch each chain from its scan input to its scan output
# A synchronizer's first stage is moved off the end of its chain, so that the scan output
# never carries a metastable value.
foreach {clock chain} $top_scan_chains {
  set order [chain_order [dict get $domains $clock]]
  if {![llength $order]} {
    error "scan: the $clock domain has no flip-flop"
  }
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    if {![string match $top_sync_first_stage [[lindex $order $last] getName]]} {
      break
    }
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [output_net $inst QN]
  }
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tied [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous

  # Rename the tie net that carried the port's name, so the netlist keeps one scan_out[$chain]
  if {$tied ne "NULL" && [$tied getName] eq [$bterm getName]} {
    $tied rename scan_out_tie_low
  }
  puts "scan: chain $chain ($clock) has [llength $order] flip-flops, last [[lindex $order end] getName]"
}

# Place the pins again beside the chain ends
place_block_pins

write_db $build/3_2_scan_stitch.odb
