# Worst setup and hold through each spare cell that a metal-only change uses, on the changed
# layout at one corner in one mode, with wires extracted as final-slack extracts them.
source [file join [file dirname [file normalize [info script]]] read_layout.tcl]
source [file join [file dirname [file normalize [info script]]] rc_corners.tcl]
set ::clock_tree_built 1
set spef_base [file rootname $::env(REPORT)]
rc::extract $spef_base $corner
rc::load $spef_base $corner
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# SPARES OF THE CHANGE
set spares {}
set file [open $::env(ECO_REPORT)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\S+)\s+([a-z0-9]+)\s+(spare_c\d+_[a-z0-9]+_\d+)\s} $line -> name function spare]} {
    lappend spares [list $name $function $spare]
  }
}
close $file
if {![llength $spares]} { error "eco_paths: no spare in $::env(ECO_REPORT)" }

proc worst {delay pins} {
  set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
  if {![llength $paths]} { return "" }
  return [format "%.3f" [get_property [lindex $paths 0] slack]]
}

set mode [file rootname [file tail $::env(LAYOUT_SDC)]]
set report [open $::env(REPORT) w]
puts $report [format "%-16s %-6s %-20s %8s %8s" cell function spare setup hold]
set worst_setup ""
set worst_hold ""
foreach item $spares {
  lassign $item name function spare
  set outputs [get_pins -quiet [list $spare/Q $spare/X $spare/Y]]
  if {![llength $outputs]} { error "eco_paths: $spare has no output pin" }
  set setup [worst max $outputs]
  set hold [worst min $outputs]
  if {$function eq "dff"} {
    set setup_in [worst max [get_pins $spare/D]]
    set hold_in [worst min [get_pins [list $spare/D $spare/SCD]]]
    if {$setup_in ne "" && ($setup eq "" || $setup_in < $setup)} { set setup $setup_in }
    if {$hold_in ne "" && ($hold eq "" || $hold_in < $hold)} { set hold $hold_in }
  }
  if {$setup eq "" || $hold eq ""} { error "eco_paths: no timed path through $spare" }
  puts $report [format "%-16s %-6s %-20s %8s %8s" $name $function $spare $setup $hold]
  if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup }
  if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold }
}
close $report
puts "eco_paths: $mode $corner [llength $spares] spares, worst setup $worst_setup, worst hold $worst_hold ns"
