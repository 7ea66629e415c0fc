# fpa_top clock tree

source flow/common/asap7.tcl
source flow/common/reports.tcl
source flow/common/backend.tcl
source flow/common/clock_tree.tcl
source flow/common/scan_restitch.tcl
source flow/top/settings.tcl
source flow/top/queries.tcl
source flow/top/reports.tcl
source flow/top/clock_tree.tcl
set build $::env(DESIGN_BUILD)
set corners {SS FF}

# Load both corners
read_top_corners $corners
read_db $build/3_place.odb
read_sdc $::env(DESIGN_SDC)
set_asap7_dont_use
set_routing_layers -signal $top_min_routing_layer-$top_max_routing_layer \
  -clock $top_min_clock_layer-$top_max_routing_layer
set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, and M5 has 19.
set_asap7_wire_rc
set_wire_rc -clock -layer M5

# Sort the loads of clk
set port_net [[$block findBTerm clk] getNet]
set tile_pins {}
set register_pins {west {} east {}}
set middle [ord::dbu_to_microns [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]]
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "fpa_tile"} {
    lappend tile_pins $iterm
  } elseif {[lindex [centre_of [[$iterm getInst] getBBox]] 0] < $middle} {
    dict lappend register_pins west $iterm
  } else {
    dict lappend register_pins east $iterm
  }
}
puts "clock tree: [llength $tile_pins] tile pins, [llength [dict get $register_pins west]] west\
  and [llength [dict get $register_pins east]] east register pins"

# Buffer the port
lassign [centre_of [[$block findBTerm clk] getBBox]] port_x port_y
set root_net [clock_net clk_root]
add_clock_buffer clk_root_buffer $top_tile_drive_buffer $port_x [expr {$port_y - 3.0}] $port_net $root_net

# Build the tile tree
# Each row gets a buffer at the array's centre line in the channel above its pins, and
# each pair of neighbouring tiles a buffer midway between their pins, so every branch of
# a row is symmetric. The centre buffers, one for each row, stand at the middle row's
# height, level with its row buffer and equally far from the outer two. The middle row's
# branch lacks that wire, so it gets two matching buffers instead, sized below.
set rows {}
foreach iterm $tile_pins {
  lassign [centre_of [$iterm getBBox]] x y
  dict lappend rows [format %.0f $y] [list $x $iterm]
}
set row_keys [lsort -real [dict keys $rows]]
if {[llength $row_keys] != 3} {
  error "clock tree: the tile pins stand in [llength $row_keys] rows, 3 expected"
}
set xs [lmap item $tile_pins {lindex [centre_of [$item getBBox]] 0}]
set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set row_height {}
foreach key $row_keys {
  lappend row_height [expr {$key + $top_channel / 2}]
}
foreach row {0 1 2} {
  set centre_net($row) [clock_net clk_tile_centre_$row]
  add_clock_buffer clk_tile_centre_$row $top_tile_drive_buffer $centre_x [lindex $row_height 1] \
    $root_net $centre_net($row)
}
set match_net $centre_net(1)
set matches {}
foreach index {0 1} {
  set input $match_net
  set match_net [clock_net clk_tile_match_$index]
  lappend matches [add_clock_buffer clk_tile_match_$index $top_tile_tree_buffer $centre_x \
    [lindex $row_height 1] $input $match_net]
}
foreach key $row_keys y $row_height row {0 1 2} {
  set row_net [clock_net clk_tile_row_$row]
  add_clock_buffer clk_tile_row_$row $top_tile_tree_buffer $centre_x $y \
    [expr {$row == 1 ? $match_net : $centre_net($row)}] $row_net
  set members [lsort -real -index 0 [dict get $rows $key]]
  foreach {first second} $members pair {0 1} {
    set pair_net [clock_net clk_tile_row_${row}_$pair]
    set x [expr {([lindex $first 0] + [lindex $second 0]) / 2}]
    add_clock_buffer clk_tile_row_${row}_$pair $top_tile_drive_buffer $x $y $row_net $pair_net
    foreach member [list $first $second] {
      set iterm [lindex $member 1]
      $iterm disconnect
      $iterm connect $pair_net
    }
  }
}

# Start a head buffer for the registers of each side
# The builder moves each head to the middle of its registers. A feed buffer beside the root
# drives the wire to it, so the root's own net stays short and the tile tree keeps its timing.
dict for {side pins} $register_pins {
  set feed_net [clock_net clk_feed_$side]
  add_clock_buffer clk_feed_$side $top_clock_buffer $port_x [expr {$port_y - 6.0}] $root_net $feed_net
  set head_net [clock_net clk_registers_$side]
  set heads($side) [add_clock_buffer clk_registers_$side $top_clock_buffer $port_x [expr {$port_y - 6.0}] \
    $feed_net $head_net]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $head_net
  }
}
detailed_placement
set_propagated_clock [all_clocks]

# Size the match buffers and the outer rows' buffers
# The match buffers are tried in every size at SS, then the two outer row buffers together,
# and each time the size that gives the least spread of the row means is kept. The middle
# row's mean counts with an offset, because extraction after routing finds it later than
# placement estimates do. The tile tree is then legalized and fixed, so that later
# legalization moves none of its buffers.
set row_of_tile {}
foreach key $row_keys row {0 1 2} {
  foreach member [dict get $rows $key] {
    dict set row_of_tile [plain_name [[lindex $member 1] getInst]] $row
  }
}
estimate_parasitics -placement
set outer_rows [list [$block findInst clk_tile_row_0] [$block findInst clk_tile_row_2]]
foreach buffers [list $matches $outer_rows] {
  set best {}
  foreach master $top_match_sizes {
    foreach buffer $buffers {
      $buffer swapMaster [[ord::get_db] findMaster $master]
    }
    estimate_parasitics -placement
    set row_means [group_means clk $row_of_tile SS]
    dict set row_means 1 [expr {[dict get $row_means 1] + $top_middle_row_offset}]
    set means [dict values $row_means]
    set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
    if {![llength $best] || $spread < [lindex $best 1]} {
      set best [list $master $spread $means]
    }
  }
  foreach buffer $buffers {
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  }
  estimate_parasitics -placement
  puts [format "clock tree: %s are %s, row means %s ps, spread %.1f ps" [lmap buffer $buffers {$buffer getName}] \
    [lindex $best 0] [lmap mean [lindex $best 2] {format %.1f $mean}] [lindex $best 1]]
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_tile_* [$inst getName]] || [string match clk_root_buffer [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Take the SRAM clock pins off their gates
# Off the net, each clock gate is a plain sink of the register tree, and its SRAM is hung
# on it again after the build.
set sram_clocks {}
foreach sram [instances_of fakeram_256x128] {
  set pin [$sram findITerm clk]
  lappend sram_clocks $pin [$pin getNet]
  $pin disconnect
}

# Strengthen the SRAM clock gates
# Each gate drives an SRAM clock pin of 25 fF, which the smallest gate reaches about 170 ps
# after the registers at SS.
foreach {pin net} $sram_clocks {
  [[$net getFirstOutput] getInst] swapMaster [[ord::get_db] findMaster $top_sram_gate]
}

# Build the register trees
# Leaves of the builder's default clusters reached 164 ps of clock slew at TT (run
# top-signoff-1) against 60 ps, so the leaves are kept small.
repair_clock_inverters
clock_tree_synthesis -root_buf $top_clock_buffer -buf_list $top_clock_buffer -no_insertion_delay \
  -sink_clustering_enable -sink_clustering_size $top_cluster_size \
  -sink_clustering_max_diameter $top_cluster_diameter \
  -clk_nets [list clk_registers_west clk_registers_east reg_clk]
foreach {pin net} $sram_clocks {
  $pin connect $net
}

# Repeat the wires from the feeds to the heads
dict for {side pins} $register_pins {
  set length [repeat_wire [$block findNet clk_feed_$side] $top_feed_repeaters $top_clock_buffer]
  puts [format "clock tree: %.0f um from the root to the %s head, %d repeaters" $length $side $top_feed_repeaters]
}
detailed_placement
set_propagated_clock [all_clocks]

# Balance the leaves of each register tree
# The builder left the west tree's leaves 108 ps apart at SS on a 50 by 255 um sink region
# (run top-pv-1), more than the compute domain's whole skew budget across the hierarchy.
# Leaves that the builder hung on a branch buffer 160 um away were 20 ps later once extracted
# than global routing estimated (run top-final-2), which left a scan hop at -1.4 ps of hold,
# so such leaves move to the nearest buffer of that level first.
dict for {side pins} $register_pins {
  puts "clock tree: [rehang_far_leaves $heads($side) $top_leaf_max_wire] $side leaves hung on a nearer buffer"
  puts "clock tree: [split_mixed_leaves $heads($side) $top_clock_buffer] $side buffers gave their registers a leaf"
  set delayed [balance_leaves_at_corners clk [list $heads($side)] $corners $top_delay_cells $top_leaf_tolerance \
    $top_leaf_delay_limit]
  puts "clock tree: $delayed delay cells put in front of the $side leaves"
}
detailed_placement

# Delay each register tree to the tile registers' arrival
# The tile's registers are clocked at the pins' mean arrival plus the tile's own insertion.
set groups {}
foreach item $tile_pins {
  dict set groups [plain_name [$item getInst]] tiles
}
dict for {side pins} $register_pins {
  foreach iterm $pins {
    dict set groups [plain_name [$iterm getInst]] $side
  }
}
estimate_parasitics -placement
set dues {}
foreach corner $corners {
  lappend dues $corner [expr {[dict get [group_means clk $groups $corner] tiles] + [tile_insertion $corner]}]
}
puts "clock tree: tile registers due at $dues ps"
delay_head_to $heads(west) $groups west $dues $top_delay_cells $top_delay_limit

# Delay the east registers to the west registers' arrival
# They share the top's paths, so their own skew counts before their offset from the tiles.
set dues {}
foreach corner $corners {
  lappend dues $corner [expr {[dict get [group_means clk $groups $corner] west] + [dict get $top_east_offset $corner]}]
}
delay_head_to $heads(east) $groups east $dues $top_delay_cells $top_delay_limit
detailed_placement
estimate_parasitics -placement
report_top_clock_tree $build/reports/4_cts_tree_built.rpt $corners

# Restitch the top's own scan chains along the leaves
# Stitched by location before the tree, the hops between leaves took 1,133 of the top's
# 3,241 hold buffers of release 1.0 (hold breakdown of run release-1.0).
lassign [scan_restitch_by_leaf [dict values $top_scan_chains] scan_in scan_out] before after
puts "scan: hops between leaves $before before restitching, $after after"

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)

# Time the scan enable as the shift mode does: 5 ns inside the top after the
# functional 588 ps outside it
time_scan_enable 5588

# Keep repair off the hops between tiles
# A hop joins two tile pins of one row across a channel. The receiving tile carries the
# hop's hold buffers, so none may be added in the channel. The turns between rows run
# through the strips and are repaired there.
set hops 0
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] < 2} {
    continue
  }
  set rows_of_net {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "fpa_tile"} {
      set rows_of_net {}
      break
    }
    dict set rows_of_net [[$inst getBBox] yMin] 1
  }
  if {[dict size $rows_of_net] == 1} {
    $net setDoNotTouch 1
    incr hops
  }
}
puts "repair: $hops hop nets between tiles left alone"

# Repair setup and hold at both corners
estimate_parasitics -placement
report_corner_slack $build/reports/4_cts_pre_repair.rpt $corners
set hold_before [count_insts hold*]
repair_timing_with_delay_cells -setup -hold -setup_margin $top_setup_margin -hold_margin $top_hold_margin -verbose
puts "repair: [expr {[count_insts hold*] - $hold_before}] hold buffers inserted"

# Legalize
# Cells keep the orientation of their row. optimize_mirroring flipped a different few cells
# from one run to the next on the same database (the top's clock tree stage in runs det-a,
# det-b and release-1.0), and the layouts then parted at global route.
detailed_placement
check_placement -verbose
global_connect
check_supplies

# Report the tree, timing at SS and FF, and the channels
estimate_parasitics -placement
report_top_clock_tree $build/reports/4_cts_tree.rpt $corners
report_corner_slack $build/reports/4_cts_timing.rpt $corners
report_stage_area $build/reports/4_cts_area.rpt
puts "area: hold_buffers [count_insts hold*] in_channels [count_in_channels hold*]"

write_db $build/4_cts.odb
save_top_picture $build/reports/4_cts.png
