# SRAM CLOCK SPINE
# The request registers in front of each SRAM launch on the edge at which it captures, and the
# SRAMs' hold times (0.2 to 0.41 ns at fast, up to 0.67 ns at slow) would otherwise be met by
# delay cells on every address, data, mask and enable pin. The SRAMs are clocked ahead of the
# registers instead, from a spine of large repeaters that runs east from the clock port along the
# map's channel, with one tap buffer for each SRAM. The lead costs only setup into the SRAM
# inputs, which keep over 5 ns, and the read paths gain it.
proc build_sram_spine {pins pitch spine_cell tap_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
  set spine_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

  # clock pins of each SRAM
  set macros {}
  set east 0
  foreach item $pins {
    lassign $item name pin
    set iterm [[$block findInst $name] findITerm $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend macros $name [list $iterm $x $y]
    set east [expr {max($east, $x)}]
  }

  # spine
  set spine_master [[ord::get_db] findMaster $spine_cell]
  set tap_master [[ord::get_db] findMaster $tap_cell]
  set step [expr {round($pitch * $dbu)}]
  set stations {}
  set driver [$block findNet clk]
  set x [expr {$step / 2}]
  while {1} {
    set index [llength $stations]
    set buffer [odb::dbInst_create $block $spine_master sram_clock_spine_$index]
    $buffer setLocation $x $spine_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $driver
    set driver [odb::dbNet_create $block sram_clknet_spine_$index]
    $driver setSigType CLOCK
    [$buffer findITerm X] connect $driver
    lappend stations [list $x $driver]
    if {$x + $step / 2 >= $east} break
    incr x $step
  }

  # taps, halfway between the spine and each SRAM's clock pins
  dict for {name items} $macros {
    lassign [lindex $items 0] iterm px py
    set station [lindex $stations 0]
    foreach candidate $stations {
      if {abs([lindex $candidate 0] - $px) < abs([lindex $station 0] - $px)} { set station $candidate }
    }
    set tag [regsub -all {[^A-Za-z0-9]+} [regsub {\.u_macro$} $name {}] _]
    set buffer [odb::dbInst_create $block $tap_master sram_clock_$tag]
    $buffer setLocation [expr {$px - [$tap_master getWidth] / 2}] [expr {($py + $spine_y) / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [lindex $station 1]
    set net [odb::dbNet_create $block sram_clknet_$tag]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach item $items { [lindex $item 0] connect $net }
    puts [format "sram_clocks: %-24s %d clock pin(s) from spine station %d at %.0f um" [regsub {\.u_macro$} $name {}] \
      [llength $items] [lsearch -exact $stations $station] [expr {[lindex $station 0] / double($dbu)}]]
  }
  puts [format "sram_clocks: spine of %d %s, %.0f um apart, to %.0f um" [llength $stations] $spine_cell $pitch \
    [expr {$x / double($dbu)}]]
  global_connect
}
