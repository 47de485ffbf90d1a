set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::core_lx [expr {[$core xMin] / double($::dbu)}]
set ::core_ly [expr {[$core yMin] / double($::dbu)}]
set ::core_ux [expr {[$core xMax] / double($::dbu)}]
set ::core_uy [expr {[$core yMax] / double($::dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set ::site_width [expr {[$site getWidth] / double($::dbu)}]
set ::row_height [expr {[$site getHeight] / double($::dbu)}]

proc macros_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
  }
  lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found
}

proc width_of {inst} { expr {[[$inst getMaster] getWidth] / double($::dbu)} }
proc height_of {inst} { expr {[[$inst getMaster] getHeight] / double($::dbu)} }

# Lower-left corner snapped down onto the site and row grid of the core.
proc place {inst x y orient} {
  set x [expr {$::core_lx + floor(($x - $::core_lx) / $::site_width + 1e-6) * $::site_width}]
  set y [expr {$::core_ly + floor(($y - $::core_ly) / $::row_height + 1e-6) * $::row_height}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macro %-60s %-2s at %9.2f %8.2f" [$inst getName] $orient $x $y]
}

proc north_y {inst} { expr {$::core_uy - [height_of $inst]} }

# MASTERS
# The map banks are the one-port 64-bit macros, 1024 words in crepe_tip and 2048 in crepe_tip_8k.
set banks [macros_of RM_IHPSG13_1P_*x64_c2_bm_bist]
set lines [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set delays [macros_of RM_IHPSG13_2P_256x16_c2_bm_bist]
set tables [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]
if {[llength $banks] != 4 || [llength $lines] != 1 || [llength $delays] != 1 || [llength $tables] != 1} {
  error "expected 4 map banks, 1 line buffer, 1 delay line and 1 Planck table"
}

# Every SRAM has its pins on the bottom edge of its LEF, so north macros stay R0 and south ones
# are mirrored (MX) to face the logic between them.

# MAP, WEST
# The gap between banks 0 and 1 takes the input pins: two halos and 40 um for the input wires and
# port buffers.
set input_gap [expr {2 * $::env(MACRO_HALO) + 40.0}]
set bank_width [width_of [lindex $banks 0]]
set east_bank_x [expr {$::core_lx + $bank_width + $input_gap}]
place [lindex $banks 0] $::core_lx [north_y [lindex $banks 0]] R0
place [lindex $banks 1] $east_bank_x [north_y [lindex $banks 1]] R0
place [lindex $banks 2] $::core_lx $::core_ly MX
place [lindex $banks 3] $east_bank_x $::core_ly MX

# LINE BUFFER AND DELAY, MIDDLE
# 150 um east of the map leaves a full-height passage for the corrected pixels.
set line [lindex $lines 0]
set delay [lindex $delays 0]
set line_x [expr {$east_bank_x + $bank_width + 150.0}]
set middle [expr {$line_x + [width_of $line] / 2}]
place $line $line_x [north_y $line] R0
place $delay [expr {$middle - [width_of $delay] / 2}] $::core_ly MX

# PLANCK TABLE, EAST
# The south edge east of the table, 400 um, is kept for the output pins and egress.
set table [lindex $tables 0]
place $table [expr {$::core_ux - 400.0 - [width_of $table]}] $::core_ly MX
