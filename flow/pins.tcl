set block [ord::get_db_block]

# PINS OF RELEASE 1.3
# Release 2.0 keeps release 1.3's outline, pins and pin order, so that the chip can take either
# block in the same place. Every signal pin is placed as the committed abstract of release 1.3
# draws it, and the pin placer has none left to choose.
set abstract [open $::env(PIN_ABSTRACT)]
set text [read $abstract]
close $abstract
set pins {}
foreach {all name body} [regexp -all -inline {\n  PIN (\S+)\n(.*?)\n  END \1} $text] {
  if {[regexp {USE (POWER|GROUND) ;} $body]} continue
  set shapes [regexp -all -inline {LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body]
  if {[llength $shapes] != 6} { error "pins: $name has [expr {[llength $shapes] / 6}] shapes in $::env(PIN_ABSTRACT), not one" }
  lassign $shapes -> layer x1 y1 x2 y2
  if {[$block findBTerm $name] eq "NULL"} { error "pins: $name of the abstract is no port of the design" }
  lappend pins [list $name $layer [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}

# PIN ORDER OF RELEASE 1.3
# crepe_tip_8k (PIN_PLACEMENT = order) has an outline of its own, so its pins keep crepe_tip's
# order and pitch along each edge, in windows of this layout. The inputs are centred in the gap
# between map banks 0 and 1, the outputs in the south strip east of the Planck table, and the west
# pins on the core's height, which is the map's channel. Each window starts on the track grid.
if {[info exists ::env(PIN_PLACEMENT)] && $::env(PIN_PLACEMENT) eq "order"} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  regexp {SIZE (\S+) BY (\S+) ;} $text -> abstract_width abstract_height
  set north {}
  set south {}
  set west {}
  foreach pin $pins {
    lassign $pin name layer x y
    if {$y > $abstract_height - 1.0} {
      lappend north $pin
    } elseif {$y < 1.0} {
      lappend south $pin
    } elseif {$x < 1.0} {
      lappend west $pin
    } else {
      error "pins: $name is on no edge of $::env(PIN_ABSTRACT) that this layout uses"
    }
  }
  set banks {}
  set table ""
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_1P_*x64_c2_bm_bist $master] && [$inst getOrient] eq "R0"} { lappend banks [$inst getBBox] }
    if {$master eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} { set table [$inst getBBox] }
  }
  if {[llength $banks] != 2 || $table eq ""} { error "pins: expected two north map banks and the Planck table" }
  set banks [lsort -integer -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $banks]
  set north_centre [expr {([[lindex $banks 0] xMax] + [[lindex $banks 1] xMin]) / 2.0 / $dbu}]
  set south_centre [expr {([$table xMax] + [$core xMax]) / 2.0 / $dbu}]
  set west_centre [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
  set die_top [expr {[$die yMax] / double($dbu)}]
  foreach {edge axis centre pitch} [list north 2 $north_centre 0.48 south 2 $south_centre 0.48 west 3 $west_centre 0.42] {
    set group [lsort -real -index $axis [set $edge]]
    set first [lindex $group 0 $axis]
    set span [expr {[lindex $group end $axis] - $first}]
    set start [expr {round(($centre - $span / 2.0) / $pitch) * $pitch}]
    foreach pin $group {
      lassign $pin name layer x y width height
      set along [expr {$start + [lindex $pin $axis] - $first}]
      switch $edge {
        north { set location [list $along [expr {$die_top - ($abstract_height - $y)}]] }
        south { set location [list $along $y] }
        west { set location [list $x $along] }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
    }
    puts [format "pins: %d %s pins from %.2f um" [llength $group] $edge $start]
  }
} else {
  foreach pin $pins {
    lassign $pin name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} { error "pins: port [$bterm getName] is not in $::env(PIN_ABSTRACT)" }
}
puts "pins: [llength $pins] signal pins placed from $::env(PIN_ABSTRACT)"
