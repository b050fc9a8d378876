source $::env(FLOW_DIR)/common/load.tcl
read_physical_libraries
read_lef $::env(LANE_LEF)
read_def $::env(PICTURE_DEF)

proc draw {} {
  # PLACEMENT
  # Supply wires and the M7 blockages cover the whole die, so they are left
  # out of the picture.
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)

  # ROUTED LAYOUT
  # The whole die with its wires, and the band's register files with their
  # supply straps up to M7.
  if {[info exists ::env(ROUTE_PNG)]} {
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/*" visible true
    save_image -width $::env(PICTURE_WIDTH) $::env(ROUTE_PNG)
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    save_image -area $::env(BAND_AREA) -width $::env(PICTURE_WIDTH) $::env(BAND_PNG)
  }

  # CONGESTION
  if {[info exists ::env(CONGESTION_PNG)]} {
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    gui::set_heatmap RUDY ShowLegend 1
    gui::set_heatmap RUDY rebuild
    save_image -width $::env(PICTURE_WIDTH) $::env(CONGESTION_PNG)
  }
}

gui::show draw false
