# fpa_top design queries

set top_sram_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
set top_sram_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# Read the slow corner's Liberty of the cells, tiles and SRAMs
proc read_top_liberty {} {
  global top_sram_lib
  read_asap7_liberty SS
  read_liberty $::env(TILE_SLOW_LIB)
  read_liberty $top_sram_lib
}

# Return the instances of one master, sorted by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Return the instance that drives a pin, looking through buffers
proc driver_of {inst pin_name} {
  set net [[$inst findITerm $pin_name] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [$driver getMaster]
    if {[$master isBlock] || ![string match BUF* [$master getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# Order the tiles along the list chain, from the one that the top drives
proc tile_chain_order {} {
  set tiles [instances_of fpa_tile]
  set next [dict create]
  set heads {}
  foreach tile $tiles {
    set source [driver_of $tile list_in_valid]
    if {$source ne "NULL" && [[$source getMaster] getName] eq "fpa_tile"} {
      dict set next [$source getName] $tile
    } else {
      lappend heads $tile
    }
  }
  if {[llength $heads] != 1} {
    error "the list chain has [llength $heads] starting tiles"
  }
  set order $heads
  while {[dict exists $next [[lindex $order end] getName]]} {
    lappend order [dict get $next [[lindex $order end] getName]]
  }
  if {[llength $order] != [llength $tiles]} {
    error "the list chain reaches [llength $order] of [llength $tiles] tiles"
  }
  return $order
}

# Return the names of the block pins that match any of the patterns
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Place the block pins by edge, next to the macros that they serve
# The west link enters below the SRAM column at the height of tile 0, and the east link
# leaves at the height of tile 11. The register port sits above the register block in the
# west strip, resets and scan above the tile array, and clk above its middle, where the
# tree that reaches the twelve tile clock pins starts.
proc place_block_pins {} {
  global top_pin_edge_margin top_pin_layer_horizontal top_pin_layer_vertical
  set tiles [tile_chain_order]
  set first [[lindex $tiles 0] getBBox]
  set last [[lindex $tiles end] getBBox]
  set sram_bottom [tcl::mathfunc::min {*}[lmap sram [instances_of fakeram_256x128] {[$sram getBBox] yMin}]]
  set array_left [tcl::mathfunc::min {*}[lmap tile $tiles {[$tile getBBox] xMin}]]
  set array_right [tcl::mathfunc::max {*}[lmap tile $tiles {[$tile getBBox] xMax}]]
  set core [[ord::get_db_block] getCoreArea]
  set margin [ord::microns_to_dbu $top_pin_edge_margin]

  set low [expr {[$first yMin] + $margin}]
  set high [expr {min($sram_bottom, [$first yMax]) - 2 * $margin}]
  set_io_pin_constraint -pin_names [ports_matching {west_*}] -region [edge_range left $low $high]

  set low [expr {[$last yMin] + $margin}]
  set high [expr {[$last yMax] - $margin}]
  set_io_pin_constraint -pin_names [ports_matching {east_*}] -region [edge_range right $low $high]

  set_io_pin_constraint -pin_names [ports_matching {reg_*}] \
    -region [edge_range top [$core xMin] [expr {$array_left - $margin}]]
  set_io_pin_constraint -pin_names [ports_matching {rst_n scan_*}] \
    -region [edge_range top $array_left $array_right]
  set middle [expr {($array_left + $array_right) / 2}]
  set_io_pin_constraint -pin_names clk \
    -region [edge_range top [expr {$middle - $margin}] [expr {$middle + $margin}]]

  place_pins -hor_layers $top_pin_layer_horizontal -ver_layers $top_pin_layer_vertical \
    -min_distance 2 -min_distance_in_tracks
}

proc edge_range {edge low high} {
  format "%s:%.3f-%.3f" $edge [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]
}
