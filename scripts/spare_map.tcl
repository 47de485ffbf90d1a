source [file join [file dirname [file normalize [info script]]] read_layout.tcl]

# SPARE CELLS
# Highlights need the GUI, so this picture runs it offscreen; a run without it would draw no spares
# and still write the picture.
if {![gui::enabled]} {
  error "spare_map: highlights need the GUI (openroad -gui)"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clusters {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(c\d+)_} [$inst getName] -> cluster]} continue
  gui::highlight_inst [$inst getName] 4
  set box [$inst getBBox]
  dict lappend clusters $cluster [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
if {![dict size $clusters]} {
  error "spare_map: no spare cells in $::env(LAYOUT_DEF)"
}

# CLUSTER NAMES
dict for {cluster centres} $clusters {
  set x [expr {[tcl::mathop::+ {*}[lmap centre $centres { lindex $centre 0 }]] / [llength $centres]}]
  set y [expr {[tcl::mathop::+ {*}[lmap centre $centres { lindex $centre 1 }]] / [llength $centres]}]
  add_label -position [list [expr {$x + 14}] $y] -anchor "left center" -color white -size 8 $cluster
}
puts "spare_map: [dict size $clusters] clusters, [llength [concat {*}[dict values $clusters]]] cells"

# PICTURE
# As the layout picture, with the spares outlined in red. With the GUI running, save_image writes
# nothing unless it is given the area.
set die [$block getDieArea]
set margin [expr {10 * $dbu}]
save_image -width $::env(PICTURE_WIDTH) \
  -area [lmap value [list [expr {[$die xMin] - $margin}] [expr {[$die yMin] - $margin}] \
    [expr {[$die xMax] + $margin}] [expr {[$die yMax] + $margin}]] { expr {$value / double($dbu)} }] \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
  error "spare_map: $::env(PICTURE) was not written"
}
