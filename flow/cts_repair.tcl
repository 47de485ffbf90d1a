# SRAM CLOCKS
source [file join [file dirname [file normalize [info script]]] sram_clocks.tcl]
build_sram_spine $::sram_clock_pins $::env(SRAM_SPINE_PITCH) $::env(SRAM_SPINE_CELL) $::env(SRAM_TAP_CELL)
detailed_placement

# CONSTRAINTS BEHIND THE TREE
# The port budgets count from the mean clock arrival at the registers, which exists only now, so
# the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# REPAIR
# Setup at both corners. Hold is left to the repair after global routing and to the ECO, which
# time it on better wires.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# CLOCK ROUTING RULES
source [file join [file dirname [file normalize [info script]]] clock_rules.tcl]
