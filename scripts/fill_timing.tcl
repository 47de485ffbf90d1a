source [file join [file dirname [file normalize [info script]]] read_layout.tcl]
source [file join [file dirname [file normalize [info script]]] rc_corners.tcl]
set ::clock_tree_built 1
set block [ord::get_db_block]
set base [file rootname $::env(REPORT)]
set mode [file rootname [file tail $::env(LAYOUT_SDC)]]
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# WITHOUT FILL
# Extracted first, on the layout as delivered, exactly as the final slack report and sign-off see it.
rc::extract $base.bare $corner

# CHIP FILL
# The flow's density fill with the kit's rules (FILL_RULES). The chip fills every layer up to
# TopMetal1 over the block, and TopMetal2 is left to the chip, so its fill is dropped here.
package require json
set in [open $::env(FILL_RULES)]
set rules [json::json2dict [read $in]]
close $in
foreach layer $fill_layers {
  if {![dict exists $rules layers $layer]} { error "fill_timing: $::env(FILL_RULES) has no rules for $layer" }
}
density_fill -rules $::env(FILL_RULES)
set fill_rects {}
set dropped 0
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if {$layer in $fill_layers} {
    set rect [$fill getRect]
    dict lappend fill_rects $layer [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  } else {
    incr dropped
  }
}
if {![dict size $fill_rects]} { error "fill_timing: density fill placed no shape" }

# EXTRACTION WITH FILL AS FILL
# Extracted again with the fill in the database as fill. Where the two agree, the extractor has
# skipped the fill, and the fill is drawn again below as wires the extractor reads.
proc total_cap {spef} {
  set in [open $spef]
  set total 0.0
  set unit ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+PF} $line -> unit]} continue
    if {[regexp {^\*D_NET\s+\S+\s+(\S+)} $line -> cap]} { set total [expr {$total + $cap}] }
  }
  close $in
  if {$unit eq ""} { error "fill_timing: $spef has no capacitance unit" }
  expr {$total * $unit}
}
rc::extract $base.native $corner
set bare_total [total_cap $base.bare.$corner.spef]
set native_total [total_cap $base.native.$corner.spef]
if {abs($native_total - $bare_total) > 1e-6 * $bare_total} {
  error "fill_timing: the extractor now reads the fill ($bare_total pF without, $native_total pF with); the grounded model would count it twice"
}
file delete $base.native.$corner.spef

# GROUNDED FILL MODEL
# Every fill shape becomes a wire of one grounded special net, which the extractor treats as a
# neighbour at a fixed potential. That bounds from above what floating fill adds to each net.
foreach fill [$block getFills] { odb::dbFill_destroy $fill }
set fill_net [odb::dbNet_create $block CHIP_FILL]
if {$fill_net eq "NULL"} { error "fill_timing: the layout already has a net CHIP_FILL" }
$fill_net setSpecial
$fill_net setSigType GROUND
set fill_wire [odb::dbSWire_create $fill_net ROUTED]
set tech [ord::get_db_tech]
dict for {layer rects} $fill_rects {
  set tech_layer [$tech findLayer $layer]
  foreach rect $rects { odb::dbSBox_create $fill_wire $tech_layer {*}$rect FILLWIRE }
}
rc::extract $base.fill $corner
set fill_total [total_cap $base.fill.$corner.spef]

# DENSITY
# Fill area over the die, and the share of it that lies over the SRAMs.
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy]}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set density {}
foreach layer $fill_layers {
  set area 0.0
  set over_macros 0.0
  set rects {}
  if {[dict exists $fill_rects $layer]} { set rects [dict get $fill_rects $layer] }
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    set rect_area [expr {double($x2 - $x1) * ($y2 - $y1)}]
    set area [expr {$area + $rect_area}]
    foreach box $macro_boxes {
      lassign $box bx1 by1 bx2 by2
      if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
        set over_macros [expr {$over_macros + $rect_area}]
        break
      }
    }
  }
  set share [expr {$area > 0 ? 100.0 * $over_macros / $area : 0.0}]
  dict set density $layer [list [llength $rects] [expr {100.0 * $area / $die_area}] $share]
}

# NET CAPACITANCE
proc net_caps {spef} {
  set in [open $spef]
  set names {}
  set caps {}
  set unit 1.0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+PF} $line -> unit]} continue
    if {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} { dict set names *$index $name; continue }
    if {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> net cap]} {
      if {[dict exists $names $net]} { set net [dict get $names $net] }
      dict set caps [string map {\\ {}} $net] [expr {$cap * $unit}]
    }
  }
  close $in
  return $caps
}
set bare_caps [net_caps $base.bare.$corner.spef]
set fill_caps [net_caps $base.fill.$corner.spef]

# TIMING
# Both parasitic sets are timed in this session: the bare one ahead of the SDC, as sign-off reads
# it, then the filled one, which replaces every net's parasitics. The timer is never taken back to
# the bare set: a path search after the bare SPEF was read again crashed it (signal 11).
proc endpoint_paths {delay} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
    dict set found [get_full_name [get_property $path_end endpoint]] \
      [list [get_property $path_end slack] [expr {1e9 * [$path_end data_arrival_time]}] [expr {1e9 * [$path_end data_required_time]}]]
  }
  return $found
}

proc path_nets {name delay} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports $name] }
  set path_end [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
  set nets {}
  foreach point [get_property $path_end points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    # A top port has no net of its own here.
    if {$net ni {"" NULL}} { lappend nets [get_full_name $net] }
  }
  lsort -unique $nets
}

rc::load $base.bare $corner
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set bare [dict create setup [worst_slack -max] hold [worst_slack -min] \
  setup_paths [endpoint_paths max] hold_paths [endpoint_paths min]]

rc::load $base.fill $corner
set filled [dict create setup [worst_slack -max] hold [worst_slack -min] \
  setup_paths [endpoint_paths max] hold_paths [endpoint_paths min]]
foreach check {setup hold} {
  if {![dict size [dict get $filled ${check}_paths]]} { error "fill_timing: no $check path found" }
}

# MOVES
# For each endpoint: slack before and after, and the change of its data arrival and of its
# required time (the capture clock's share).
set moves {}
foreach check {setup hold} {
  set rows {}
  dict for {pin after} [dict get $filled ${check}_paths] {
    if {![dict exists $bare ${check}_paths $pin]} continue
    set before [dict get $bare ${check}_paths $pin]
    lappend rows [list $pin [lindex $before 0] [lindex $after 0] [expr {[lindex $after 0] - [lindex $before 0]}] \
      [expr {[lindex $after 1] - [lindex $before 1]}] [expr {[lindex $after 2] - [lindex $before 2]}]]
  }
  dict set moves $check $rows
}

# REPORT
proc cap_gains {nets} {
  set gains {}
  foreach net $nets {
    if {![dict exists $::bare_caps $net] || ![dict exists $::fill_caps $net]} continue
    set before [dict get $::bare_caps $net]
    lappend gains [list $net [expr {1000.0 * $before}] [expr {1000.0 * ([dict get $::fill_caps $net] - $before)}]]
  }
  lsort -real -decreasing -index 2 $gains
}

proc move_table {report title rows delay} {
  puts $report ""
  puts $report $title
  puts $report [format "%-60s %8s %8s %8s %8s %8s" endpoint bare fill change arrival required]
  foreach row $rows {
    lassign $row pin before after change arrival required
    puts $report [format "%-60s %8.4f %8.4f %+8.4f %+8.4f %+8.4f" $pin $before $after $change $arrival $required]
    foreach gain [lrange [cap_gains [path_nets $pin $delay]] 0 1] {
      puts $report [format "    net %-52s %8.2f fF %+7.2f fF" {*}$gain]
    }
  }
}

set report [open $::env(REPORT) w]
puts $report "Chip fill over the block, $mode mode, $corner corner ([get_name [lindex [get_libs *] 0]]), from $::env(LAYOUT_DEF)"
puts $report ""
puts $report "Fill (density fill, $::env(FILL_RULES); $dropped TopMetal2 shapes dropped)"
puts $report "[llength $macro_boxes] SRAMs cover [format %.1f [expr {100.0 * [tcl::mathop::+ 0.0 {*}[lmap box $macro_boxes {
  lassign $box x1 y1 x2 y2; expr {double($x2 - $x1) * ($y2 - $y1)} }]] / $die_area}]] % of the die"
puts $report [format "%-10s %8s %9s %13s" layer shapes density% "over SRAMs%"]
dict for {layer row} $density { puts $report [format "%-10s %8d %9.2f %13.1f" $layer {*}$row] }
puts $report ""
puts $report "Extraction (total net capacitance, pF)"
puts $report [format "%-34s %10.3f" "without fill" $bare_total]
puts $report [format "%-34s %10.3f" "fill in the database as fill" $native_total]
puts $report [format "%-34s %10.3f" "fill as grounded wires" $fill_total]
puts $report ""
puts $report "Worst slack (ns)"
puts $report [format "%-8s %9s %9s %9s" check bare fill change]
foreach check {setup hold} {
  set before [dict get $bare $check]
  set after [dict get $filled $check]
  puts $report [format "%-8s %9.4f %9.4f %+9.4f" $check $before $after [expr {$after - $before}]]
}
set largest {}
foreach check {setup hold} delay {max min} {
  set by_slack [lsort -real -index 2 [dict get $moves $check]]
  set by_change [lsort -real -index 3 [dict get $moves $check]]
  dict set largest $check [lindex $by_change 0]
  move_table $report "Worst $check endpoints with fill (ns; arrival and required are changes), and their nets that gained most" \
    [lrange $by_slack 0 9] $delay
  move_table $report "Endpoints whose $check slack fell most (ns)" [lrange $by_change 0 9] $delay
}
puts $report ""
puts $report "Nets that gained most capacitance (fF)"
puts $report [format "%-60s %9s %9s %9s" net bare fill gain]
set gains {}
dict for {net cap} $fill_caps {
  if {[dict exists $bare_caps $net]} { lappend gains [list $net [dict get $bare_caps $net] $cap [expr {$cap - [dict get $bare_caps $net]}]] }
}
set gains [lsort -real -decreasing -index 3 $gains]
foreach gain [lrange $gains 0 14] {
  lassign $gain net before after change
  puts $report [format "%-60s %9.2f %9.2f %9.2f" $net [expr {1000 * $before}] [expr {1000 * $after}] [expr {1000 * $change}]]
}
# Clock nets go by the tree builder's names (clknet_*), the SRAM spine's (sram_clknet_*) and the
# root net clk.
puts $report ""
puts $report "Clock nets that gained most capacitance (fF)"
puts $report [format "%-60s %9s %9s %9s" net bare fill gain]
set clock_gains [lsearch -all -inline -regexp $gains {^(clknet_\S+|sram_clknet_\S+|clk) }]
foreach gain [lrange $clock_gains 0 9] {
  lassign $gain net before after change
  puts $report [format "%-60s %9.2f %9.2f %9.2f" $net [expr {1000 * $before}] [expr {1000 * $after}] [expr {1000 * $change}]]
}
set clock_before [tcl::mathop::+ 0.0 {*}[lmap gain $clock_gains { lindex $gain 1 }]]
set clock_after [tcl::mathop::+ 0.0 {*}[lmap gain $clock_gains { lindex $gain 2 }]]
puts $report [format "%-60s %9.2f %9.2f %9.2f" "all [llength $clock_gains] clock nets" \
  [expr {1000 * $clock_before}] [expr {1000 * $clock_after}] [expr {1000 * ($clock_after - $clock_before)}]]
close $report

# SUMMARY LINE
# Read by fill_summary.py as keys and values. Beside the largest hold drop anywhere, the largest
# at the endpoints with under 0.25 ns of hold without fill, where the margin is what covers it.
set hold_move [dict get $largest hold]
set setup_move [dict get $largest setup]
set near [lsort -real -index 3 [lmap row [dict get $moves hold] { expr {[lindex $row 1] < 0.25 ? $row : [continue]} }]]
set near_move [expr {[llength $near] ? [lindex $near 0] : [list - 0 0 0]}]
puts [format "fill_timing: mode %s corner %s setup_bare %.4f setup_fill %.4f hold_bare %.4f hold_fill %.4f\
 setup_drop %.4f setup_drop_at %s hold_drop %.4f hold_drop_at %s hold_drop_slack %.4f near_hold_drop %.4f\
 near_hold_drop_at %s near_endpoints %d cap_bare_pf %.3f cap_fill_pf %.3f density %s" \
  $mode $corner [dict get $bare setup] [dict get $filled setup] [dict get $bare hold] [dict get $filled hold] \
  [expr {-[lindex $setup_move 3]}] [lindex $setup_move 0] [expr {-[lindex $hold_move 3]}] [lindex $hold_move 0] \
  [lindex $hold_move 2] [expr {-[lindex $near_move 3]}] [lindex $near_move 0] [llength $near] $bare_total $fill_total \
  [join [lmap {layer row} $density { format %s=%.2f/%.1f $layer [lindex $row 1] [lindex $row 2] }] ,]]
