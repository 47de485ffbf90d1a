source [file join [file dirname [file normalize [info script]]] read_layout.tcl]
set out $::env(VIEWS_DIR)
set corner $::env(LAYOUT_CORNER)
file mkdir $out

# CONSTRAINTS
# The views are timed with the tree built, from the functional SDC less its driving cells,
# which name the slow library and would count in every arc of the model.
set ::clock_tree_built 1
set sdc_in [open $::env(LAYOUT_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_copy $out/views_$corner.sdc
set sdc_out [open $sdc_copy w]
foreach line [split $sdc_text "\n"] {
  if {[string match "set_driving_cell*" $line]} continue
  puts $sdc_out $line
}
close $sdc_out
read_sdc $sdc_copy
set_propagated_clock [all_clocks]

# PARASITICS
# The flow's rules are nominal only, so every corner's SPEF carries the same wires; the timer
# sees them once they are read back.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $out/crepe_tip_$corner.spef
read_spef $out/crepe_tip_$corner.spef

# TIMING MODEL
write_timing_model -library_name crepe_tip_$corner $out/crepe_tip_$corner.lib

# CORNER-FREE VIEWS
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/crepe_tip.lef
  write_verilog $out/crepe_tip.v
}
puts "views: $corner written to $out"
