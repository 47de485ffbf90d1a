source [file join [file dirname [file normalize [info script]]] read_layout.tcl]
set ::clock_tree_built 1
# A routed layout is read with wires extracted at the corner's sign-off RC (rc_corners.tcl),
# ahead of the SDC as sign-off reads them; a placed one on estimates.
if {[info exists ::env(LAYOUT_EXTRACT)] && $::env(LAYOUT_EXTRACT)} {
  source [file join [file dirname [file normalize [info script]]] rc_corners.tcl]
  set spef_base [file rootname $::env(REPORT)]
  rc::extract $spef_base $corner
  rc::load $spef_base $corner
  read_sdc $::env(LAYOUT_SDC)
} else {
  read_sdc $::env(LAYOUT_SDC)
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set mode [file rootname [file tail $::env(LAYOUT_SDC)]]
set report [open $::env(REPORT) w]
set failures 0

proc middle {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e20} { return "" }
  expr {($early + $late) / 2.0}
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]
}

# LATENCY AND SKEW
# Latency is the rising clock's arrival at each clock pin, midway between early and late. The
# registers form one group, each SRAM one of its own, and the clock gates one.
set groups {registers {} gates {}}
set srams {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  set latency [middle $pin]
  if {$latency eq ""} continue
  if {[string match RM_* $master]} {
    dict lappend srams [get_full_name $cell] $latency
  } else {
    dict lappend groups registers $latency
  }
}
foreach pin [get_pins -hierarchical -filter "direction == input" */CLK] {
  set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
  if {![string match *lgcp* $master]} continue
  set latency [middle $pin]
  if {$latency ne ""} { dict lappend groups gates $latency }
}
if {![llength [dict get $groups registers]]} {
  puts "clock_tree: no register clock pin has an arrival in $mode at $corner"
  exit 1
}
lassign [spread [dict get $groups registers]] low mean high skew
puts $report "Clock latency at $corner corner, $mode mode (ns), from $::env(LAYOUT_DEF)"
puts $report [format "%-32s %6s %8s %8s %8s %8s %8s" pins count min mean max spread lead]
dict for {group values} $groups {
  if {![llength $values]} continue
  puts $report [format "%-32s %6d %8.3f %8.3f %8.3f %8.3f" $group [llength $values] {*}[spread $values]]
}
set all_srams {}
set leads {}
dict for {name values} $srams {
  lassign [spread $values] - sram_mean sram_high -
  lappend all_srams {*}$values
  dict set leads $name [expr {$mean - $sram_mean}]
  puts $report [format "%-32s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" [regsub {\.u_macro$} $name {}] [llength $values] \
    {*}[spread $values] [expr {$mean - $sram_mean}]]
}
if {[llength $all_srams]} {
  lassign [spread [concat [dict get $groups registers] $all_srams]] - - - skew_with_srams
} else {
  set skew_with_srams $skew
}

# SCHEDULE
# The SRAMs are meant to be clocked ahead of the registers (lead: register mean less the SRAM's
# latency). Skew that the schedule does not intend is flagged: registers spread over
# CLOCK_SKEW_LIMIT, or an SRAM clock pin no earlier than the earliest register. The limit of
# 0.3 ns keeps every register within the 300 ps of the mean clock arrival that sign-off allows
# the registers on port paths of a block with macros.
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 0.30}]
set flags {}
if {$skew > $skew_limit} { lappend flags [format "registers spread %.3f ns, over %.3f" $skew $skew_limit] }
dict for {name values} $srams {
  lassign [spread $values] - - sram_high -
  if {$sram_high >= $low} { lappend flags [format "%s at %.3f ns, not ahead of the earliest register (%.3f)" $name $sram_high $low] }
}
puts $report "\nUnintended skew (registers over $skew_limit ns, SRAMs not ahead of the registers): [expr {[llength $flags] ? [llength $flags] : "none"}]"
foreach flag $flags { puts $report "flag: $flag" }

# PARTS OF THE TREE
source [file join [file dirname [file normalize [info script]]] clock_parts.tcl]
set counts {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
dict for {name item} [clock_parts] {
  lassign $item part master
  set cell [[ord::get_db] findMaster $master]
  set area [expr {[$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
  if {![dict exists $counts $part]} { dict set counts $part {0 0.0} }
  lassign [dict get $counts $part] n sum
  dict set counts $part [list [incr n] [expr {$sum + $area}]]
}
puts $report "\nClock network by part"
puts $report [format "%-8s %6s %10s" part cells area_um2]
set clock_cells 0
foreach part {trunk branch single leaf gate sram} {
  if {![dict exists $counts $part]} continue
  lassign [dict get $counts $part] n area
  if {$part ne "gate"} { incr clock_cells $n }
  puts $report [format "%-8s %6d %10.1f" $part $n $area]
}

# CLOCK-PATH SLEW
# The limit is the SDC's set_max_transition -clock_path; without one the slews are only reported.
set limit ""
set text [read [open $::env(LAYOUT_SDC)]]
if {[regexp {set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)[^\n]*-clock_path} $text -> limit] \
    || [regexp {set_max_transition\s+-clock_path\s+([0-9.]+)} $text -> limit]} {
  puts $report "\nClock-path slew limit from the SDC: $limit ns"
} else {
  puts $report "\nNo clock-path slew limit in $::env(LAYOUT_SDC) (set_max_transition -clock_path)"
}
# The clock network is traced from each clock's source through buffers, inverters and clock gates.
proc clock_network {} {
  set pins {}
  # The net at each clock port carries the port's name.
  set nets [get_nets [lmap source [get_property [all_clocks] sources] { get_full_name $source }]]
  set seen {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set name [get_full_name $net]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      foreach pin [get_pins -of_objects $net] {
        lappend pins $pin
        if {[get_property $pin direction] ne "input"} continue
        set cell [get_cells -of_objects $pin]
        set master [get_property [get_lib_cells -of_objects $cell] name]
        if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate|s?lgcp)} $master]} continue
        if {[string match *lgcp* $master] && [get_property $pin name] ne "CLK"} continue
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
          lappend pins $out
          lappend next [get_nets -of_objects $out]
        }
      }
    }
    set nets $next
  }
  return $pins
}

set worst 0.0
set worst_pin ""
set over 0
set count 0
set measured {}
foreach pin [clock_network] {
  set name [get_full_name $pin]
  if {[dict exists $measured $name]} continue
  dict set measured $name 1
  set slew [get_property $pin slew_max]
  if {$slew eq ""} continue
  incr count
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$limit ne "" && $slew > $limit} {
    if {$over < 20} { puts $report [format "over: %-64s %8.3f" $name $slew] }
    incr over
  }
}
if {!$count} {
  puts "clock_tree: no clock pin has a slew in $mode at $corner"
  exit 1
}
puts $report [format "Worst clock-path slew over %d pins: %.3f ns at %s" $count $worst $worst_pin]
close $report

set lead_values [dict values $leads]
puts [format "clock_tree: %s %s latency %.3f to %.3f (mean %.3f), skew %.3f, SRAMs lead by %s, %d clock buffers, worst clock slew %.3f ns%s, %d flagged" \
  $mode $corner $low $high $mean $skew \
  [expr {[llength $lead_values] ? [format "%.3f to %.3f" [tcl::mathfunc::min {*}$lead_values] [tcl::mathfunc::max {*}$lead_values]] : "-"}] \
  $clock_cells $worst [expr {$limit eq "" ? ", no SDC limit" : ", limit $limit ns, $over over"}] [llength $flags]]
if {$over || [llength $flags]} { exit 1 }
