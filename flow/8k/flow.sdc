source $::env(FUNC_SDC)

# TEST PINS
# The flow frees scan_en and test_mode again, so that scan_en gets a buffer tree and the shift
# paths and the reset bypass are repaired for hold.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
# Both pins change only in scan test, whose clock is 40 ns, and function mode holds them at 0.
# Their setup paths therefore get the shift mode's budget (40 % of 40 ns at the pin, and five
# cycles of the 8 ns clock) and not the functional period, which neither mode has for them.
set_input_delay {*}$outside -max 16.0 [get_ports {scan_en test_mode}]
set_multicycle_path -setup 5 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 4 -from [get_ports {scan_en test_mode}]

# SCAN DATA
# A register takes its scan data input only while scan_en is high, which is scan shift at 40 ns,
# and function mode holds scan_en at 0. Those paths therefore get the same five cycles for setup,
# so that repair spends nothing on a path that neither mode has. Sign-off times them in shift
# mode at 40 ns. The pins exist once the registers are swapped for scan registers, after the
# floorplan, and synthesis reads this file before they do.
set scan_data [get_pins -quiet */SCD]
if {[llength $scan_data] > 0} {
  set_multicycle_path -setup 5 -to $scan_data
  set_multicycle_path -hold 4 -to $scan_data
}
