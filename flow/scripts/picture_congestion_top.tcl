# Congestion picture of the placed top, global-route overflow drawn as markers
# over the macros and the M7 straps. Run with openroad -exit, PICTURE_DB,
# PICTURE_CONGESTION (the router's congestion report) and PICTURE_PNG set; the
# drawing needs the offscreen GUI, so it runs under gui::show.

gui::show {
  read_db $::env(PICTURE_DB)
  odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Congestion $::env(PICTURE_CONGESTION)
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/M7" visible true
  gui::select_marker_category Congestion
  gui::fit
  save_image -resolution 0.4 $::env(PICTURE_PNG)
} false
