# fpa_top clock tree picture

source flow/top/settings.tcl
source flow/top/queries.tcl
source flow/top/reports.tcl
set build $::env(DESIGN_BUILD)

read_db $build/6_final.odb

# Draw the compute clock's nets over the cells
proc draw_clock_picture {file} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::clear_highlights -1
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match *reg_clk* [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    set group [expr {$driver ne "NULL" && [string match *_delay_* [[$driver getInst] getName]] ? 1 : 0}]
    gui::highlight_net [$net getName] $group
  }
  gui::fit
  save_image -width 1000 $file
}

if {![gui::supported]} {
  error "clock picture: this OpenROAD has no GUI"
}
gui::show [list draw_clock_picture $build/reports/6_final_clock.png] false
if {![file exists $build/reports/6_final_clock.png]} {
  error "clock picture: $build/reports/6_final_clock.png was not written"
}
