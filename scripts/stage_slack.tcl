source [file join [file dirname [file normalize [info script]]] read_layout.tcl]

# PARASITICS
# A routed layout is timed on extracted wires, with its tree propagated and the port budgets read
# as behind the tree; a placed one on estimates, at ideal clocks.
set routed [expr {[info exists ::env(LAYOUT_EXTRACT)] && $::env(LAYOUT_EXTRACT)}]
if {$routed} { set ::clock_tree_built 1 }
read_sdc $::env(LAYOUT_SDC)
if {$routed} {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file rootname $::env(REPORT)].spef
  write_spef $spef
  read_spef $spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
set report [open $::env(REPORT) w]

# A register bit's stage is its name without the bit, the cell kind and the copy number.
proc stage_of {pin} {
  set name [get_full_name [get_cells -of_objects $pin]]
  regsub {\$_[A-Z0-9_]+_(_copy\d+)?$} $name {} name
  regsub {_copy\d+$} $name {} name
  regsub -all {\[\d+\]$} $name {} name
  return $name
}

proc unit_of {stage} {
  if {[regexp {^(u_[A-Za-z0-9_]+)} $stage -> unit]} { return $unit }
  return top
}

# ENDPOINT SLACK
set worst {}
set count {}
# Data pins only: a clock pin's slack is that of the paths through the register behind it.
foreach pin [concat [get_pins -of_objects [all_registers] -filter "direction == input"] [all_outputs]] {
  if {[string match *CLK [get_name $pin]]} continue
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} continue
  if {[get_property $pin is_port]} {
    set stage [get_full_name $pin]
    regsub {\[\d+\]$} $stage {} stage
    set stage "port $stage"
  } else {
    set stage [stage_of $pin]
  }
  if {![dict exists $worst $stage] || $slack < [dict get $worst $stage]} { dict set worst $stage $slack }
  dict incr count $stage
}
if {![dict size $worst]} { error "stage_slack: no endpoint has a slack" }

# BY UNIT
set units {}
dict for {stage slack} $worst {
  set unit [unit_of $stage]
  if {![dict exists $units $unit] || $slack < [dict get $units $unit]} { dict set units $unit $slack }
}
puts $report "Worst setup slack by unit (ns), [get_name [lindex [get_libs *] 0]], from $::env(LAYOUT_DEF)"
puts $report [format "%-16s %9s" unit slack]
foreach item [lsort -real -index 1 [lmap {unit slack} $units { list $unit $slack }]] {
  puts $report [format "%-16s %9.3f" {*}$item]
}
puts $report ""
puts $report "Worst setup slack by pipeline stage (register or port group, ns)"
puts $report [format "%-64s %5s %9s" stage ends slack]
foreach item [lsort -real -index 1 [lmap {stage slack} $worst { list $stage $slack }]] {
  lassign $item stage slack
  puts $report [format "%-64s %5d %9.3f" $stage [dict get $count $stage] $slack]
}
close $report
puts "stage_slack: [dict size $worst] stages in [dict size $units] units, worst [format %.3f [tcl::mathfunc::min {*}[dict values $units]]] ns"
