# Release 1.2 ECO on the routed top

source flow/common/asap7.tcl
source flow/common/reports.tcl
source flow/common/backend.tcl
source flow/common/final.tcl
source flow/common/eco.tcl
source flow/common/extract.tcl
source flow/common/scan_restitch.tcl
source flow/top/settings.tcl
source flow/top/queries.tcl
source flow/top/reports.tcl
source eco/release_1_2_pictures.tcl
set build $::env(DESIGN_BUILD)
set corners {SS FF}

read_top_corners $corners
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_asap7_wire_rc
set block [ord::get_db_block]
set db [ord::get_db]

set_routing_layers -signal $top_min_routing_layer-$top_max_routing_layer \
  -clock $top_min_clock_layer-$top_max_routing_layer
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# Object queries

proc start_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

# Net that a flip-flop of the frozen RTL drives, by its register name
proc register_output {register} {
  set matches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "${register}\$" [$inst getName]] == 0} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "eco: register $register matches [llength $matches] instances"
  }
  return [pin_net [lindex $matches 0] QN]
}

proc register_inst {register} {
  [[register_output $register] getFirstOutput] getInst
}

# Cell that drives an input pin, checked against the master that the logic below expects
proc driver_cell {inst pin master} {
  set driver [[pin_net $inst $pin] getFirstOutput]
  if {$driver eq "NULL" || ![string match $master [[[$driver getInst] getMaster] getName]]} {
    error "eco: [$inst getName]/$pin is not driven by $master"
  }
  return [$driver getInst]
}

# Input port's net after its input buffer and hold cells
proc input_port_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while 1 {
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      break
    }
    set cell [[lindex $loads 0] getInst]
    set master [[$cell getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      break
    }
    set net [pin_net $cell Y]
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# New cells
# Each new cell gets a net of its own on its output, named after the cell, and is put at
# the centre of the cells it joins. Detailed placement legalizes it later.
set eco_cells {}

proc add_cell {name master inputs output anchors} {
  global eco_cells
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name of $master"
  }
  dict for {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $block ${name}_output]
  [$inst findITerm $output] connect $net
  set x 0
  set y 0
  foreach anchor $anchors {
    lassign [centre $anchor] anchor_x anchor_y
    incr x $anchor_x
    incr y $anchor_y
  }
  set count [llength $anchors]
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  lappend eco_cells $inst
  return $net
}

proc driver_of_net {net} {
  [$net getFirstOutput] getInst
}

proc drivers {nets} {
  lmap net $nets {driver_of_net $net}
}

# Record the start
set start_cells [eco_snapshot]
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] [llength [$net getITerms]]
}
set touched_nets {}

global_route -start_incremental

# Non-finite mass at the west link
# The exponent of the mass is bits 126:119 of the record, and the pin registers hold it
# inverted on QN, so an all-ones exponent of an accepted list record makes every input of
# the OR tree low. The event travels about 270 um to the status registers, with a repeater
# halfway, since one OR3x4 alone left 335 ps of slew at the far end against the 320 ps limit.
set exponent_low {}
foreach bit {120 121 125 126} {
  lappend exponent_low [register_output "u_west.pin_data\\\[$bit\\\]"]
}
set exponent_high {}
foreach bit {119 122 123 124} {
  lappend exponent_high [register_output "u_west.pin_data\\\[$bit\\\]"]
}
set link_inputs [list [register_output u_west.pin_valid] [register_output u_west.pin_ready] \
  [register_output u_west.pin_kind]]

set exponent_low_n [add_cell eco_mass_exponent_low OR4x1_ASAP7_75t_L \
  [dict create A [lindex $exponent_low 0] B [lindex $exponent_low 1] C [lindex $exponent_low 2] D [lindex $exponent_low 3]] \
  Y [drivers $exponent_low]]
set exponent_high_n [add_cell eco_mass_exponent_high OR4x1_ASAP7_75t_L \
  [dict create A [lindex $exponent_high 0] B [lindex $exponent_high 1] C [lindex $exponent_high 2] D [lindex $exponent_high 3]] \
  Y [drivers $exponent_high]]
set list_accepted_n [add_cell eco_list_accepted OR3x1_ASAP7_75t_L \
  [dict create A [lindex $link_inputs 0] B [lindex $link_inputs 1] C [lindex $link_inputs 2]] \
  Y [drivers $link_inputs]]
set mass_event_n [add_cell eco_nonfinite_mass OR3x4_ASAP7_75t_L \
  [dict create A $exponent_low_n B $exponent_high_n C $list_accepted_n] \
  Y [drivers [list $exponent_low_n $exponent_high_n $list_accepted_n]]]

# Compute-side event and snapshot bits
# Bit 4 repeats bit 3's gates, with the new event in place of the result's. Bit 3's next
# state gives the reset and take nets.
set event_sibling [register_inst "u_status.events\\\[3\\\]"]
set event_gate [driver_cell $event_sibling D AOI211x1_*]
set compute_reset [pin_net $event_gate B]
set take [pin_net $event_gate C]
set snapshot_sibling [register_inst "u_status.snapshot_events\\\[3\\\]"]
set snapshot_gate [driver_cell $snapshot_sibling D AOI21x1_*]
set keep_snapshot [pin_net $snapshot_gate A2]

set mass_event_far [add_cell eco_nonfinite_mass_repeater BUFx4f_ASAP7_75t_L [dict create A $mass_event_n] \
  Y [list [driver_of_net $mass_event_n] $event_sibling]]

set event_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] "u_status.events\\\[4\\\]\$_SDFF_PP0_"]
set event_n [odb::dbNet_create $block eco_event_mass_output]
[$event_flop findITerm QN] connect $event_n
set snapshot_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] "u_status.snapshot_events\\\[4\\\]\$_DFFE_PP_"]
set snapshot_n [odb::dbNet_create $block eco_snapshot_mass_output]
[$snapshot_flop findITerm QN] connect $snapshot_n

set event_next [add_cell eco_event_mass_next AOI211x1_ASAP7_75t_L \
  [dict create A1 $event_n A2 $mass_event_far B $compute_reset C $take] Y [list $event_sibling]]
[$event_flop findITerm D] connect $event_next
set snapshot_take_n [add_cell eco_snapshot_mass_take AND3x1_ASAP7_75t_L \
  [dict create A $event_n B $mass_event_far C $take] Y [list $snapshot_sibling]]
set snapshot_next [add_cell eco_snapshot_mass_next AOI21x1_ASAP7_75t_L \
  [dict create A1 $snapshot_n A2 $keep_snapshot B $snapshot_take_n] Y [list $snapshot_sibling]]
[$snapshot_flop findITerm D] connect $snapshot_next

# Register-side sticky bit
# Bit 4 repeats bit 3's gates with write data bit 6. Bit 3's gates give the capture,
# write and reset nets.
set sticky_sibling [register_inst "u_registers.sticky\\\[3\\\]"]
set sticky_gate [driver_cell $sticky_sibling D AOI21x1_*]
set capture_gate [driver_cell $sticky_gate A1 OR3x1_*]
set keep_gate [driver_cell $sticky_gate A2 AO21x1_*]
set sticky_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] "u_registers.sticky\\\[4\\\]\$_SDFF_PP0_"]
set sticky_n [odb::dbNet_create $block eco_sticky_mass_output]
[$sticky_flop findITerm QN] connect $sticky_n

set sticky_capture_n [add_cell eco_sticky_mass_capture OR3x1_ASAP7_75t_L \
  [dict create A $snapshot_n B [pin_net $capture_gate B] C [pin_net $capture_gate C]] Y [list $sticky_sibling]]
set sticky_keep_n [add_cell eco_sticky_mass_keep AO21x1_ASAP7_75t_L \
  [dict create A1 [input_port_net "reg_wdata\[6\]"] A2 [pin_net $keep_gate A2] B $sticky_n] Y [list $sticky_sibling]]
set sticky_next [add_cell eco_sticky_mass_next AOI21x1_ASAP7_75t_L \
  [dict create A1 $sticky_capture_n A2 $sticky_keep_n B [pin_net $sticky_gate B]] Y [list $sticky_sibling]]
[$sticky_flop findITerm D] connect $sticky_next

# Read data
# A read of STATUS gets the sticky bit on bit 6, and a read of REVISION (word 5) gets
# 0x0102. Each such term is ORed into the read data register's next state, which is 0 for
# these words in release 1.1. The port reset net is the one that clears bit 1's register.
set read_flops [dict create]
foreach bit {1 6 8} {
  dict set read_flops $bit [register_inst "u_registers.reg_rdata\\\[$bit\\\]"]
}
set read_anchor [dict values $read_flops]
set port_reset [pin_net [driver_cell [dict get $read_flops 1] D NOR2x1_*] A]
foreach bit {2 3 4 5 6 7 8 9 10 11} {
  set address($bit) [input_port_net "reg_addr\[$bit\]"]
}

set write_n [add_cell eco_read_write_n INVx1_ASAP7_75t_L [dict create A [input_port_net reg_we]] Y $read_anchor]
set read_access [add_cell eco_read_access AND3x1_ASAP7_75t_L \
  [dict create A [register_output u_registers.reg_ack] B [input_port_net reg_req] C $write_n] Y $read_anchor]
set port_running [add_cell eco_read_port_running INVx1_ASAP7_75t_L [dict create A $port_reset] Y $read_anchor]
set read_enable [add_cell eco_read_enable AND2x2_ASAP7_75t_L [dict create A $read_access B $port_running] Y $read_anchor]
set address_upper_low [add_cell eco_read_address_upper_low OR4x1_ASAP7_75t_L \
  [dict create A $address(5) B $address(6) C $address(7) D $address(8)] Y $read_anchor]
set address_upper_high [add_cell eco_read_address_upper_high OR3x1_ASAP7_75t_L \
  [dict create A $address(9) B $address(10) C $address(11)] Y $read_anchor]

# Word 5, REVISION
set revision_low [add_cell eco_read_revision_low NOR3x1_ASAP7_75t_L \
  [dict create A $address(3) B $address_upper_low C $address_upper_high] Y $read_anchor]
set revision_read [add_cell eco_read_revision AND4x1_ASAP7_75t_L \
  [dict create A $read_enable B $revision_low C $address(2) D $address(4)] Y $read_anchor]

# Word 2, STATUS bits 2 to 6
# The sticky copies read 0 while the synchronized compute reset is high, also in its first
# cycle, before the copies themselves are cleared. Bits 2 to 5 are masked in their read data
# registers' next state, and bit 6 is added only then.
set compute_reset_seen_n [register_output u_registers.u_config_needed_sync.sync_out]
set status_other_n [add_cell eco_read_status_other OR4x1_ASAP7_75t_L \
  [dict create A $address(2) B $address(4) C $address_upper_low D $address_upper_high] Y $read_anchor]
set status_mass [add_cell eco_read_status_mass NOR2x1_ASAP7_75t_L [dict create A $status_other_n B $sticky_n] Y $read_anchor]
set status_read [add_cell eco_read_status AND4x1_ASAP7_75t_L \
  [dict create A $read_enable B $address(3) C $status_mass D $compute_reset_seen_n] Y $read_anchor]
set status_in_reset [add_cell eco_read_status_reset NOR2x1_ASAP7_75t_L \
  [dict create A $status_other_n B $compute_reset_seen_n] Y $read_anchor]
set status_shown [add_cell eco_read_status_shown NAND3x1_ASAP7_75t_L \
  [dict create A $read_enable B $address(3) C $status_in_reset] Y $read_anchor]

foreach bit {2 3 4 5} {
  dict set read_flops $bit [register_inst "u_registers.reg_rdata\\\[$bit\\\]"]
}

# Insert each term into a read data register's next state
proc insert_next_state {flop name master term} {
  global touched_nets
  set old_next [pin_net $flop D]
  lappend touched_nets $old_next
  [$flop findITerm D] disconnect
  set next [add_cell $name $master [dict create A $old_next B $term] Y [list $flop]]
  [$flop findITerm D] connect $next
}

foreach {bit term} [list 1 $revision_read 8 $revision_read 6 $status_read] {
  insert_next_state [dict get $read_flops $bit] eco_read_data_$bit OR2x2_ASAP7_75t_L $term
}
foreach bit {2 3 4 5} {
  insert_next_state [dict get $read_flops $bit] eco_read_data_$bit AND2x2_ASAP7_75t_L $status_shown
}

# Scan and clock of the new flip-flops
# Each new flip-flop joins the chain of its own clock after the nearest flip-flop of that
# clock, and is clocked from that flip-flop's leaf. A hop between the clocks would miss
# shift hold by about 200 ps, and neither the shift constraints nor the scan simulation
# would show it.
proc nearest_flop_of_clock {inst port} {
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach candidate [[ord::get_db_block] getInsts] {
    if {$candidate eq $inst || ![string match SDFH* [[$candidate getMaster] getName]]} {
      continue
    }
    if {[[$candidate findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    lassign [centre $candidate] candidate_x candidate_y
    set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    if {[clock_port_of $candidate] ne $port} {
      continue
    }
    set best $candidate
    set best_distance $distance
  }
  if {$best eq ""} {
    error "eco: no flip-flop of $port near [$inst getName]"
  }
  return $best
}

set new_flops [list $event_flop clk $event_sibling $snapshot_flop clk $snapshot_sibling $sticky_flop reg_clk $sticky_sibling]
foreach {flop port sibling} $new_flops {
  lassign [centre $sibling] x y
  $flop setLocation $x $y
  $flop setOrient R0
  $flop setPlacementStatus PLACED
  lappend eco_cells $flop
}

foreach {flop port sibling} $new_flops {
  set previous [nearest_flop_of_clock $flop $port]
  [$flop findITerm CLK] connect [pin_net $previous CLK]
  [$flop findITerm SE] connect [pin_net $previous SE]
  lassign [scan_next [pin_net $previous QN]] found passed
  if {[llength $found] != 1} {
    error "eco: [$previous getName] reaches [llength $found] scan inputs"
  }
  set next_scan [lindex $found 0]
  set hop [$next_scan getNet]
  lappend touched_nets $hop
  $next_scan disconnect
  [$flop findITerm SI] connect $hop
  $next_scan connect [pin_net $flop QN]
  puts [format "eco: %s on %s, chain %s -> %s -> %s, leaf %s" [$flop getName] $port [$previous getName] \
    [$flop getName] [[$next_scan getInst] getName] [[pin_net $previous CLK] getName]]
  if {[clock_port_of $flop] ne $port || [clock_port_of [$next_scan getInst]] ne $port} {
    error "eco: the chain around [$flop getName] leaves $port"
  }
}
puts "eco: [llength $eco_cells] cells added"

# Clear fill where the new cells go
# Each new cell takes the nearest run of adjacent fill and decap cells that is wide enough,
# in its own row or the rows next to it, so that only the cells under it are removed and
# the refill adds at most a few cells. Every start cell is then locked, so that only the
# new cells are legalized.
proc is_fill {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

# Fill cells of each row, in order of x
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    set box [$inst getBBox]
    dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
dict for {row_y cells} $fill_rows {
  dict set fill_rows $row_y [lsort -integer -index 0 $cells]
}
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Nearest run of adjacent fill at least as wide as the cell, as {row x first last}
proc nearest_fill_run {x y width rows_away} {
  global fill_rows row_height
  set best {}
  set best_distance 0
  set row_y [expr {$y - $y % $row_height}]
  for {set step -$rows_away} {$step <= $rows_away} {incr step} {
    set this_row [expr {$row_y + $step * $row_height}]
    if {![dict exists $fill_rows $this_row]} {
      continue
    }
    set cells [dict get $fill_rows $this_row]
    set count [llength $cells]
    for {set first 0} {$first < $count} {incr first} {
      set run_start [lindex $cells $first 0]
      set run_end [lindex $cells $first 1]
      set last $first
      while {$run_end - $run_start < $width && $last + 1 < $count && [lindex $cells [expr {$last + 1}] 0] == $run_end} {
        incr last
        set run_end [lindex $cells $last 1]
      }
      if {$run_end - $run_start < $width} {
        continue
      }
      set distance [expr {abs($run_start + $width / 2 - $x) + abs($this_row - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $this_row $run_start $first $last]
        set best_distance $distance
      }
    }
  }
  return $best
}

set removed_fill {}
foreach inst $eco_cells {
  lassign [centre $inst] x y
  set width [[$inst getMaster] getWidth]
  set run {}
  for {set rows_away 1} {$run eq "" && $rows_away <= 64} {set rows_away [expr {$rows_away * 2}]} {
    set run [nearest_fill_run $x $y $width $rows_away]
  }
  if {$run eq ""} {
    error "eco: no free run for [$inst getName]"
  }
  lassign $run run_row run_x first last
  set cells [dict get $fill_rows $run_row]
  foreach cell [lrange $cells $first $last] {
    set name [lindex $cell 2]
    lappend removed_fill $name
    odb::dbInst_destroy [$block findInst $name]
  }
  dict set fill_rows $run_row [lreplace $cells $first $last]
  $inst setOrient [dict get $row_orient $run_row]
  $inst setLocation $run_x $run_row
}
puts "eco: [llength $removed_fill] fill and decap cells removed"
set fill_report [open $build/reports/eco_removed_fill.txt w]
puts $fill_report [join [lsort $removed_fill] \n]
close $fill_report

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && ![$inst isFixed] && [lsearch -exact $eco_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name entry} $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex $entry 0]
  }
}
check_placement -verbose

# Refill
filler_placement [filler_masters]
check_placement -verbose
global_connect
check_supplies

# Report the new cells
set moved 0
set resized 0
dict for {name entry} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [is_fill $inst]} {
    continue
  }
  lassign $entry status master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    incr moved
  }
}
set cell_report [open $build/reports/eco_cells.txt w]
foreach inst $eco_cells {
  set box [$inst getBBox]
  puts $cell_report [format "%-40s %-22s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
close $cell_report
puts "eco: start cells moved $moved, resized $resized"
if {$moved || $resized} {
  error "eco: start cells changed"
}

# Route the changed nets
# Every net on a new cell, and every net that lost or gained a pin, loses its wires.
foreach inst $eco_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend touched_nets $net
    }
  }
}
set routed_nets [dict create]
foreach net $touched_nets {
  dict set routed_nets [$net getName] $net
}
set removed_wires 0
dict for {name net} $routed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed_wires
  }
}
puts "eco: wires of $removed_wires of [dict size $routed_nets] touched nets removed"
set net_report [open $build/reports/eco_nets.txt w]
puts $net_report [join [lsort [dict keys $routed_nets]] \n]
close $net_report

global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
detailed_route -output_drc $build/reports/eco_drt_violations.rpt -output_maze $build/reports/eco_maze.log \
  -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations routing violations left"
puts "eco: [rename_nets_apart] nets renamed apart from instances"

# Write the layout and netlist, then extract
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [physical_masters] $build/6_final.v
extract_spef $build/6_final.spef $corners

# Report timing, the new cells' paths and the picture
report_corner_slack $build/reports/6_final_timing.rpt $corners
report_stage_area $build/reports/6_final_area.rpt
set path_report $build/reports/eco_paths.rpt
foreach corner $corners {
  foreach inst $eco_cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      report_checks -corner $corner -path_delay max -to [get_pins [$inst getName]/D] -format full_clock_expanded >> $path_report
      report_checks -corner $corner -path_delay min -to [get_pins [$inst getName]/D] -format full_clock_expanded >> $path_report
    }
  }
  foreach bit {1 2 3 4 5 6 8} {
    set flop [dict get $read_flops $bit]
    report_checks -corner $corner -path_delay max -to [get_pins [$flop getName]/D] >> $path_report
    report_checks -corner $corner -path_delay min -to [get_pins [$flop getName]/D] >> $path_report
  }
}
save_top_picture $build/reports/6_final.png
save_eco_pictures $build/reports $eco_cells
set electrical [eco_electrical_violations]
puts "eco: $electrical slew and capacitance violations"
if {$violations > 0 || $electrical > 0} {
  error "eco: $violations routing and $electrical slew and capacitance violations left"
}
