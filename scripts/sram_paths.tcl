source [file join [file dirname [file normalize [info script]]] read_layout.tcl]
source [file join [file dirname [file normalize [info script]]] rc_corners.tcl]

# PARASITICS AND CONSTRAINTS
# The routed layout on wires extracted at the corner's sign-off RC, as sign-off reads it.
set ::clock_tree_built 1
set spef_base [file rootname $::env(REPORT)]
rc::extract $spef_base $corner
rc::load $spef_base $corner
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set mode [file rootname [file tail $::env(LAYOUT_SDC)]]

# SLACK AT EACH SRAM PORT
# Inputs: setup and hold of the paths that end at the port's address, data, mask and enable
# pins. Read data: setup and hold of the paths that start at the port's output pins. The SRAM's
# clock pin of that port and its latency are listed beside them.
proc worst {values} {
  set values [lmap value $values { expr {$value eq "" || abs($value) > 1e20 ? [continue] : $value} }]
  expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}
}
proc shown {value} { expr {$value eq "" ? "-" : [format %.3f $value]} }

set rows {}
foreach cell [get_cells -hierarchical *] {
  if {![string match RM_* [get_property [get_lib_cells -of_objects $cell] name]]} continue
  set name [regsub {\.u_macro$} [get_full_name $cell] {}]
  foreach port {A B} {
    set clock_pin [get_pins -quiet [get_full_name $cell]/${port}_CLK]
    if {![llength $clock_pin]} continue
    set latency [get_property $clock_pin arrival_max_rise]
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects $cell] {
      set pin_name [get_property $pin lib_pin_name]
      if {![string match ${port}_* $pin_name] || [string match *CLK* $pin_name]} continue
      if {[get_property $pin direction] eq "input"} { lappend inputs $pin } else { lappend outputs $pin }
    }
    set in_setup [worst [lmap pin $inputs { get_property $pin slack_max }]]
    set in_hold [worst [lmap pin $inputs { get_property $pin slack_min }]]
    set out_setup [worst [lmap pin $outputs { get_property $pin slack_max }]]
    set out_hold [worst [lmap pin $outputs { get_property $pin slack_min }]]
    if {$in_setup eq "" && $out_setup eq ""} continue
    lappend rows [list "$name $port" $latency $in_setup $in_hold $out_setup $out_hold]
  }
}
if {![llength $rows]} {
  puts "sram_paths: no SRAM port with a timed path in $mode at $corner"
  exit 1
}

set report [open $::env(REPORT) w]
puts $report "SRAM ports at $corner corner, $mode mode (ns), from $::env(LAYOUT_DEF)"
puts $report [format "%-22s %8s %10s %10s %10s %10s" port clock in_setup in_hold read_setup read_hold]
foreach row $rows {
  lassign $row port latency in_setup in_hold out_setup out_hold
  puts $report [format "%-22s %8s %10s %10s %10s %10s" $port [shown $latency] [shown $in_setup] [shown $in_hold] \
    [shown $out_setup] [shown $out_hold]]
}
close $report
set worst_setup [worst [concat [lmap row $rows { lindex $row 2 }] [lmap row $rows { lindex $row 4 }]]]
set worst_hold [worst [concat [lmap row $rows { lindex $row 3 }] [lmap row $rows { lindex $row 5 }]]]
puts [format "sram_paths: %s %s %d ports, worst setup %s, worst hold %s ns" $mode $corner [llength $rows] \
  [shown $worst_setup] [shown $worst_hold]]
