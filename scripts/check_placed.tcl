source [file join [file dirname [file normalize [info script]]] read_layout.tcl]
set block [ord::get_db_block]
set failures {}
proc fail {text} { lappend ::failures $text; puts "FAIL $text" }

# CONSTRAINTS THAT MATCH NOTHING
# Each query of the SDC is wrapped, so that one that finds nothing is named.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::sdc_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::sdc_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "COMMAND $args" }
    return $found
  }]
}
read_sdc $::env(LAYOUT_SDC)
foreach query $::unmatched { fail "$::env(LAYOUT_SDC): $query matches nothing" }

# UNCONSTRAINED ENDPOINTS
# The spare flops' clock pins are tied low, so the unclocked registers are counted apart from the
# other gaps, with the spares left out.
if {![check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints -loops -generated_clocks]} {
  fail "$::env(LAYOUT_SDC): check_setup found gaps (above)"
}
set unclocked {}
set spares 0
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]]} continue
  if {[string match spare_* [get_full_name $pin]]} { incr spares; continue }
  lappend unclocked [get_full_name $pin]
}
if {[llength $unclocked]} { fail "$::env(LAYOUT_SDC): [llength $unclocked] register clock pins without a clock, [lrange $unclocked 0 4]" }

# MACROS
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "[$inst getName] is [$inst getPlacementStatus]" }
}
if {[catch { check_placement -verbose } message]} { fail "check_placement: $message" }

# SUPPLIES
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      if {$floating < 10} { fail "[$inst getName]/[[$iterm getMTerm] getName] is not connected" }
      incr floating
    }
  }
}
if {$floating} { fail "$floating supply pins are not connected" }
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net } message]} { fail "check_power_grid $net: $message" }
}

if {[llength $failures]} {
  puts "check_placed: [llength $failures] failures"
  exit 1
}
puts "check_placed: pass ($::env(LAYOUT_SDC))"
