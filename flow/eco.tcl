source $::env(SCRIPTS_DIR)/load.tcl
set ::project_dir [file normalize [file join [file dirname [file normalize [info script]]] ..]]
set mode $::env(ECO_MODE)

# DATABASE WITHOUT CONSTRAINTS
# The mode's constraints are read only once the routed parasitics are in, because the port budgets
# count from the register nearest the mean clock arrival of the tree as the SDC is read.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1]

# HOLD MARGIN
# The margin of 50 ps is left for what the block's own timing cannot see: the chip's metal fill
# over the block and the chip's flat timing across its edge. On the mode's own constraints, read
# behind the routed parasitics, the router's worst hold lies within 2 ps of sign-off's at fast, so
# the repair aims at the margin itself.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.05}]
# Setup is repaired up to the mode's aim (ECO_SETUP_MARGIN_FUNC, ECO_SETUP_MARGIN_SHIFT).
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN_[string toupper $mode])] ? $::env(ECO_SETUP_MARGIN_[string toupper $mode]) : 0.0}]

# Parasitics at the sign-off RC corners (scripts/rc_corners.tcl): maximum RC at slow, minimum at
# fast, each read into its own corner. The extraction runs on a DEF of the session's design in
# RC_EXE, the extractor that matches sign-off's (tools/README.rst).
set ::rc_base $::env(RESULTS_DIR)/5_3_eco_$mode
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

# SIGN-OFF TIMING
# The router's timer, on the same parasitics and constraints, reads the port paths at fast up to
# 34 ps and rst_n's bound in shift mode up to 8 ps away from sign-off's, because it delays the clock
# port's driving cell differently and picks another register as the mean clock arrival. The ECO's figures of each mode and corner therefore come from
# the final report's own timing in OpenROAD, one session a mode and corner, four at a time.
set ::timing_dir $::env(RESULTS_DIR)/5_3_eco_timing
proc signoff_slack {label} {
  file mkdir $::timing_dir
  set def $::timing_dir/$label.def
  write_def $def
  set command $::env(RC_EXE)
  set threads [lsearch $command -threads]
  if {$threads < 0} { error "eco: RC_EXE sets no thread count" }
  lset command $threads+1 [expr {max(1, [lindex $command $threads+1] / 4)}]
  set runs {}
  foreach sdc $::env(ECO_MODE_SDCS) {
    foreach corner $::env(CORNERS) {
      set base $::timing_dir/$label.[file rootname [file tail $sdc]].$corner
      file delete $base.log
      lappend runs $base [open |[list env LAYOUT_DEF=$def LAYOUT_SDC=$::project_dir/$sdc LAYOUT_CORNER=$corner \
        LAYOUT_EXTRACT=1 REPORT=$base.txt {*}$command -log $base.log $::project_dir/scripts/stage_slack.tcl 2>@1] r]
    }
  }
  set found {}
  foreach {base channel} $runs {
    read $channel
    close $channel
    lassign [split [file tail $base] .] -> sdc corner
    if {[catch {open $base.log} log]} { error "eco: $base.log was not written" }
    set text [read $log]
    close $log
    if {![regexp "setup (\\S+) hold (\\S+) ns at $corner" $text -> setup hold]} { error "eco: no slack in $base.log" }
    dict set found $sdc $corner [dict create setup_ns $setup hold_ns $hold]
  }
  return $found
}

# RESET INPUT
# rst_n's bound of 8 ns runs from the west pin to the synchronizer, 1.7 mm east, through the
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

# Setup and hold slack of the mode over both corners in the router's timer, limit violations and
# antenna violations, on extracted wires.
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

proc open_items {found hold_margin setup_margin} {
  expr {[dict get $found setup_ns] < $setup_margin || [dict get $found hold_ns] < $hold_margin || [dict get $found slew] \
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

# SIGN-OFF FIGURES BEFORE
# The first session of a run times the routed database in every mode and hands the figures on.
set before_file $::env(RESULTS_DIR)/5_3_eco_before.tcl
if {[file exists $before_file]} {
  set signoff_before [source $before_file]
} else {
  set signoff_before [signoff_slack before]
  set out [open $before_file w]
  puts $out [list return $signoff_before]
  close $out
}

# MODE CONSTRAINTS ON THE ROUTED TREE
extract
set ::clock_tree_built 1
read_sdc $::env(GRADE_SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]
set before [violations]
puts "eco: $mode before $before"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# REPAIR
# Limits, setup and hold are repaired on extracted wires. The wires of every net whose cells are
# new, resized or moved, or whose pins changed, are taken out and routed again.
set repeaters [reset_repeaters]
if {[open_items $before $hold_margin $setup_margin] || [dict size $repeaters]} {
  set cells [cell_states]
  set sizes [net_sizes]
  global_route -start_incremental
  dict for {name cell} $repeaters { replace_cell $cell sg13g2_buf_8 }
  puts "eco: [dict size $repeaters] repeaters on the reset input sized up"
  repair_design
  repair_timing -setup -setup_margin $setup_margin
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
  puts "eco: nothing to repair in $mode"
}
puts "eco: $mode after $after"

set report [open $::env(REPORTS_DIR)/5_3_eco_$mode.rpt w]
puts $report "Router's timer, $mode mode, slow and fast together"
puts $report [format "%-12s %10s %10s" item before after]
dict for {item value} $before { puts $report [format "%-12s %10s %10s" $item $value [dict get $after $item]] }
close $report

# SIGN-OFF FIGURES AFTER AND FILL
# The last session of a run times its result in every mode and places the fill cells.
if {[info exists ::env(ECO_FILL)] && $::env(ECO_FILL)} {
  set signoff_after [signoff_slack after]
  set report [open $::env(REPORTS_DIR)/5_3_eco.rpt w]
  puts $report "Worst slack (ns) in OpenROAD as the final report times it, on the ECO's input and output"
  puts $report [format "%-6s %-6s %-10s %10s %10s" mode corner item before after]
  dict for {sdc corners} $signoff_after {
    dict for {corner figures} $corners {
      dict for {item value} $figures {
        puts $report [format "%-6s %-6s %-10s %10.4f %10.4f" $sdc $corner $item [dict get $signoff_before $sdc $corner $item] $value]
      }
    }
  }
  foreach sdc $::env(ECO_MODE_SDCS) {
    set name $::env(REPORTS_DIR)/5_3_eco_[file rootname [file tail $sdc]].rpt
    if {![file exists $name]} { error "eco: no report of the [file rootname [file tail $sdc]] session" }
    set in [open $name]
    puts $report "\n[string trimright [read $in]]"
    close $in
  }
  close $report

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
