lassign $argv out sdc
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# The block is crepe_tip unless SYNTH_TOP names another, with its defines and macros.
set top crepe_tip
set defines {}
set macros {
  RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
}
if {[info exists ::env(SYNTH_TOP)]} {
  set top $::env(SYNTH_TOP)
  set defines $::env(SYNTH_DEFINES)
  set macros $::env(SYNTH_MACROS)
}
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The standard cells come first because the first Liberty file sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef

# Every flop is mapped to sg13g2_dfrbp_1, whose scan twin sg13g2_sdfrbp_1 replaces it after the floorplan.
set_dont_use {
  sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dlhq_* sg13g2_dlhr* sg13g2_dllr*
  sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_1 sg13g2_sighold
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Registers keep their RTL names and polarity, so that equivalence and sign-off pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set define_options {}
foreach define $defines {
  lappend define_options -define $define
}
read_rtl -top $top {*}$define_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_design_area > $out/area.txt
report_checks -path_count 2000 -format end > $out/endpoints.txt
report_checks -group_path_count 20 > $out/paths.txt
write_netlist $out/$top.v
