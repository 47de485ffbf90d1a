set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set halo $::env(MACRO_HALO)
set pin_halo $::env(MACRO_PIN_HALO)

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found
}

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return $names
}

proc microns {value} { expr {$value / double($::dbu)} }

set banks [macros_of RM_IHPSG13_1P_1024x64_c2_bm_bist]
set table [lindex [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist] 0]
set core [$block getCoreArea]

# NORTH: INPUT STREAM
# The input pins sit in the gap between map banks 0 and 1.
set gap_west [expr {[microns [[[lindex $banks 0] getBBox] xMax]] + $halo}]
set gap_east [expr {[microns [[[lindex $banks 1] getBBox] xMin]] - $halo}]
set_io_pin_constraint -pin_names [ports in_*] -region top:$gap_west-$gap_east

# SOUTH: OUTPUT STREAM
# The output pins sit east of the Planck table, next to egress.
set south_west [expr {[microns [[$table getBBox] xMax]] + $halo}]
set south_east [microns [$core xMax]]
set_io_pin_constraint -pin_names [ports out_*] -region bottom:$south_west-$south_east

# WEST: CLOCK, RESET AND SCAN
# The west edge is open only in the channel between the north and south banks.
set west_low [expr {[microns [[[lindex $banks 2] getBBox] yMax]] + $pin_halo}]
set west_high [expr {[microns [[[lindex $banks 0] getBBox] yMin]] - $pin_halo}]
set west [concat {clk rst_n test_mode scan_en} [ports scan_in*] [ports scan_out*]]
set_io_pin_constraint -pin_names $west -region left:$west_low-$west_high
