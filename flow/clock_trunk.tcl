set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock [$block findNet clk]

# SRAM CLOCK PINS OFF THE TREE
# The tree builder balances the registers alone. After the tree the SRAMs are clocked ahead of
# the registers from a spine of their own (sram_clocks.tcl, from cts_repair.tcl). Balanced with
# the registers in release 1.0, they took about 290 more tree buffers, and 1,632 delay cells at
# their pins (run record route-3).
set ::sram_clock_pins {}
foreach iterm [$clock getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
}
puts "clock_trunk: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# TRUNK
# The clock enters at the west edge, and the registers lie along the map's channel and in the
# logic east of the map. A trunk of large repeaters carries the clock from the port along the
# channel to the registers' centroid, and the tree builder roots the register tree at its end.
# Left to itself, the builder reached the centroid through seven levels of repeaters with fanouts
# of one or two, 1.35 ns at slow.
set sinks {}
set sum_x 0
foreach iterm [$clock getITerms] {
  if {[$iterm getIoType] ne "INPUT"} continue
  lappend sinks $iterm
  incr sum_x [lindex [[$iterm getInst] getLocation] 0]
}
set trunk_end [expr {$sum_x / [llength $sinks]}]
set port_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set trunk_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set step [expr {round($::env(CLOCK_TRUNK_PITCH) * $dbu)}]
set driver $clock
set x [expr {$step / 2}]
set trunk {}
while {1} {
  set buffer [odb::dbInst_create $block $master clock_trunk_[llength $trunk]]
  $buffer setLocation $x $trunk_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driver
  set driver [odb::dbNet_create $block clknet_trunk_[llength $trunk]]
  $driver setSigType CLOCK
  [$buffer findITerm X] connect $driver
  lappend trunk [$buffer getName]
  if {$x >= $trunk_end} break
  set x [expr {min($x + $step, $trunk_end)}]
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $driver
}

# The builder keeps cells that it may not touch, and builds the tree below them.
set_dont_touch [get_cells $trunk]
puts [format "clock_trunk: %d %s to %.0f um, %d sinks at its end" [llength $trunk] [$master getName] \
  [expr {$x / double($dbu)}] [llength $sinks]]
