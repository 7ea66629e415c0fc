# Pictures of the ECO'd top

# Draw the top and two close-ups with the new cells highlighted
proc save_eco_pictures {directory cells} {
  if {![gui::supported]} {
    error "save_eco_pictures: this OpenROAD has no GUI"
  }
  gui::show [list draw_eco_pictures $directory $cells] false
  foreach name {6_final_eco.png 6_final_eco_west.png 6_final_eco_registers.png} {
    if {![file exists $directory/$name]} {
      error "save_eco_pictures: $directory/$name was not written"
    }
  }
}

proc draw_eco_pictures {directory cells} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true

  # Highlight the new cells and the nets they drive
  gui::clear_highlights -1
  foreach inst $cells {
    gui::highlight_inst [$inst getName] 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        gui::highlight_net [[$iterm getNet] getName] 1
      }
    }
  }
  gui::fit
  save_image -width 1000 $directory/6_final_eco.png

  # Show the west link end and the status and register block up close
  save_image -area {0 60 40 140} -width 800 $directory/6_final_eco_west.png
  save_image -area {25 360 45 421} -width 800 $directory/6_final_eco_registers.png
}
