set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# RESET SYNCHRONIZER BESIDE ITS PIN
# rst_n is bounded at 8 ns from the west pin to the synchronizer, counted from the registers' mean
# clock arrival. Placed by its loads, the synchronizer sat 1.7 mm east of the pin, and the bound's
# path took 2 ns of repeaters after 2.4 ns of clock, the worst path of shift mode. The synchronizer
# and the gates in front of its flops are moved beside the pin, and its one registered output is
# carried east to the unit resets by the repair's repeaters, on a path of a whole clock period.
proc cone {iterm depth} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0} { return $found }
  foreach driver [$net getITerms] {
    if {[$driver getIoType] ne "OUTPUT"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    lappend found $inst
    foreach input [$inst getITerms] {
      if {[$input getIoType] eq "INPUT"} { lappend found {*}[cone $input [expr {$depth - 1}]] }
    }
  }
  return $found
}
set cells {}
foreach inst [$block getInsts] {
  if {![string match u_reset_sync.* [$inst getName]]} continue
  dict set cells [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
    foreach gate [cone $iterm 4] { dict set cells [$gate getName] $gate }
  }
}

# The repair after the tree took the input buffer off the now short rst_n net, and every port
# must meet a buffer before its logic: the buffer that rst_n drives is kept, at the size to which
# the ECO sizes the reset input's repeaters.
set port_buffers {}
foreach iterm [[$block findNet rst_n] getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    $inst setDoNotTouch 1
    lappend port_buffers [$inst getName]
    dict set cells [$inst getName] $inst
  }
}
if {![llength $port_buffers]} { error "reset_sync: rst_n drives no buffer" }

set pin [lindex [[$block findBTerm rst_n] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set core [$block getCoreArea]
set x [expr {[$core xMin] + round(20 * $dbu)}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
dict for {name inst} $cells {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}
puts [format "reset_sync: %d cells moved beside rst_n at %.0f um, %s" [dict size $cells] [expr {$y / double($dbu)}] [dict keys $cells]]
puts "reset_sync: port buffer $port_buffers kept"
