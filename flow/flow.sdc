source $::env(FUNC_SDC)

# TEST PINS
# The flow frees scan_en and test_mode again, so that scan_en gets a buffer tree and the shift
# paths and the reset bypass are timed and repaired at the functional period.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
