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
