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
# Setup and hold at both corners, hold with the margin of HOLD_SLACK_MARGIN.
repair_timing_helper {*}[expr {[info exists ::env(PNR_HOLD_ARGS)] ? $::env(PNR_HOLD_ARGS) : ""}]
detailed_placement
check_placement -verbose
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# CLOCK ROUTING RULES
source [file join [file dirname [file normalize [info script]]] clock_rules.tcl]
