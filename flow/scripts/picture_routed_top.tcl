# Picture of the routed top, for runs/pictures
# openroad -exit with PICTURE_DB and PICTURE_PNG set; the drawing needs the
# offscreen GUI, so it runs under gui::show.

gui::show {
  read_db $::env(PICTURE_DB)
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/M1" visible false
  gui::fit
  save_image -resolution 0.43 $::env(PICTURE_PNG)
} false
