source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set extract_args [list -ext_model_file $::env(RCX_RULES)]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1]

# Setup and hold slack over both corners, limit violations and antenna violations, on extracted wires.
proc violations {extract_args} {
  extract_parasitics -for_timing {*}$extract_args
  dict create \
    setup_ns [format %.3f [worst_slack -max]] \
    hold_ns [format %.3f [worst_slack -min]] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count] \
    antennas [check_antennas]
}

proc open_items {found} {
  expr {[dict get $found setup_ns] < 0 || [dict get $found hold_ns] < 0 || [dict get $found slew] \
        || [dict get $found capacitance] || [dict get $found fanout] || [dict get $found antennas]}
}

# ROUTED DESIGN AS IT STANDS
set before [violations $extract_args]
puts "eco: before $before"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# REPAIR
# Timing and limits are repaired on extracted wires, rerouting only what changed; antennas left
# by the new wires are repaired by the same rounds.
if {[open_items $before]} {
  repair_routed_timing -extract_args $extract_args -route_args $route_args \
    -hold_margin 0.0 -setup_margin 0.0
  if {[check_antennas]} {
    repair_antennas
    detailed_route {*}$route_args
  }
  set after [violations $extract_args]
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
