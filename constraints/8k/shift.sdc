# CLOCK
set period 40.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift mode holds scan_en high, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test_mode high, so the tester drives reset through the synchronizer bypass.
set_case_analysis 1 [get_ports test_mode]

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# NORTH INTERFACE
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {in_valid in_data[*]}]

# WEST INTERFACE
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.45 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# SOUTH INTERFACE
set_output_delay {*}$outside -max [expr {0.45 * $period}] [get_ports {out_valid out_data[*] out_stat_valid out_stat_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_valid out_data[*] out_stat_valid out_stat_data[*]}]

# RESET
# rst_n arrives at the pin at time zero, so that its paths are held by the bound below and by no
# port budget.
set_input_delay {*}$outside 0.0 [get_ports rst_n]
# rst_n is asynchronous and reaches the reset tree through the test bypass in this mode, so its
# paths are bounded in length rather than timed against clk.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports rst_n]
# The asynchronous rst_n has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
