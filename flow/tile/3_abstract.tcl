# fpa_tile abstract of the placed tile

source flow/common/asap7.tcl
set build $::env(DESIGN_BUILD)
set corner $::env(VIEW_CORNER)
set views $build/placed_views
file mkdir $views

# Load one corner only, so the model carries that corner's delays alone
read_asap7_liberty $corner
read_db $build/3_place.odb
set_asap7_wire_rc
estimate_parasitics -placement

# Read the constraints without driving cells, which write_timing_model would
# otherwise count into every arc.
set sdc_text [read [open $::env(DESIGN_SDC)]]
set stripped [file join /tmp fpa_tile_abstract_[pid].sdc]
set out [open $stripped w]
puts $out [regsub -all -line {^set_driving_cell.*$} $sdc_text {}]
close $out
read_sdc $stripped
file delete $stripped

# Free the scan enable, as for the final views
unset_case_analysis [get_ports scan_en]

# Write the views
write_timing_model -library_name fpa_tile_[string tolower $corner] $views/fpa_tile_[string tolower $corner].lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/fpa_tile.lef
}
