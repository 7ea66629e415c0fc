# fpa_top scan flip-flops

source flow/common/scan.tcl
set build $::env(DESIGN_BUILD)

read_db $build/2_1_floorplan.odb

# Swap the top's own flip-flops
set swapped [scan_swap_flops scan_en]
if {$swapped == 0} {
  error "scan: no flip-flop was swapped"
}

# Check that no plain flip-flop is left
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    error "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}

write_db $build/2_2_scan_insert.odb
