set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_HALO)
set pin_halo $::env(MACRO_PIN_HALO)

# HALO
cut_rows -halo_width_x $halo -halo_width_y $halo

# PIN SIDE KEEP-OUT
# The pin edge keeps a deeper strip free of cells, for the turns of the pins' escape wires; its
# depth is derived in run record place-1.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu)}]
  set depth [expr {round($pin_halo * $dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set y0 [expr {[$box yMin] - $depth}]
    set y1 [$box yMin]
  } else {
    set y0 [$box yMax]
    set y1 [expr {[$box yMax] + $depth}]
  }
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] $y0 [expr {[$box xMax] + $margin}] $y1
}
