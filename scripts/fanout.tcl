source [file join [file dirname [file normalize [info script]]] read_layout.tcl]
source [file join [file dirname [file normalize [info script]]] register_loads.tcl]
set limit $::env(MAX_REGISTER_LOADS)
set report [open $::env(REPORT) w]

# LOADS PER REGISTER
# Loads are counted through buffers and inverters, up to the first other cell, macro pin or port.
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_register $inst]} continue
  lappend rows [list [$inst getName] [llength [register_loads $inst]]]
}
if {![llength $rows]} { error "fanout: no register found in $::env(LAYOUT_DEF)" }
set rows [lsort -integer -decreasing -index 1 $rows]
set over {}
foreach row $rows {
  if {[lindex $row 1] > $limit} { lappend over $row }
}

puts $report "Register loads through buffers and inverters, limit $limit, from $::env(LAYOUT_DEF)"
puts $report "registers [llength $rows], over the limit [llength $over], largest [lindex $rows 0 1]"
puts $report ""
puts $report [format "%-72s %6s" register loads]
foreach row $rows { puts $report [format "%-72s %6d" {*}$row] }
close $report

puts "fanout: [llength $rows] registers, largest [lindex $rows 0 1] loads ([lindex $rows 0 0]), [llength $over] over $limit"
if {[llength $over]} {
  foreach row [lrange $over 0 19] { puts [format "  over: %-64s %6d" {*}$row] }
  exit 1
}
