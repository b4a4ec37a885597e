# Layout pictures

read_db $::env(CHINOOK_DB)

proc save_views {prefix} {
  # show cells, macros, pads and blockages without the supply wires
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1000 ${prefix}_layout.png
  puts "save_images: ${prefix}_layout.png"

  # show the signal wiring of a routed database
  if {[info exists ::env(CHINOOK_ROUTED)] && $::env(CHINOOK_ROUTED)} {
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    save_image -width 1000 ${prefix}_routed.png
    puts "save_images: ${prefix}_routed.png"
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
  }

  # show the congestion estimate from the placed pins
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  gui::set_heatmap RUDY ShowLegend 1
  save_image -width 1000 ${prefix}_rudy.png
  puts "save_images: ${prefix}_rudy.png"
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible false

  # show the supply grid alone
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  save_image -width 1000 ${prefix}_grid.png
  puts "save_images: ${prefix}_grid.png"
}

# draw in an offscreen window
# save_image fails in a batch session, so the views are drawn by the window.
gui::show "save_views $::env(CHINOOK_IMAGES)" false
