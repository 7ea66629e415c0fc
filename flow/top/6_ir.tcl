# fpa_top static IR drop

source flow/common/asap7.tcl
source flow/top/settings.tcl
source flow/top/queries.tcl
set build $::env(DESIGN_BUILD)

read_top_corners TT
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
read_spef $build/6_final.spef
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Set the activity and the macros' power
# The tile's Liberty carries no power, so every tile draws the tile's own estimate, and each
# SRAM the 1.5 mW of the specification.
set_power_activity -input -activity $top_input_activity
foreach tile [instances_of fpa_tile] {
  set_pdnsim_inst_power -inst [$tile getName] -power [expr {1e-3 * $top_tile_power_mw}]
}
foreach sram [instances_of fakeram_256x128] {
  set_pdnsim_inst_power -inst [$sram getName] -power [expr {1e-3 * $top_sram_power_mw}]
}
report_power -digits 4
puts [format "power: %d tiles at %.1f mW and %d SRAMs at %.1f mW" [llength [instances_of fpa_tile]] \
  $top_tile_power_mw [llength [instances_of fakeram_256x128]] $top_sram_power_mw]

# Use the kit's sheet and cut resistances
# The platform gives M8 and M9 none, so they take M7's.
dict for {layer ohms} $top_layer_resistance {
  [$tech findLayer $layer] setResistance $ohms
}

# Feed each rail at its bumps alone
# The solver feeds a net over all its pins, so the M9 pins become plain straps and the bump
# points become the only pin.
foreach net_name {VDD VSS} index {0 1} {
  set net [$block findNet $net_name]
  set points [bump_sources $net_name $index]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set bpin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  set half [ord::microns_to_dbu 0.8]
  foreach point $points {
    lassign $point layer x y
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}]
  }
  $bpin setPlacementStatus FIRM
}

# Solve each rail
set_pdnsim_net_voltage -net VDD -voltage $top_supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
set report [open $build/reports/6_ir.rpt w]
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $build/reports/6_ir_$net_name.csv
  set channel [open $build/reports/6_ir_$net_name.csv]
  gets $channel
  set worst 0.0
  set where {}
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - ($net_name eq "VDD" ? $top_supply_volts : 0.0))}]
    if {$drop > $worst} {
      set worst $drop
      set where [lrange $fields 0 0]
    }
  }
  close $channel
  set line [format "%s worst_drop_mv %.2f worst_drop_pct %.2f at %s" $net_name [expr {1e3 * $worst}] \
    [expr {100 * $worst / $top_supply_volts}] $where]
  puts $report $line
  puts "ir: $line"
}
close $report
