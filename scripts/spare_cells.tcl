# The spare cells of the final database: each cluster's cells and their ties, whether they are kept
# (dont_touch, fixed) and unused, their area and leakage at typical, and the distance from every
# placed cell to the nearest complete cluster. Fails on a spare that is missing, used, untied, not
# kept, or on a cell farther than SPARE_REACH_LIMIT from a complete cluster.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_typ_1p20V_25C.lib] { read_liberty $lib }
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT) w]
set failures {}
proc fail {text} { lappend ::failures $text; puts "FAIL $text" }

# MIX
# Function, cell, and the count of each in a cluster.
set mix {
  dff sg13g2_sdfrbp_1 1  nand2 sg13g2_nand2_1 2  nor2 sg13g2_nor2_1 2  inv sg13g2_inv_1 2
  mux2 sg13g2_mux2_1 1  xor2 sg13g2_xor2_1 1  xnor2 sg13g2_xnor2_1 1  ao21 sg13g2_a21o_1 1
  oai21 sg13g2_o21ai_1 1  buf2 sg13g2_buf_2 1  buf8 sg13g2_buf_8 1
}

# SPARES BY CLUSTER
set clusters {}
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
  if {$function eq "dff" && ![string match *_hi_* [[[$inst findITerm RESET_B] getNet] getName]]} {
    fail "[$inst getName] has its reset not tied high"
  }
  set box [$inst getBBox]
  dict lappend clusters $cluster [list $function [[$inst getMaster] getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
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
  if {$used} {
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
# nearest complete cluster.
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
  if {$nearest > $worst} { set worst $nearest; set worst_cell [$inst getName] }
}
if {$worst > $::env(SPARE_REACH_LIMIT)} {
  fail [format "%s lies %.0f um from the nearest complete cluster, over %s um" $worst_cell $worst $::env(SPARE_REACH_LIMIT)]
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

set summary [format "spare_cells: %d clusters (%d complete), %d cells, %.0f um2, leakage %.3f uW at typical, every placed cell within %.0f um of a complete cluster (%s)" \
  [dict size $clusters] [llength $complete] [llength $spares] $area [expr {$leakage * 1e6}] $worst $worst_cell]
puts $report ""
puts $report $summary
close $report
puts $summary
if {[llength $failures]} { exit 1 }
