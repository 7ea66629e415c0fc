# Hold-repair cells by the class of the endpoint that they delay
#
# Usage: LEVEL=tile|top DB=layout.odb SPEF=layout.spef SDC=constraints REPORT=file
#        (top: TILE_FAST_LIB as well) openroad -exit scripts/hold_breakdown.tcl
#
# A hold-repair cell is one whose name starts with "hold". From each such cell the
# script follows the net forward through further repair cells to the pins that the
# chain delays, and backward to the cell or port that drives the chain. The chain is
# put in the first class that applies:
#   ports          an output port, or a chain that starts at an input port other
#                  than the chain and scan inputs
#   SRAM pins      an SRAM input
#   tile inputs    an input of a tile (top only)
#   chain inputs   a chain that starts at list_in, tgt_in or res_in (tile only)
#   scan inputs    a chain that starts at scan_in
#   scan hops      a scan input of a flip-flop, driven by a flip-flop
#   register file  a flip-flop of u_regfile
#   internal       every other path
# Each cell's delay is the mean of its rise and fall arcs at FF on the extracted
# parasitics, without derate. The script stops on a repair cell whose chain reaches
# no pin, or whose delay is not known.

source flow/common/asap7.tcl
set level $::env(LEVEL)
if {$level eq "top"} {
  source flow/top/settings.tcl
  source flow/top/queries.tcl
  set ::env(DESIGN_BUILD) [file dirname $::env(DB)]
  read_top_corners FF
} elseif {$level eq "tile"} {
  read_asap7_liberty FF
} else {
  error "hold breakdown: LEVEL is tile or top, not $level"
}
read_db $::env(DB)
set repair_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  incr repair_cells [string match hold* [$inst getName]]
}
if {$repair_cells == 0} {
  error "hold breakdown: no hold-repair cell in $::env(DB)"
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set block [ord::get_db_block]

proc is_repair {inst} {
  string match hold* [$inst getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return {}
}

proc cell_pins {inst} {
  set in NULL
  set out NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set in $iterm
    } elseif {[$iterm isOutputSignal]} {
      set out $iterm
    }
  }
  return [list $in $out]
}

# The first cell or port of the chain that holds a repair cell
proc chain_root {inst} {
  while 1 {
    lassign [cell_pins $inst] in out
    set found [driver_of [$in getNet]]
    if {$found eq ""} {
      error "hold breakdown: net [[$in getNet] getName] at [$inst getName] has no driver"
    }
    lassign $found kind term
    if {$kind eq "inst" && [is_repair [$term getInst]]} {
      set inst [$term getInst]
      continue
    }
    return $found
  }
}

# The pins and ports that a repair cell's output reaches through repair cells
proc chain_sinks {inst} {
  set sinks {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    lassign [cell_pins $current] in out
    set net [$out getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_repair [$iterm getInst]]} {
        lappend pending [$iterm getInst]
      } else {
        lappend sinks [list inst $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend sinks [list port $bterm]
    }
  }
  return $sinks
}

proc sink_class {level root sink} {
  lassign $root root_kind root_term
  lassign $sink kind term
  if {$kind eq "port"} {
    return ports
  }
  set inst [$term getInst]
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    return "SRAM pins"
  }
  if {$master eq "fpa_tile"} {
    return "tile inputs"
  }
  if {$root_kind eq "port"} {
    set port [$root_term getName]
    if {$level eq "tile" && [regexp {^(list_in|tgt_in|res_in)_} $port]} {
      return "chain inputs"
    }
    if {[string match scan_in* $port]} {
      return "scan inputs"
    }
    return ports
  }
  if {[[$term getMTerm] getName] eq "SI"} {
    return "scan hops"
  }
  if {[string match *u_regfile* [$inst getName]]} {
    return "register file"
  }
  return internal
}

set classes {ports "SRAM pins" "tile inputs" "chain inputs" "scan inputs" "scan hops" "register file" internal}
foreach class $classes {
  set cells($class) 0
  set delay($class) 0.0
  set endpoints($class) {}
}

# Mean of the rise and fall arc delay of a repair cell at FF, without derate
proc arc_delay {inst} {
  set name [$inst getName]
  lassign [cell_pins $inst] in out
  set edge [get_timing_edges -from [get_pins $name/[[$in getMTerm] getName]] \
              -to [get_pins $name/[[$out getMTerm] getName]]]
  set rise [get_property $edge delay_min_rise]
  set fall [get_property $edge delay_min_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]
      || abs($rise) > 1e6 || abs($fall) > 1e6} {
    error "hold breakdown: no delay through $name ($rise, $fall)"
  }
  return [expr {($rise + $fall) / 2.0}]
}

set total 0
foreach inst [$block getInsts] {
  if {![is_repair $inst] || [[$inst getMaster] isSequential]} {
    continue
  }
  incr total
  set root [chain_root $inst]
  set sinks [chain_sinks $inst]
  if {![llength $sinks]} {
    error "hold breakdown: [$inst getName] reaches no pin"
  }
  set best ""
  foreach sink $sinks {
    set class [sink_class $level $root $sink]
    if {$best eq "" || [lsearch $classes $class] < [lsearch $classes $best]} {
      set best $class
    }
    lassign $sink kind term
    lappend endpoints($class) [expr {$kind eq "port" ? [$term getName] : "[[$term getInst] getName]/[[$term getMTerm] getName]"}]
  }
  incr cells($best)
  set delay($best) [expr {$delay($best) + [arc_delay $inst]}]
}

set channel [open $::env(REPORT) w]
puts $channel "# Hold-repair cells of $level by endpoint class, at FF on [file tail $::env(SPEF)]"
puts $channel "# Generated by scripts/hold_breakdown.tcl from $::env(DB)"
puts $channel [format "%-14s %6s %10s %9s %10s" class cells delay_ps endpoints ps_per_end]
set summed 0
foreach class $classes {
  set ends [llength [lsort -unique $endpoints($class)]]
  set per [expr {$ends ? $delay($class) / $ends : 0.0}]
  puts $channel [format "%-14s %6d %10.1f %9d %10.1f" $class $cells($class) $delay($class) $ends $per]
  incr summed $cells($class)
}
puts $channel [format "%-14s %6d" total $summed]
close $channel
puts "hold breakdown: $summed repair cells of $level classified, report $::env(REPORT)"
