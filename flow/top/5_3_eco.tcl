# fpa_top post-route ECO

source flow/common/asap7.tcl
source flow/common/reports.tcl
source flow/common/backend.tcl
source flow/common/eco.tcl
source flow/common/final.tcl
source flow/common/extract.tcl
source flow/common/clock_tree.tcl
source flow/top/settings.tcl
source flow/top/queries.tcl
source flow/top/reports.tcl
source flow/top/clock_tree.tcl
set build $::env(DESIGN_BUILD)
set corners {SS FF}

# Load both corners
read_top_corners $corners
read_db $build/5_2_drt.odb
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_asap7_dont_use
set_asap7_wire_rc

# Time the scan enable as the shift mode does: 5 ns inside the top after the
# functional 588 ps outside it
time_scan_enable 5588

# Set layers and capacity as at global route
set_routing_layers -signal $top_min_routing_layer-$top_max_routing_layer \
  -clock $top_min_clock_layer-$top_max_routing_layer
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# Time the routed layout
read_spef_corners $build/5_2_drt.spef $corners
report_corner_slack $build/reports/5_3_eco_routed.rpt $corners

# Delay the early register leaves, and repair what misses
# The tree stage balances the leaves on placement estimates, which put the leaves of the
# branch whose wires run 60 to 120 um 29 to 33 ps later at SS than extraction does, against
# 7 to 21 ps for the others, and left 32.9 ps of skew at SS (run r13a). The delay cells are
# chosen on the extracted layout and routed with the repair.
# The tile tree then gets a delay at its trunk, since extraction also finds the tile pins
# about 30 ps earlier against the top's registers than placement estimates (run r13a), which
# left the top's west pin registers late and -6.5 ps of flat hold at their inputs. Delay
# cells at each tile clock pin instead met the offsets but dropped VSS by 1.88% beside
# the cells in the channels (run tree-f).
set leaf_edits {
  set heads [lmap name {clk_registers_west clk_registers_east} {[ord::get_db_block] findInst $name}]
  set added [delay_early_leaves clk $heads $corners [lindex $top_delay_cells 0] $top_leaf_tolerance \
    $top_leaf_late 3]
  puts "clock tree: $added delay cells put in front of early leaves"
  set groups {}
  foreach inst [instances_of fpa_tile] {
    dict set groups [plain_name $inst] tiles
  }
  foreach head $heads {
    dict for {leaf registers} [tree_leaves $head] {
      foreach register $registers {
        dict set groups $register registers
      }
    }
  }
  delay_tile_trunk $groups $corners [lindex $top_delay_cells 1] $top_trunk_delay_cells
}
# Timing is repaired in the next stage, on this stage's extraction, since the new nets have
# no parasitics until they are routed and extracted, and the trunk's wire is long. The new
# nets carry their cells' names, and a net that shares a name with a cell loses its
# parasitics when the SPEF is read back, so they are renamed before the database is
# written and extracted.
eco_close $build $corners {puts "eco: [rename_nets_apart] nets renamed apart from instances"} $leaf_edits 0
report_top_clock_tree $build/reports/5_3_eco_tree.rpt $corners

# Report timing at SS and FF
report_corner_slack $build/reports/5_3_eco.rpt $corners
puts "area: hold_buffers [count_insts hold*] in_channels [count_in_channels hold*]"

save_top_picture $build/reports/5_3_eco.png
