set here [file dirname [file normalize [info script]]]
set views $::env(VIEWS_DIR)
set corner $::env(LAYOUT_CORNER)
set name [expr {[info exists ::env(VIEWS_NAME)] ? $::env(VIEWS_NAME) : "crepe_tip"}]

# DESIGN
# flat: the final layout with the corner's SPEF. model: the corner's Liberty as one cell in a
# wrapper of the same ports, placed by the abstract.
if {$::env(CHECK_ROLE) eq "flat"} {
  source $here/read_layout.tcl
} else {
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  read_lef $views/$name.lef
  read_liberty $views/${name}_$corner.lib
  read_verilog $::env(CHECK_WRAPPER)
  link_design ${name}_model
}

# PORT ENVIRONMENT
# The model's own constraints, with every port timed from the clock's edge at the clock port.
set ::clock_tree_built 1
read_sdc $views/model.sdc
set_propagated_clock [all_clocks]
# Uncertainty is the chip's to add, so the figures are taken without it, as the Liberty states them.
set_clock_uncertainty 0 [all_clocks]
set inputs [all_inputs -no_clocks]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk [all_outputs]
if {$::env(CHECK_ROLE) eq "flat"} {
  read_spef $views/${name}_$corner.spef
}

# PORT FIGURES
# One line a path group: port, figure, slack (ns), data arrival (s), endpoint. A path end must be
# read before the next search, which frees it.
proc ends {port kind args} {
  set lines {}
  foreach end [find_timing_paths {*}$args] {
    lappend lines [list [get_full_name $port] $kind [get_property $end slack] [$end data_arrival_time] \
      [get_full_name [get_property $end endpoint]]]
  }
  if {![llength $lines]} { lappend lines [list [get_full_name $port] $kind none none none] }
  return $lines
}

set out [open $::env(CHECK_FIGURES) w]
foreach port $inputs {
  foreach line [ends $port setup -from $port -path_delay max] { puts $out $line }
  foreach line [ends $port hold -from $port -path_delay min] { puts $out $line }
}
foreach port [all_outputs] {
  foreach line [ends $port late -to $port -path_delay max] { puts $out $line }
  foreach line [ends $port early -to $port -path_delay min] { puts $out $line }
}
close $out
puts "check_views: $::env(CHECK_ROLE) figures at $corner written to $::env(CHECK_FIGURES)"
