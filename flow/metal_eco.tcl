source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_base.odb 6_base.sdc
set block [ord::get_db_block]
set report_base $::env(REPORTS_DIR)/6_0_metal_eco

# SPARE CELLS
set spare_masters {
  dff sg13g2_sdfrbp_1  nand2 sg13g2_nand2_1  nor2 sg13g2_nor2_1  inv sg13g2_inv_1
  mux2 sg13g2_mux2_1  xor2 sg13g2_xor2_1  xnor2 sg13g2_xnor2_1  ao21 sg13g2_a21o_1
  oai21 sg13g2_o21ai_1  buf2 sg13g2_buf_2  buf8 sg13g2_buf_8
}

# A spare is free while none of its outputs has a net.
set free_spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_c\d+_([a-z0-9]+)_\d+$} [$inst getName] -> function]} continue
  if {![dict exists $spare_masters $function]} continue
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $spare_masters $function]} {
    error "metal_eco: [$inst getName] is a $master, not a [dict get $spare_masters $function]"
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { set used 1 }
  }
  if {!$used} { dict lappend free_spares $function $inst }
}
dict for {function insts} $free_spares { puts "metal_eco: [llength $insts] free $function spares" }

# CHANGE LIST
set changes {}
set line_number 0
set file [open $::env(ECO_CHANGES)]
foreach line [split [read $file] "\n"] {
  incr line_number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {![llength $words]} continue
  set command [lindex $words 0]
  set length [llength $words]
  if {!($command eq "cell" && $length in {3 4} || $command eq "net" && $length == 2 || $command eq "connect" && $length == 4
        || $command eq "disconnect" && $length == 3 || $command eq "move-loads" && $length >= 3
        || $command eq "chain" && $length == 3 && [string is digit [lindex $words 1]] && [string is digit [lindex $words 2]])} {
    error "metal_eco: line $line_number of $::env(ECO_CHANGES) not understood: $line"
  }
  # Chain lengths are for the scan check, not for this stage.
  if {$command ne "chain"} { lappend changes [list $line_number {*}$words] }
}
close $file

set cells {}
set chosen {}
set new_nets {}
foreach change $changes {
  lassign $change line_number command name value spare
  if {$command eq "cell"} {
    if {![dict exists $spare_masters $value]} { error "metal_eco: line $line_number: no spare function $value" }
    if {[dict exists $cells $name] || [$block findInst $name] ne "NULL"} { error "metal_eco: line $line_number: $name is taken" }
    dict set cells $name $value
    if {$spare ne ""} {
      set inst [$block findInst $spare]
      if {$inst eq "NULL" || [lsearch -exact [dict get $free_spares $value] $inst] < 0} {
        error "metal_eco: line $line_number: $spare is not a free $value spare"
      }
      dict set chosen $name $inst
    }
  } elseif {$command eq "net"} {
    if {[dict exists $new_nets $name] || [$block findNet $name] ne "NULL"} { error "metal_eco: line $line_number: net $name exists" }
    # The equivalence run takes a net named spare_* for a spare's own.
    if {[string match spare_* $name]} { error "metal_eco: line $line_number: net $name takes the spares' prefix" }
    dict set new_nets $name 1
  }
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "metal_eco: no net $name" }
  return $net
}

proc find_iterm {name pin} {
  global spare_of
  set inst [expr {[info exists spare_of($name)] ? $spare_of($name) : [[ord::get_db_block] findInst $name]}]
  if {$inst eq "NULL"} { error "metal_eco: no instance $name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "metal_eco: $name ([[$inst getMaster] getName]) has no pin $pin" }
  return $iterm
}

proc moved_loads {from pins} {
  set loads {}
  if {[llength $pins]} {
    foreach item $pins {
      set slash [string last / $item]
      set iterm [find_iterm [string range $item 0 [expr {$slash - 1}]] [string range $item [expr {$slash + 1}] end]]
      if {[$iterm getNet] ne $from} { error "metal_eco: $item is not on [$from getName]" }
      lappend loads $iterm
    }
  } else {
    foreach iterm [$from getITerms] {
      if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
    }
  }
  return $loads
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { set box [[$iterm getInst] getBBox]; set x [$box xCenter]; set y [$box yCenter] }
  return [list $x $y]
}

# SPARE SELECTION
# A cell line may name its spare. The others take, in their order, the free spare of their
# function with the least Manhattan distance summed over the placed pins that will share a net
# with it: every pin of an existing net that it joins, and the pins that other lines bring onto
# a new net that it joins.
dict for {name inst} $chosen {
  set function [dict get $cells $name]
  set spare_of($name) $inst
  dict set free_spares $function [lsearch -all -inline -not -exact [dict get $free_spares $function] $inst]
}
set pins_on_new_net {}
foreach change $changes {
  lassign $change line_number command name pin net
  if {$command eq "connect" && [dict exists $new_nets $net] && (![dict exists $cells $name] || [dict exists $chosen $name])} {
    dict lappend pins_on_new_net $net [pin_point [find_iterm $name $pin]]
  } elseif {$command eq "move-loads" && [dict exists $new_nets $pin]} {
    foreach iterm [moved_loads [find_net $name] [lrange $change 4 end]] { dict lappend pins_on_new_net $pin [pin_point $iterm] }
  }
}

set mapping {}
dict for {name function} $cells {
  if {[dict exists $chosen $name]} {
    set spare_of($name) [dict get $chosen $name]
    dict set mapping $name [list $function [$spare_of($name) getName] 0 0.0]
    puts "metal_eco: $name ($function) on [$spare_of($name) getName], as the list names it"
    continue
  }
  set points {}
  foreach change $changes {
    lassign $change line_number command cell pin net
    if {$command ne "connect" || $cell ne $name} continue
    if {[dict exists $new_nets $net]} {
      if {[dict exists $pins_on_new_net $net]} { lappend points {*}[dict get $pins_on_new_net $net] }
    } else {
      foreach iterm [[find_net $net] getITerms] { lappend points [pin_point $iterm] }
      foreach bterm [[find_net $net] getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} { lappend points [list $x $y] }
      }
    }
  }
  if {![llength $points]} { error "metal_eco: no placed pin to choose a spare for $name by" }
  if {![dict exists $free_spares $function] || ![llength [dict get $free_spares $function]]} {
    error "metal_eco: no free $function spare left for $name"
  }
  set best {}
  foreach inst [dict get $free_spares $function] {
    set box [$inst getBBox]
    set distance 0
    foreach point $points {
      lassign $point x y
      incr distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    }
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
  }
  lassign $best distance inst
  set spare_of($name) $inst
  dict set free_spares $function [lsearch -all -inline -not -exact [dict get $free_spares $function] $inst]
  set mean [expr {$distance / [llength $points] / double([$block getDbUnitsPerMicron])}]
  dict set mapping $name [list $function [$inst getName] [llength $points] $mean]
  puts [format "metal_eco: %s (%s) on %s, %.1f um from its %d pins on average" $name $function [$inst getName] $mean [llength $points]]
}

# EDITS
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $states
}
set cells_before [cell_states]

# Spares, their tie nets and other cells may be dont_touch, which bars their connections from
# changing. The mark is lifted for the edit and put back afterwards.
set released {}
proc release {object} {
  global released
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    dict set released $object 1
  }
}

set touched {}
proc attach {iterm net} {
  global touched
  release [$iterm getInst]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    release $old
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    release $net
    dict set touched [$net getName] $net
    $iterm connect $net
  }
}

global_route -start_incremental
foreach change $changes {
  lassign $change line_number command name pin net
  switch $command {
    net { odb::dbNet_create $block $name }
    connect { attach [find_iterm $name $pin] [find_net $net] }
    disconnect { attach [find_iterm $name $pin] NULL }
    move-loads {
      set to [find_net $pin]
      foreach iterm [moved_loads [find_net $name] [lrange $change 4 end]] { attach $iterm $to }
    }
  }
}
foreach object [dict keys $released] { $object setDoNotTouch 1 }

# Every touched net keeps one driver, and a used spare has no open input.
dict for {name net} $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { incr drivers } else { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  if {$drivers > 1 || ($loads && !$drivers)} { error "metal_eco: net $name has $drivers drivers and $loads loads" }
}
dict for {name item} $mapping {
  foreach iterm [$spare_of($name) getITerms] {
    if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getIoType] eq "INPUT" && [$iterm getNet] eq "NULL"} {
      error "metal_eco: $name leaves [[$iterm getMTerm] getName] of [$spare_of($name) getName] open"
    }
  }
}

# ROUTING
# Only the touched nets lose their wires; the router keeps every other wire and routes these.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "metal_eco: [dict size $touched] nets routed again: [lsort [dict keys $touched]]"
global_route -end_incremental
set drc_report $report_base.drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# CHECKS
# No cell may move, appear or go: a diode for an antenna would be a base-layer change, so an
# antenna violation fails the stage instead of being repaired.
set failures {}
if {[cell_states] ne $cells_before} { lappend failures "cells differ from the base layout" }
if {[file exists $drc_report] && [file size $drc_report]} { lappend failures "the router left violations in $drc_report" }
set antennas [check_antennas]
if {$antennas} { lappend failures "$antennas antenna violations" }
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend failures "net $name has no wire"
  }
}

set report [open $report_base.rpt w]
puts $report [format "%-20s %-8s %-28s %6s %10s" cell function spare pins mean_um]
dict for {name item} $mapping { puts $report [format "%-20s %-8s %-28s %6d %10.1f" $name {*}$item] }
puts $report "\nnets routed again"
foreach name [lsort [dict keys $touched]] { puts $report "  $name" }
puts $report "\nantenna violations $antennas"
puts $report "result [expr {[llength $failures] ? "FAIL: [join $failures {; }]" : "ok"}]"
close $report

if {[llength $failures]} { error "metal_eco: [join $failures {; }]" }
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
