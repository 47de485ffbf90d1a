set block [ord::get_db_block]

# SUPPLIED ROWS
# A row segment that no TopMetal1 strap of each supply crosses would leave its rails floating
# (the narrow rows beside and between macros), so such rows are removed before placement.
proc strap_spans {net_name} {
  set spans {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
      lappend spans [list [$wire xMin] [$wire xMax]]
    }
  }
  return $spans
}

proc crossed {spans x0 x1} {
  foreach span $spans {
    lassign $span low high
    if {$low >= $x0 && $high <= $x1} { return 1 }
  }
  return 0
}

set power [strap_spans VDD]
set ground [strap_spans VSS]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {![crossed $power [$box xMin] [$box xMax]] || ![crossed $ground [$box xMin] [$box xMax]]} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "rows: $removed row segments without both supplies removed"
