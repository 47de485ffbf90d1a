package require json
if {![file readable $::env(POWER_ACTIVITY)]} { error "power_corners: no activity file $::env(POWER_ACTIVITY)" }
source [file join [file dirname [file normalize [info script]]] read_layout.tcl]
source [file join [file dirname [file normalize [info script]]] rc_corners.tcl]
set base [file rootname $::env(REPORT)]
set figures [dict create corner $corner]

proc captured {command} {
  sta::redirect_string_begin
  if {[catch {uplevel 1 $command} message]} {
    sta::redirect_string_end
    error $message
  }
  return [sta::redirect_string_end]
}

# PARASITICS AND CONSTRAINTS
rc::extract $base $corner
rc::load $base $corner
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# ACTIVITY
# The simulator escapes every '.' and '$' of the flat netlist's instance names, which the timer
# takes as plain characters, so a copy with only the brackets escaped is read.
set in [open $::env(POWER_ACTIVITY)]
set text [read $in]
close $in
set out [open $base.saif w]
puts -nonewline $out [string map [list "\\." . "\\\$" \$] $text]
close $out
unset text
set failed [catch {read_saif -scope $::env(POWER_SCOPE) $base.saif} message]
file delete $base.saif
if {$failed} { error $message }

set annotation [captured {report_activity_annotation -report_unannotated}]
if {![regexp -line {^saif\s+(\d+)$} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)$} $annotation -> missing]} {
  error "power_corners: no annotation count in\n$annotation"
}
if {$annotated == 0} { error "power_corners: no pin took an activity from $::env(POWER_ACTIVITY)" }
dict set figures annotated_pins $annotated
dict set figures pins [expr {$annotated + $missing}]
set out [open $base.unannotated.txt w]
puts $out $annotation
close $out

# Where each pin's activity comes from once propagated. Clock pins behind no gate take the
# clock's rate. The timer never visits the memories' read data, so those pins and the loads on
# them keep no activity (unknown) although the file gives them one.
set origins {}
foreach pin [get_pins -hierarchical *] {
  set origin [lindex [get_property $pin activity] 2]
  if {$origin ne ""} { dict incr origins $origin }
}
dict for {origin count} $origins { dict set figures origin_$origin $count }

# POWER
set power_report [captured {report_power -digits 4}]
set out [open $base.power.txt w]
puts $out $power_report
close $out
set groups [json::json2dict [captured {report_power -format json -digits 6}]]
foreach {group key} {Total total Sequential sequential Combinational combinational Clock clock Macro macro} {
  foreach part {internal switching leakage total} {
    set watts [dict get $groups $group $part]
    if {![string is double -strict $watts]} { error "power_corners: $group $part power is '$watts'" }
    set name [expr {$part eq "total" ? "${key}_mw" : "${key}_${part}_mw"}]
    dict set figures $name [expr {$watts * 1e3}]
  }
}
if {[dict get $figures total_mw] <= 0} { error "power_corners: no power" }

# CLOCK NETWORK BY PART
# Each cell of the clock network with its own power, output net included, by its part of the
# tree (clock_parts.tcl). The parts add up to the report's Clock group.
source [file join [file dirname [file normalize [info script]]] clock_parts.tcl]
set scene [sta::cmd_scene]
set parts_power {}
dict for {name item} [clock_parts] {
  set part [lindex $item 0]
  set instance [sta::find_instance $name]
  if {$instance eq "NULL"} { error "power_corners: no clock cell $name in the timer" }
  lassign [sta::instance_power $instance $scene] internal switching leakage total
  if {![dict exists $parts_power $part]} { dict set parts_power $part {0 0.0 0.0 0.0} }
  lassign [dict get $parts_power $part] n sum_internal sum_switching sum_total
  dict set parts_power $part [list [incr n] [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
    [expr {$sum_total + $total}]]
}
dict for {part values} $parts_power {
  lassign $values n internal switching total
  dict set figures clock_${part}_cells $n
  dict set figures clock_${part}_mw [expr {$total * 1e3}]
  dict set figures clock_${part}_internal_mw [expr {$internal * 1e3}]
  dict set figures clock_${part}_switching_mw [expr {$switching * 1e3}]
}

# STATIC IR DROP
# Both supplies are fed over the whole of their block pins (the TopMetal1 straps) at the corner's
# supply, with the resistances of the technology LEF and the instance currents of this power.
if {![regexp {_(\d+)p(\d+)V_} $cell_corner -> volts decimals]} { error "power_corners: no supply in $cell_corner" }
set supply [expr {double("$volts.$decimals")}]
dict set figures supply_v $supply
foreach {net level} [list VDD $supply VSS 0.0] {
  set voltages $base.$net.voltage.csv
  file delete $voltages
  set_pdnsim_net_voltage -net $net -voltage $level
  analyze_power_grid -net $net -source_type FULL -voltage_file $voltages -error_file $base.$net.errors.txt
  set in [open $voltages]
  gets $in header
  set worst ""
  set nodes 0
  while {[gets $in line] >= 0} {
    set value [lindex [split $line ,] end]
    if {![string is double -strict $value]} { error "power_corners: unparsed line in $voltages: $line" }
    set drop [expr {abs($level - $value)}]
    if {$worst eq "" || $drop > $worst} { set worst $drop }
    incr nodes
  }
  close $in
  if {$nodes == 0} { error "power_corners: no node voltage for $net in $voltages" }
  dict set figures [string tolower $net]_nodes $nodes
  dict set figures [string tolower $net]_drop_mv [expr {$worst * 1e3}]
  dict set figures [string tolower $net]_drop_pct [expr {$worst / $supply * 100}]
}

# FIGURES
set out [open $::env(REPORT) w]
dict for {name value} $figures {
  if {[string is double -strict $value] && ![string is integer -strict $value]} { set value [format %.6g $value] }
  puts $out "$name $value"
}
close $out
puts [format "power_corners: %s %.2f mW (internal %.2f, switching %.2f, leakage %.4f), %d of %d pins annotated; drop VDD %.3f mV, VSS %.3f mV at %.2f V" \
  $corner [dict get $figures total_mw] [dict get $figures total_internal_mw] [dict get $figures total_switching_mw] \
  [dict get $figures total_leakage_mw] $annotated [dict get $figures pins] \
  [dict get $figures vdd_drop_mv] [dict get $figures vss_drop_mv] $supply]
