set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# crepe_tip's memories, unless LAYOUT_SRAMS names the block's own.
set srams {
  RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
}
if {[info exists ::env(LAYOUT_SRAMS)]} { set srams $::env(LAYOUT_SRAMS) }
set corner [expr {[info exists ::env(LAYOUT_CORNER)] ? $::env(LAYOUT_CORNER) : "slow"}]
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

# VIEWS
# The layout is read at one corner, LAYOUT_CORNER (slow by default, typ or fast).
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $srams { read_lef $sram/lef/$macro.lef }
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $srams { read_liberty $sram/lib/${macro}_$sram_corner.lib }
read_def $::env(LAYOUT_DEF)
