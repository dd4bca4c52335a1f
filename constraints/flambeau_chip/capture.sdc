# CLOCKS

create_clock -name clk_test -period 40.0 [get_ports core_clk]

set_clock_uncertainty -setup 1.2 [get_clocks clk_test]
set_clock_uncertainty -hold 0.05 [get_clocks clk_test]

# MODE

# Scan capture selects core_clk at both clock multiplexers, so clk_test clocks every
# register. scan_en is not held: the tester lowers it after the last shift edge and
# raises it after the capture edge, so it is timed below like any other tester input.
set_case_analysis 1 [get_ports scan_mode]

# OPERATING CONDITIONS

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DESIGN RULES

# The output pads drive 10 pF on the board, which slews their outside pins by up to
# 3.75 ns at the slow corner. Every other pin keeps its tighter Liberty limit.
set_max_fanout 8 [current_design]
set_max_transition 3.8 [current_design]

# BOARD

# A 1.0 ns edge at every input pin and 10 pF on every output pin
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]

# TESTER INPUTS

# pix_in_data carries the scan inputs
set tester_inputs [get_ports {pix_in_data[*] pix_in_fv pix_in_lv ring_in ring_load scan_en}]

set_input_delay -clock clk_test -max 10.0 $tester_inputs
set_input_delay -clock clk_test -min 1.0 $tester_inputs

# TESTER OUTPUTS

# pix_out_data carries the scan outputs, and pix_out_clk a copy of clk_test that is
# read like the data beside it
set tester_outputs [get_ports {pix_out_* ring_out}]

set_output_delay -clock clk_test -max 10.0 $tester_outputs
set_output_delay -clock clk_test -min 0.0 $tester_outputs

# ASYNCHRONOUS PORTS

# In the test modes rst_n reaches every register through the bypass of the reset
# synchronizers. It stays asynchronous to clk_test, and its bound is the partition's
# own of one core clock period plus the input pad and its route.
set_max_delay 10.81 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk_test, as it has none to the functional clocks
set_false_path -hold -from [get_ports rst_n]

# irq and status stay asynchronous level outputs in the test modes. The bound is the
# partition's own of one core clock period plus the output pad into 10 pF and its route.
set_max_delay 14.08 -ignore_clock_latency -to [get_ports {irq status}]
# irq and status have no receiving clock, so there is no hold relation to check
set_false_path -hold -to [get_ports {irq status}]
