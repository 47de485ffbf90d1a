source [file join [file dirname [file normalize [info script]]] read_layout.tcl]

# CHANGE
# The spare cells that a metal-only change used and the nets that it routed again, from the
# stage's report, highlighted on the changed layout. Highlights need the GUI.
if {![gui::enabled]} {
  error "eco_map: highlights need the GUI (openroad -gui)"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spares {}
set nets {}
set in_nets 0
set file [open $::env(ECO_REPORT)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\S+\s+[a-z0-9]+\s+(spare_c\d+_[a-z0-9]+_\d+)\s} $line -> spare]} { lappend spares $spare }
  if {$line eq "nets routed again"} { set in_nets 1; continue }
  if {$in_nets && [regexp {^  (\S+)$} $line -> net]} { lappend nets $net }
  if {$in_nets && $line eq ""} { set in_nets 0 }
}
close $file
if {![llength $spares] || ![llength $nets]} { error "eco_map: no spare or net in $::env(ECO_REPORT)" }

foreach net $nets {
  if {[string match spare_* $net]} continue
  if {[$block findNet $net] eq "NULL"} { error "eco_map: no net $net" }
  gui::highlight_net $net 2
}
set clusters {}
foreach spare $spares {
  if {[$block findInst $spare] eq "NULL"} { error "eco_map: no instance $spare" }
  gui::highlight_inst $spare 0
  regexp {^spare_(c\d+)_} $spare -> cluster
  set box [[$block findInst $spare] getBBox]
  dict set clusters $cluster [list [expr {[$box xMax] / double($dbu)}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
dict for {cluster place} $clusters {
  add_label -position [list [expr {[lindex $place 0] + 14}] [lindex $place 1]] -anchor "left center" -color white -size 10 $cluster
}
puts "eco_map: [llength $spares] spares in [dict size $clusters] clusters, [llength $nets] nets"

# PICTURE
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
  error "eco_map: $::env(PICTURE) was not written"
}
