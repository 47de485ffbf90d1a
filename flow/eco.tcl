source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1]
set ::project_dir [file normalize [file join [file dirname [file normalize [info script]]] ..]]
# HOLD MARGIN
# The ECO's extraction equals sign-off's, and its timer read the worst hold within 1 ps of
# sign-off's on route-1 (run record route-2). The margin of 50 ps is left for what the block's own
# timing cannot see: the chip's metal fill over the block and the chip's flat timing across its
# edge. The repair aims 10 ps above it, because the database's constraints count the port budgets
# from the register that was nearest the mean clock arrival after the tree on placement
# estimates: on route-3 a scan input's hold read 6 ps better here than in the final report.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.06}]

# Parasitics at the sign-off RC corners (scripts/rc_corners.tcl): maximum RC at slow, minimum at
# fast, each read into its own corner. The extraction runs on a DEF of the session's design in
# RC_EXE, the extractor that matches sign-off's (tools/README.rst).
set ::rc_base $::env(RESULTS_DIR)/5_3_eco
proc extract {} {
  write_def $::rc_base.def
  foreach corner $::env(CORNERS) { file delete $::rc_base.$corner.spef }
  exec env LAYOUT_DEF=$::rc_base.def RC_BASE=$::rc_base RC_CORNERS=$::env(CORNERS) \
    {*}$::env(RC_EXE) -log $::rc_base.extract.log $::project_dir/scripts/extract.tcl >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    if {![file exists $::rc_base.$corner.spef]} { error "eco: extraction wrote no $corner parasitics" }
    read_spef -corner $corner $::rc_base.$corner.spef
  }
}

# RESET INPUT
# rst_n's bound of 10 ns runs from the west pin to the synchronizer, 1.7 mm east, through the
# repeaters that repair placed for slew, and it is the worst path of shift mode. Its repeaters
# under sg13g2_buf_8 are sized up to it, so that shift keeps its slack (run record route-3).
proc reset_repeaters {} {
  set found {}
  foreach path [find_timing_paths -from [get_ports rst_n] -path_delay max -group_path_count 20 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      if {[regexp {^sg13g2_buf_[124]$} [get_property [get_lib_cells -of_objects $cell] name]]} {
        dict set found [get_full_name $cell] $cell
      }
    }
  }
  return $found
}

proc reset_slack {} {
  get_property [lindex [find_timing_paths -from [get_ports rst_n] -path_delay max] 0] slack
}

# Setup and hold slack over both corners, limit violations and antenna violations, on extracted wires.
proc violations {} {
  extract
  dict create \
    setup_ns [format %.3f [worst_slack -max]] \
    reset_ns [format %.3f [reset_slack]] \
    hold_ns [format %.3f [worst_slack -min]] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count] \
    antennas [check_antennas]
}

proc open_items {found hold_margin} {
  expr {[dict get $found setup_ns] < 0 || [dict get $found hold_ns] < $hold_margin || [dict get $found slew] \
        || [dict get $found capacitance] || [dict get $found fanout] || [dict get $found antennas]}
}

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_sizes {} {
  set sizes {}
  foreach net [[ord::get_db_block] getNets] { dict set sizes [$net getName] [llength [$net getITerms]] }
  return $sizes
}

# ROUTED DESIGN AS IT STANDS
set before [violations]
puts "eco: before $before"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# REPAIR
# Limits, setup and hold are repaired on extracted wires. The wires of every net whose cells are
# new, resized or moved, or whose pins changed, are taken out and routed again.
set repeaters [reset_repeaters]
if {[open_items $before $hold_margin] || [dict size $repeaters]} {
  set cells [cell_states]
  set sizes [net_sizes]
  global_route -start_incremental
  dict for {name cell} $repeaters { replace_cell $cell sg13g2_buf_8 }
  puts "eco: [dict size $repeaters] repeaters on the reset input sized up"
  repair_design
  repair_timing -setup -setup_margin 0.0
  repair_timing -hold -hold_margin $hold_margin {*}[expr {[info exists ::env(PNR_HOLD_ARGS)] ? $::env(PNR_HOLD_ARGS) : ""}]
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $state} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $sizes $name] || [dict get $sizes $name] != [llength [$net getITerms]]} { dict set touched $name $net }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route {*}$route_args
  if {[check_antennas]} {
    repair_antennas
    detailed_route {*}$route_args
  }
  set after [violations]
} else {
  set after $before
  puts "eco: nothing to repair"
}
puts "eco: after $after"

set report [open $::env(REPORTS_DIR)/5_3_eco.rpt w]
puts $report [format "%-12s %10s %10s" item before after]
dict for {item value} $before { puts $report [format "%-12s %10s %10s" $item $value [dict get $after $item]] }
close $report

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
