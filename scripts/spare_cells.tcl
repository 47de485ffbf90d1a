set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_typ_1p20V_25C.lib] { read_liberty $lib }
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT) w]
set failures {}
proc fail {text} { lappend ::failures $text; puts "FAIL $text" }

# READING
# A released layout is read by complete clusters. After a change, clusters with a used spare are
# no longer complete, so the changed reading holds every function's free spares to a reach of
# their own instead.
set reading [expr {[info exists ::env(SPARE_READING)] ? $::env(SPARE_READING) : "released"}]
if {$reading ni {released changed}} { error "spare_cells: SPARE_READING is '$reading', not released or changed" }

# MIX
# Function, cell, and the count of each in a cluster.
set mix {
  dff sg13g2_sdfrbp_1 1  nand2 sg13g2_nand2_1 2  nor2 sg13g2_nor2_1 2  inv sg13g2_inv_1 2
  mux2 sg13g2_mux2_1 1  xor2 sg13g2_xor2_1 1  xnor2 sg13g2_xnor2_1 1  ao21 sg13g2_a21o_1 1
  oai21 sg13g2_o21ai_1 1  buf2 sg13g2_buf_2 1  buf8 sg13g2_buf_8 1
}

# BARS OF THE CHANGED READING
set limits {}
if {$reading eq "changed"} {
  if {![info exists ::env(SPARE_FREE_LIMITS)]} { error "spare_cells: the changed reading needs SPARE_FREE_LIMITS" }
  foreach item $::env(SPARE_FREE_LIMITS) {
    if {![regexp {^([a-z0-9]+)=(\d+(\.\d+)?)$} $item -> function value]} { error "spare_cells: can't read '$item' in SPARE_FREE_LIMITS" }
    dict set limits $function $value
  }
  foreach {function cell count} $mix {
    if {![dict exists $limits $function]} { error "spare_cells: SPARE_FREE_LIMITS gives no bar for $function" }
  }
}

# USED SPARES
# A used spare may leave no input open. An input still on a tie is listed, because a change may
# mean it (a nor2 with one input low is an inverter), and the flip-flop's reset stays on its tie.
set used_lines {}
proc used_inputs {inst function} {
  set pins {}
  set tied {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    lappend pins "$pin [expr {$net eq "NULL" ? "open" : [$net getName]}]"
    if {[$iterm getIoType] ne "INPUT"} continue
    if {$net eq "NULL"} {
      fail "used spare [$inst getName] has $pin open"
    } elseif {[regexp {^spare_c\d+_(lo|hi)_\d+$} [$net getName] -> level] && !($function eq "dff" && $pin eq "RESET_B")} {
      lappend tied "$pin $level"
    }
  }
  lappend ::used_lines [format "%-22s %-16s %s" [$inst getName] [[$inst getMaster] getName] [join $pins ", "]]
  if {[llength $tied]} { lappend ::used_lines [format "%-22s still tied: %s" "" [join $tied ", "]] }
}

# SPARES BY CLUSTER
set clusters {}
set free {}
set used_count {}
set area 0.0
set spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(c\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> cluster function number]} continue
  lappend spares [$inst getName]
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {![$inst isDoNotTouch]} { fail "[$inst getName] is not dont_touch" }
  if {![$inst isFixed]} { fail "[$inst getName] is not fixed in place" }
  if {$function in {tielo tiehi}} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { set used 1 }
  }
  foreach iterm [$inst getITerms] {
    if {$used || [$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp "^spare_${cluster}_(lo|hi)_\\d+$" [$net getName]]} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a tie net of its cluster"
    }
  }
  if {$used} { dict lappend clusters $cluster [list used $function] }
  if {$used && $reading eq "changed"} { used_inputs $inst $function }
  if {$function eq "dff" && ![string match *_hi_* [[[$inst findITerm RESET_B] getNet] getName]]} {
    fail "[$inst getName] has its reset not tied high"
  }
  set box [$inst getBBox]
  dict lappend clusters $cluster [list $function [[$inst getMaster] getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  dict incr used_count $function $used
  if {!$used} {
    dict lappend free $function [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
if {![dict size $clusters]} { fail "the layout has no spare cells" }

# COMPLETE CLUSTERS
set complete {}
puts $report [format "%-8s %9s %8s  %s" cluster x y state]
dict for {cluster items} $clusters {
  set counts {}
  set sum_x 0.0
  set sum_y 0.0
  set cells 0
  set used 0
  foreach item $items {
    if {[lindex $item 0] eq "used"} { incr used; continue }
    lassign $item function cell x y
    dict incr counts "$function $cell"
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr cells
  }
  set missing {}
  foreach {function cell count} $mix {
    set have [expr {[dict exists $counts "$function $cell"] ? [dict get $counts "$function $cell"] : 0}]
    if {$have < $count} { lappend missing "$function [expr {$count - $have}]" }
  }
  set x [expr {$sum_x / $cells}]
  set y [expr {$sum_y / $cells}]
  if {$used && !($reading eq "changed" && [llength $missing])} {
    set state "$used used"
  } elseif {[llength $missing]} {
    set state "missing $missing"
    fail "cluster $cluster is missing [join $missing {, }]"
  } else {
    set state complete
    lappend complete [list $cluster $x $y]
  }
  puts $report [format "%-8s %9.1f %8.1f  %s" $cluster $x $y $state]
}

# REACH
# Every placed cell other than fill, the spares and the antenna diodes, to the centre of the
# nearest complete cluster. The released reading fails on it.
set placed_cells {}
set worst 0.0
set worst_cell ""
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest Inf
  foreach site $complete {
    set nearest [expr {min($nearest, hypot($x - [lindex $site 1], $y - [lindex $site 2]))}]
  }
  incr placed
  lappend placed_cells [list [$inst getName] $x $y]
  if {$nearest > $worst} { set worst $nearest; set worst_cell [$inst getName] }
}
if {$reading eq "released" && $worst > $::env(SPARE_REACH_LIMIT)} {
  fail [format "%s lies %.0f um from the nearest complete cluster, over %s um" $worst_cell $worst $::env(SPARE_REACH_LIMIT)]
}

# REACH OF EACH FUNCTION
# The changed reading: every placed cell to the nearest free spare of each function, in Manhattan
# distance between centres, as the wires run, against the function's bar.
proc farthest {cells sites} {
  set worst -1.0
  set worst_cell ""
  foreach cell $cells {
    lassign $cell name x y
    set nearest Inf
    foreach site $sites {
      set distance [expr {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1])}]
      if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $worst} { set worst $nearest; set worst_cell $name }
  }
  list $worst $worst_cell
}
set function_lines {}
set functions_within 0
if {$reading eq "changed"} {
  if {!$placed} { fail "the layout has no placed cells" }
  foreach {function cell count} $mix {
    set limit [dict get $limits $function]
    set sites [expr {[dict exists $free $function] ? [dict get $free $function] : {}}]
    set used [expr {[dict exists $used_count $function] ? [dict get $used_count $function] : 0}]
    if {![llength $sites]} {
      fail "no free $function spare is left"
      lappend function_lines [format "%-6s %-16s %5d %5d %5d %9s %5s  %s" $function $cell $used $used 0 - $limit -]
      continue
    }
    lassign [farthest $placed_cells $sites] distance far_cell
    lappend function_lines [format "%-6s %-16s %5d %5d %5d %9.1f %5s  %s" $function $cell [expr {$used + [llength $sites]}] $used \
      [llength $sites] $distance $limit $far_cell]
    if {$distance > $limit} {
      fail [format "%s lies %.0f um from the nearest free %s spare, over %s um" $far_cell $distance $function $limit]
    } else {
      incr functions_within
    }
  }
}

# LEAKAGE AT TYPICAL
with_output_to_variable text { report_power -instances [get_cells spare_*] -digits 6 }
set leakage 0.0
set counted 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*([-+.eE0-9]+)\s+([-+.eE0-9]+)\s+([-+.eE0-9]+)\s+([-+.eE0-9]+)\s+(spare_\S+)\s*$} $line -> internal switching leak total name]} {
    set leakage [expr {$leakage + $leak}]
    incr counted
  }
}
if {$counted != [llength $spares]} { fail "the power report gives $counted of [llength $spares] spare cells" }

if {$reading eq "released"} {
  set summary [format "spare_cells: %d clusters (%d complete), %d cells, %.0f um2, leakage %.3f uW at typical, every placed cell within %.0f um of a complete cluster (%s)" \
    [dict size $clusters] [llength $complete] [llength $spares] $area [expr {$leakage * 1e6}] $worst $worst_cell]
} else {
  set summary [format "spare_cells: changed layout, %d clusters (%d complete), %d cells, %d spares used, %.0f um2, leakage %.3f uW at typical, %d of %d functions within their bars of a free spare from all %d placed cells" \
    [dict size $clusters] [llength $complete] [llength $spares] [tcl::mathop::+ 0 {*}[dict values $used_count]] $area \
    [expr {$leakage * 1e6}] $functions_within [expr {[llength $mix] / 3}] $placed]
  puts $report ""
  puts $report [format "%-6s %-16s %5s %5s %5s %9s %5s  %s" function cell all used free "reach um" bar "farthest placed cell"]
  foreach line $function_lines { puts $report $line }
  puts $report ""
  puts $report [expr {[llength $used_lines] ? "used spares:" : "used spares: none"}]
  foreach line $used_lines { puts $report $line }
  foreach line $function_lines { puts "spare_cells: $line" }
}
puts $report ""
puts $report $summary
close $report
puts $summary
if {[llength $failures]} { exit 1 }
