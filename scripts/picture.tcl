source [file join [file dirname [file normalize [info script]]] read_layout.tcl]

# PICTURE
# Placed cells, macros, pins and the supply straps; routing is left out to keep the picture legible.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Instances/*" visible true
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
