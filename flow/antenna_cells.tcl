set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

# SRAM ANTENNA DIODES
# The SRAM views carry no antenna figures, so the router can't see a long wire that ends on an SRAM
# input or starts at an SRAM output. Each such input, and each gate that an SRAM drives, gets a
# diode placed beside it, which the legaliser then moves to the nearest free site. Inputs tied to a
# constant need none, since the tie cell's own drain protects them.
proc add_diode {iterm} {
  set block [ord::get_db_block]
  incr ::diodes
  set name "antenna_${::diodes}_[[$iterm getInst] getName]"
  regsub -all {[^A-Za-z0-9_]} $name _ name
  set inst [odb::dbInst_create $block $::diode $name]
  [$inst findITerm A] connect [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

set ::diode $diode
set ::diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [tied $net]} continue
    if {[$iterm getIoType] eq "INPUT"} {
      add_diode $iterm
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT" || [[[$load getInst] getMaster] isBlock]} continue
        add_diode $load
      }
    }
  }
}
puts "antenna: $::diodes diodes beside SRAM pins"
global_connect
detailed_placement
check_placement -verbose
