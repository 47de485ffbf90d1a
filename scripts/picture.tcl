source [file join [file dirname [file normalize [info script]]] read_layout.tcl]

# PICTURE
# Cells, macros and keep-outs. Wires, supply straps and fill cells are left out to keep the picture
# legible; display controls work only through save_image in a session without a window.
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURE)
