set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MIX
# One cluster holds the gates that this logic is built of, a scan flop of the kind that every
# register uses, and buffers for long nets. Name, cell, and the input pins that are tied low.
set mix {
  dff   sg13g2_sdfrbp_1 {D SCD SCE CLK}
  nand2 sg13g2_nand2_1  {A B}
  nand2 sg13g2_nand2_1  {A B}
  nor2  sg13g2_nor2_1   {A B}
  nor2  sg13g2_nor2_1   {A B}
  inv   sg13g2_inv_1    {A}
  inv   sg13g2_inv_1    {A}
  mux2  sg13g2_mux2_1   {A0 A1 S}
  xor2  sg13g2_xor2_1   {A B}
  xnor2 sg13g2_xnor2_1  {A B}
  ao21  sg13g2_a21o_1   {A1 A2 B1}
  oai21 sg13g2_o21ai_1  {A1 A2 B1}
  buf2  sg13g2_buf_2    {A}
  buf8  sg13g2_buf_8    {A}
}
# The tie cells' fanout limit is the library's default of 8.
set tie_loads 8

# CLUSTER SITES
# The placed logic is binned on a 20 um grid. The sites are the centres of k-means clusters of the
# occupied bins, each moved to its nearest occupied bin, for the least k at which every occupied
# bin lies within SPARE_REACH of a site. Distances are Manhattan, as the wires of a change run and
# as the reach bars are read. The seeds are spread from the middle outwards.
set bin [expr {round(20 * $dbu)}]
set reach $::env(SPARE_REACH)
set occupied {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  dict set occupied [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]] 1
}
# The SRAM clock spine is built after the tree, at the clock port's height, with a repeater every
# SRAM_SPINE_PITCH up to the easternmost SRAM clock pin (sram_clocks.tcl). Where the core is much
# taller than its logic (crepe_tip_8k), a station can stand in an empty part of the core, so with
# SPARE_COVER_SPINE = 1 the stations' bins count as occupied too, and so do those of the taps,
# which stand halfway between the spine and each SRAM's clock pin.
if {[info exists ::env(SPARE_COVER_SPINE)] && $::env(SPARE_COVER_SPINE)} {
  set port_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
  set spine_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set east 0
  set taps 0
  foreach iterm [[$block findNet clk] getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set east [expr {max($east, $pin_x)}]
    dict set occupied [list [expr {$pin_x / $bin}] [expr {($pin_y + $spine_y) / 2 / $bin}]] 1
    incr taps
  }
  set step [expr {round($::env(SRAM_SPINE_PITCH) * $dbu)}]
  set stations 0
  for {set x [expr {$step / 2}]} {1} {incr x $step} {
    dict set occupied [list [expr {$x / $bin}] [expr {$spine_y / $bin}]] 1
    incr stations
    if {$x + $step / 2 >= $east} break
  }
  puts "spare_cells: $stations SRAM clock spine stations and $taps taps counted as occupied"
}
set points [lmap key [lsort [dict keys $occupied]] { list [expr {20.0 * [lindex $key 0] + 10}] [expr {20.0 * [lindex $key 1] + 10}] }]

proc nearest {point centres} {
  lassign $point x y
  set best 0
  set best_distance Inf
  set index 0
  foreach centre $centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$distance < $best_distance} { set best $index; set best_distance $distance }
    incr index
  }
  list $best $best_distance
}

proc cluster_sites {points count} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points { set sum_x [expr {$sum_x + [lindex $point 0]}]; set sum_y [expr {$sum_y + [lindex $point 1]}] }
  set centres [list [lindex $points [lindex [nearest [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]] $points] 0]]]
  set distances [lmap point $points { lindex [nearest $point $centres] 1 }]
  while {[llength $centres] < $count} {
    set far [lsearch -exact -real $distances [tcl::mathfunc::max {*}$distances]]
    set centre [lindex $points $far]
    lappend centres $centre
    set distances [lmap point $points distance $distances {
      expr {min($distance, abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1]))}
    }]
  }
  for {set round 0} {$round < 30} {incr round} {
    set sums [lrepeat [llength $centres] {0.0 0.0 0}]
    foreach point $points {
      set index [lindex [nearest $point $centres] 0]
      lassign [lindex $sums $index] sx sy n
      lset sums $index [list [expr {$sx + [lindex $point 0]}] [expr {$sy + [lindex $point 1]}] [incr n]]
    }
    set centres [lmap sum $sums centre $centres {
      lassign $sum sx sy n
      expr {$n ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : $centre}
    }]
  }
  set sites [lmap centre $centres { lindex $points [lindex [nearest $centre $points] 0] }]
  set worst [tcl::mathfunc::max {*}[lmap point $points { lindex [nearest $point $sites] 1 }]]
  list $sites $worst
}

# Bins that the k-means sites leave beyond reach, single cells at the outline mostly, get sites
# of their own, farthest first. The count with the fewest sites in all is kept.
proc with_outliers {points sites reach} {
  while {1} {
    set distances [lmap point $points { lindex [nearest $point $sites] 1 }]
    set worst [tcl::mathfunc::max {*}$distances]
    if {$worst <= $reach} { return [list $sites $worst] }
    lappend sites [lindex $points [lsearch -exact -real $distances $worst]]
  }
}
set first [expr {int(ceil([llength $points] * 400.0 / (1.6 * $reach * $reach)))}]
set best {}
for {set count $first} {$count < $first + 20} {incr count} {
  lassign [with_outliers $points [lindex [cluster_sites $points $count] 0] $reach] found worst
  puts [format "spare_cells: %d k-means sites and %d more reach every occupied bin within %.0f um" $count \
    [expr {[llength $found] - $count}] $worst]
  if {![llength $best] || [llength $found] < [llength $best]} { set best $found }
}
set sites $best
set sites [lsort -real -index 0 [lsort -real -index 1 $sites]]

# CLUSTERS
# Cells start in three rows around the site, and the legaliser puts them on free sites. Every input
# is tied, and every output is left open. The flop's reset is held inactive, and its clock is tied
# low: on the clock, the spare flops at the clusters' sites took 138 more tree buffers and 128 ps
# more insertion delay at slow (run route-4), and an ECO that uses one joins its clock to the nearest leaf net instead.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spares {}
set index 0
foreach site $sites {
  set tag [format c%02d $index]
  incr index
  set cx [expr {round([lindex $site 0] * $dbu)}]
  set cy [expr {round([lindex $site 1] * $dbu)}]
  set count {}
  set ties 0
  set tie_net ""
  set row 0
  set x [expr {$cx - round(12 * $dbu)}]
  foreach {function cell pins} $mix {
    set master [[ord::get_db] findMaster $cell]
    set number [expr {[dict exists $count $function] ? [dict get $count $function] : 0}]
    dict set count $function [expr {$number + 1}]
    set inst [odb::dbInst_create $block $master spare_${tag}_${function}_$number]
    $inst setLocation $x [expr {$cy + ($row - 1) * $row_height}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
    if {$x > $cx + round(12 * $dbu)} { set x [expr {$cx - round(12 * $dbu)}]; incr row }
    lappend spares $inst
    foreach pin $pins {
      if {$tie_net eq "" || [llength [$tie_net getITerms]] > $tie_loads} {
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] spare_${tag}_tielo_$ties]
        $tie setLocation $x [expr {$cy + ($row - 1) * $row_height}]
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block spare_${tag}_lo_$ties]
        [$tie findITerm L_LO] connect $tie_net
        lappend spares $tie
        incr ties
      }
      [$inst findITerm $pin] connect $tie_net
    }
    if {$function eq "dff"} {
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] spare_${tag}_tiehi_0]
      $tie setLocation [expr {$cx + round(12 * $dbu)}] [expr {$cy - 2 * $row_height}]
      $tie setPlacementStatus PLACED
      set high [odb::dbNet_create $block spare_${tag}_hi_0]
      [$tie findITerm L_HI] connect $high
      [$inst findITerm RESET_B] connect $high
      lappend spares $tie
    }
  }
  puts [format "spare_cells: cluster %s at %7.1f %6.1f" $tag [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
}
global_connect

# KEEPING THEM
# Legalised now, then fixed, so that later legalising leaves the clusters where they are, and kept
# from every later repair.
detailed_placement
set area 0
foreach inst $spares {
  $inst setPlacementStatus LOCKED
  $inst setDoNotTouch 1
  set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
}
foreach net [$block getNets] {
  if {[string match spare_c* [$net getName]]} { $net setDoNotTouch 1 }
}
puts [format "spare_cells: %d clusters, %d cells with their tie cells, %.0f um2, reach %s um" [llength $sites] \
  [llength $spares] [expr {$area / $dbu / $dbu}] $::env(SPARE_REACH)]
