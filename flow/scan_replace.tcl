set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }

# SCAN FLOPS
# Every flop becomes an sg13g2_sdfrbp_1, which has the pins of sg13g2_dfrbp_1 and adds SCD and
# SCE. The database swaps only masters with the same pins, so each flop is made anew under its
# own name and wired to its nets. This runs before the power grid, after which the kit's own scan
# replacement crashes.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sg13g2_s?df} [$master getName]] || [$master getName] eq "sg13g2_sdfrbp_1"} continue
  if {[$master getName] ne "sg13g2_dfrbp_1"} {
    error "[$inst getName] is a [$master getName], which has no scan twin here"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections { [$flop findITerm $pin] connect $net }
  [$flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops replaced by sg13g2_sdfrbp_1"
