set block [ord::get_db_block]

# PINS OF RELEASE 1.3
# Release 2.0 keeps release 1.3's outline, pins and pin order, so that the chip can take either
# block in the same place. Every signal pin is placed as the committed abstract of release 1.3
# draws it, and the pin placer has none left to choose.
set abstract [open $::env(PIN_ABSTRACT)]
set text [read $abstract]
close $abstract
set placed 0
foreach {all name body} [regexp -all -inline {\n  PIN (\S+)\n(.*?)\n  END \1} $text] {
  if {[regexp {USE (POWER|GROUND) ;} $body]} continue
  set shapes [regexp -all -inline {LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body]
  if {[llength $shapes] != 6} { error "pins: $name has [expr {[llength $shapes] / 6}] shapes in $::env(PIN_ABSTRACT), not one" }
  lassign $shapes -> layer x1 y1 x2 y2
  if {[$block findBTerm $name] eq "NULL"} { error "pins: $name of the abstract is no port of the design" }
  place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  incr placed
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} { error "pins: port [$bterm getName] is not in $::env(PIN_ABSTRACT)" }
}
puts "pins: $placed signal pins placed from $::env(PIN_ABSTRACT)"
