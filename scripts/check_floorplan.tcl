source [file join [file dirname [file normalize [info script]]] read_layout.tcl]
source [file join [file dirname [file normalize [info script]]] register_loads.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {text} { lappend ::failures $text; puts "FAIL $text" }
proc note {text} { puts "ok   $text" }
proc um {value} { format %.2f [expr {$value / double($::dbu)}] }

set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set pin_halo [expr {round($::env(MACRO_PIN_HALO) * $dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
if {$grid <= 0} { set grid 1 }

# UTILISATION
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set low $::env(UTILISATION_MIN)
set high $::env(UTILISATION_MAX)
if {$utilisation < $low || $utilisation > $high} {
  fail [format "utilisation %.1f %% outside %s to %s %%" $utilisation $low $high]
} else {
  note [format "utilisation %.1f %% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilisation $cell_area $macro_area $core_area]
}

# MACROS
# Every SRAM has its pins on the bottom edge of its LEF: a macro in the north half must be R0 and
# one in the south half MX, so that its pins face the logic.
set before [llength $failures]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
# The map banks are the one-port 64-bit macros, 1024 or 2048 words by block.
set bank_master RM_IHPSG13_1P_*x64_c2_bm_bist
set expected {
  RM_IHPSG13_1P_*x64_c2_bm_bist {4 north 2 south 2}
  RM_IHPSG13_2P_256x32_c2_bm_bist {1 north 1 south 0}
  RM_IHPSG13_2P_256x16_c2_bm_bist {1 north 0 south 1}
  RM_IHPSG13_1P_256x32_c2_bm_bist {1 north 0 south 1}
}
dict for {master want} $expected {
  set found [lmap inst $macros { if {[string match $master [[$inst getMaster] getName]]} { set inst } else continue }]
  set north [llength [lmap inst $found { if {[[$inst getBBox] yMin] > $middle_y} { set inst } else continue }]]
  set south [expr {[llength $found] - $north}]
  if {[list [llength $found] north $north south $south] ne $want} {
    fail "$master: [llength $found] placed, $north north and $south south, expected $want"
  }
}
set east_third [expr {[$core xMin] + 2 * [$core dx] / 3}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set north [expr {[$box yMin] > $middle_y}]
  set want [expr {$north ? "R0" : "MX"}]
  if {[$inst getOrient] ne $want} { fail "$name is [$inst getOrient], its pins must face [expr {$north ? "south" : "north"}] ($want)" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is [$inst getPlacementStatus], not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "$name is off the manufacturing grid" }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    fail "$name at ([um [$box xMin]], [um [$box yMin]]) is off the site grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist" && [$box xMin] < $east_third} {
    fail "$name (Planck table) is not in the east third"
  }
}
set banks [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst $macros { if {[string match $bank_master [[$inst getMaster] getName]]} { set inst } else continue }]]
foreach inst $banks {
  set box [$inst getBBox]
  if {[$box yMin] > $middle_y} continue
  set covered 0
  foreach other $banks {
    set obox [$other getBBox]
    if {[$obox yMin] > $middle_y && [$obox xMin] == [$box xMin]} { set covered 1 }
  }
  if {!$covered} { fail "south map bank [$inst getName] has no north bank above it" }
}
if {[llength $failures] == $before} { note "[llength $macros] macros placed, oriented, on the grids and apart" }

# HALOS
# No cell lies within the halo of a macro, nor within the deeper keep-out along its pin edge.
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    set x0 [expr {[$mbox xMin] - $halo}]
    set x1 [expr {[$mbox xMax] + $halo}]
    set y0 [expr {[$mbox yMin] - ([$macro getOrient] eq "R0" ? $pin_halo : $halo)}]
    set y1 [expr {[$mbox yMax] + ([$macro getOrient] eq "R0" ? $halo : $pin_halo)}]
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      if {$intruders < 10} { fail "[$inst getName] lies within the keep-out of [$macro getName]" }
      incr intruders
    }
  }
}
if {$intruders} { fail "$intruders cells in macro keep-outs" } else { note "no cell in a macro halo or pin keep-out" }

# PINS
set bank_north [lsort -integer -index 0 [lmap inst $banks {
  if {[[$inst getBBox] yMin] > $middle_y} { list [[$inst getBBox] xMin] [[$inst getBBox] xMax] } else continue }]]
set gap [list [lindex $bank_north 0 1] [lindex $bank_north 1 0]]
set table [lindex [lmap inst $macros { if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} { set inst } else continue }] 0]
set die [$block getDieArea]
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} { fail "$name has no pin shape"; incr misplaced; continue }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { fail "$name is on $layer"; incr misplaced }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {$y >= [$die yMax] - 1000 ? "north" : $y <= [$die yMin] + 1000 ? "south" : $x <= [$die xMin] + 1000 ? "west" : $x >= [$die xMax] - 1000 ? "east" : "inside"}]
  if {[string match in_* $name]} {
    if {$side ne "north" || $x < [lindex $gap 0] || $x > [lindex $gap 1]} { fail "$name is not on the north edge between map banks 0 and 1"; incr misplaced }
  } elseif {[string match out_* $name]} {
    if {$side ne "south" || $x < [[$table getBBox] xMax]} { fail "$name is not on the south edge east of the Planck table"; incr misplaced }
  } elseif {$side ne "west"} {
    fail "$name is on the $side side, not west"; incr misplaced
  }
}
if {!$misplaced} { note "[llength [$block getBTerms]] ports on their edges and on Metal2 to Metal5" }

# SUPPLY LAYERS
# The block's supply pins are TopMetal1 straps, and TopMetal2 is left to the chip.
set before [llength $failures]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { fail "no $net_name net"; continue }
  set top2 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} { incr top2 }
    }
  }
  if {$top2} { fail "$net_name has $top2 shapes on TopMetal2" }
  set layers [lsort -unique [lmap pin [concat {*}[lmap bterm [$net getBTerms] { $bterm getBPins }]] { [[lindex [$pin getBoxes] 0] getTechLayer] getName }]]
  if {$layers ne "TopMetal1"} { fail "$net_name pins are on '$layers', not TopMetal1" }
}
if {[llength $failures] == $before} { note "supply pins on TopMetal1 and nothing on TopMetal2" }

# SCAN CHAINS
# Each chain is traced from scan_in[i] over SCD and Q, through buffers, to scan_out[i].
proc scan_leaves {net} {
  lmap leaf [leaf_loads $net] {
    set pin [lindex $leaf 0]
    if {[$pin getTypeName] eq "dbBTerm"} {
      if {[string match scan_out* [$pin getName]]} { set pin } else continue
    } elseif {[[$pin getMTerm] getName] eq "SCD"} { set pin } else continue
  }
}
set chained {}
set lengths {}
set chains $::env(SCAN_CHAINS)
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { fail "chain $chain has no scan ports"; continue }
  set net [$scan_in getNet]
  set length 0
  set last ""
  while 1 {
    set next [scan_leaves $net]
    if {[llength $next] != 1} { fail "chain $chain forks or stops after [expr {$last eq "" ? "scan_in" : [$last getName]}] ([llength $next] scan loads)"; break }
    set pin [lindex $next 0]
    if {[$pin getTypeName] eq "dbBTerm"} {
      if {$pin ne $scan_out} { fail "chain $chain ends at [$pin getName]" }
      break
    }
    set flop [$pin getInst]
    if {[dict exists $chained $flop]} { fail "chain $chain meets [$flop getName] a second time"; break }
    dict set chained $flop $chain
    incr length
    set last $flop
    set net [[$flop findITerm Q] getNet]
  }
  if {$last ne "" && [string match $::env(SYNCHRONIZER_STAGES) [$last getName]]} { fail "chain $chain ends on the synchronizer stage [$last getName]" }
  lappend lengths $length
}
# Spare flops stay off the chains.
set registers [llength [lmap inst [$block getInsts] { if {[is_register $inst] && ![string match spare_* [$inst getName]]} { set inst } else continue }]]
if {[dict size $chained] != $registers} { fail "chains hold [dict size $chained] of $registers flops" }
if {[llength $lengths] == $chains && [tcl::mathfunc::min {*}$lengths] > 0} {
  set spread [expr {double([tcl::mathfunc::max {*}$lengths]) / [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1.1} { fail "chain lengths $lengths differ by more than 10 %" }
}
puts "     chains $lengths, [dict size $chained] of $registers flops"

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
