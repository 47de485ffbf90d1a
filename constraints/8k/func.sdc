# CLOCK
create_clock -name clk -period 8.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode holds scan_en low, so the scan muxes and clock gate test enables stay out of the paths.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds test_mode low, so reset comes from the synchronizer and not from the bypass.
set_case_analysis 0 [get_ports test_mode]

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# NORTH INTERFACE
set_input_delay {*}$outside -max 4.0 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {in_valid in_data[*]}]

# WEST INTERFACE
set_input_delay {*}$outside -max 4.0 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max 4.5 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# SOUTH INTERFACE
set_output_delay {*}$outside -max 4.5 [get_ports {out_valid out_data[*] out_stat_valid out_stat_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_valid out_data[*] out_stat_valid out_stat_data[*]}]

# MAP BANK READS
# A map bank's clock-to-output (up to 9.3 ns at slow) is longer than the period, so each bank is
# read in two cycles. No bank is accessed in the cycle after an access to it, and a bank's
# capture register loads only in the second cycle after its read. The map unit's formal proof
# shows both, and assertions in the map unit check them in every bench run. Setup is therefore
# taken over two cycles on exactly these paths, and hold stays at the launch edge.
set bank_outputs [get_pins {u_map.u_bank*.u_macro/A_DOUT[*]}]
set bank_captures [get_cells {u_map.g_bank*.capture*}]
set_multicycle_path -setup 2 -through $bank_outputs -to $bank_captures
set_multicycle_path -hold 1 -through $bank_outputs -to $bank_captures

# RESET
# rst_n arrives at the pin at time zero, so that its paths are held by the bound below and by no
# port budget.
set_input_delay {*}$outside 0.0 [get_ports rst_n]
# rst_n is asserted asynchronously and released through the synchronizer, so its paths are
# bounded in length rather than timed against clk.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports rst_n]
# The asynchronous rst_n has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
