source [file join [file dirname [file normalize [info script]]] read_layout.tcl]

# CONSTRAINTS
# The flow's own constraints, as placement, the tree and repair read them, on estimates at ideal
# clocks.
read_sdc $::env(LAYOUT_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
set report [open $::env(REPORT) w]

# PATHS FROM THE TEST PINS
set total 0
foreach port {scan_en test_mode} {
  set ends 0
  set failing 0
  set worst ""
  foreach path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    incr ends
    if {$slack < 0} { incr failing }
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { error "test_pin_paths: no timed path from $port" }
  puts $report [format "%-10s %6d ends, worst setup %8.3f ns, %6d failing" $port $ends $worst $failing]
  incr total $failing
}
puts $report ""
report_checks -from [get_ports {scan_en test_mode}] -path_delay max -format full_clock_expanded > $::env(REPORT).path
close $report
puts "test_pin_paths: [string trim [exec cat $::env(REPORT)]]"
