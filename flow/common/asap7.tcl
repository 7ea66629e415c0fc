# ASAP7 views and settings

set asap7_dir $::env(FLOW_HOME)/platforms/asap7
set asap7_site asap7sc7p5t
set asap7_row_height 0.270
set asap7_site_width 0.054
set asap7_tap_cell TAPCELL_ASAP7_75t_L
set asap7_tie_low TIELOx1_ASAP7_75t_L/L
set asap7_tie_high TIEHIx1_ASAP7_75t_L/H

# LVT is the first flavour and gives flip-flops, taps and clock buffers.
set asap7_flavours {LVT SLVT}

proc read_asap7_lefs {} {
  global asap7_dir
  read_lef $asap7_dir/lef/asap7_tech_1x_201209.lef
  read_lef $asap7_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $asap7_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

# Read Liberty for one corner (SS, TT, FF) or define several corners at once.
proc read_asap7_liberty {corners} {
  global asap7_dir asap7_flavours
  source $asap7_dir/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    foreach flavour $asap7_flavours {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        set lib [glob $asap7_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
        if {[llength $corners] > 1} {
          read_liberty -corner $corner $lib
        } else {
          read_liberty $lib
        }
      }
    }
  }
}

# Keep repair away from the cells that synthesis was barred from.
proc set_asap7_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
}

# Repair timing with the LVT delay cells free
# The platform's *xp* pattern bars the HB delay cells along with the weak gates. At FF
# a BUFx2 adds about 14 ps and an HB4xp67 about 34 ps for 1.4 times the area, so a
# hold miss of 50 ps takes two cells in place of four. They are freed only while
# timing is repaired, so that slew repair never picks them, and only in LVT, so that
# the SLVT share stays put.
set asap7_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc repair_timing_with_delay_cells {args} {
  global asap7_delay_cells
  unset_dont_use [get_lib_cells $asap7_delay_cells]
  repair_timing {*}$args
  set_dont_use [get_lib_cells $asap7_delay_cells]
}

proc set_asap7_wire_rc {} {
  global asap7_dir
  source $asap7_dir/setRC.tcl
}

# Tracks on M1 to M6 only, so that no router can reach a higher layer.
proc make_asap7_tracks {} {
  make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
  foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
  }
  make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
  make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
  make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
  make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
}

# Pin tracks: offset and pitch across the layer's direction, and the pin's
# width and length. M4 runs east-west and M5 north-south.
array set asap7_pin_track {
  M4 {0.012 0.048 0.024 0.192}
  M5 {0.012 0.048 0.024 0.192}
}

# Swap every cell of one flavour for its twin of another (same footprint and pins).
proc swap_asap7_flavour {from to} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_$from $name]} {
      continue
    }
    set twin [$db findMaster [regsub {_[A-Z]+$} $name _$to]]
    if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
      error "no $to twin for $name"
    }
    incr swapped
  }
  return $swapped
}
