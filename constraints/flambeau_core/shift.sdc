# CLOCKS

create_clock -name clk_test -period 40.0 [get_ports core_clk]

set_clock_uncertainty -setup 1.2 [get_clocks clk_test]
set_clock_uncertainty -hold 0.05 [get_clocks clk_test]

# MODE

# Scan shift selects core_clk at both clock multiplexers, so clk_test clocks every
# register. scan_en is not held: the tester lowers it after the last shift edge and
# raises it after the capture edge, so it is timed below like any other tester input.
set_case_analysis 1 [get_ports scan_mode]

# OPERATING CONDITIONS

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DESIGN RULES

# The kit's cells allow a fanout of 8. The transition limit is the SRAM library's
# default and well inside the standard cells' tables.
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# BOUNDARY

# An input pad and its route drive like a two-strength buffer. An output drives its
# pad's input pin and up to 600 um of route, and the shortest route sets the hold case.
# The partition's timing views are written without it, because the view would
# count the driving cell into every arc and the chip adds its own pads.
if { ![info exists ::timing_view] } {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load -max 0.15 [all_outputs]
set_load -min 0.03 [all_outputs]

# The pixel input pads drive up to 1.8 mm of route, which gives the partition's
# first cells edges of 0.8 to 1.0 ns at slow. Part of the route's capacitance is
# put on the ports, for edges of about 0.8 ns within the 1.0 ns limit, and the
# driver's delay into it is taken out of their budgets.
set pixel_inputs [get_ports {pix_in_data[*] pix_in_fv pix_in_lv}]
set_load -max 0.20 $pixel_inputs

# TESTER INPUTS

# Tester budgets count from the edge at the core_clk pin, and pix_in_data carries the
# scan inputs. The pixel inputs' maximum allows for their 1.8 mm routes, less the
# driver's delay into them.
set tester_inputs [get_ports {ring_in ring_load scan_en}]

set_input_delay -clock clk_test -reference_pin [get_ports core_clk] -max 11.44 $tester_inputs
set_input_delay -clock clk_test -reference_pin [get_ports core_clk] -min 0.76 $tester_inputs
set_input_delay -clock clk_test -reference_pin [get_ports core_clk] -max 11.60 $pixel_inputs
set_input_delay -clock clk_test -reference_pin [get_ports core_clk] -min 0.76 $pixel_inputs

# TESTER OUTPUTS

# pix_out_data carries the scan outputs, and pix_out_clk a copy of clk_test that is
# read like the data beside it
set_output_delay -clock clk_test -reference_pin [get_ports core_clk] -max 14.73 [get_ports pix_out_*]
set_output_delay -clock clk_test -reference_pin [get_ports core_clk] -min 1.43 [get_ports pix_out_*]

# pix_out_clk falls on the falling edge of core_clk, which its input pad delays
# about 1.2 ns more than the rising edge
set_output_delay -clock clk_test -reference_pin [get_ports core_clk] -fall -max 15.67 [get_ports pix_out_clk]

set_output_delay -clock clk_test -reference_pin [get_ports core_clk] -max 14.90 [get_ports ring_out]
set_output_delay -clock clk_test -reference_pin [get_ports core_clk] -min 1.47 [get_ports ring_out]

# ASYNCHRONOUS PORTS

# In the test modes rst_n reaches every register through the bypass of the reset
# synchronizers. It stays asynchronous to clk_test, and the bound of one core clock
# period keeps its tree buffered as in functional mode.
set_max_delay 9.434 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk_test, as it has none to the functional clocks
set_false_path -hold -from [get_ports rst_n]

# irq and status stay asynchronous level outputs in the test modes. The bound keeps
# their paths to the pins within one core clock period.
set_max_delay 9.434 -ignore_clock_latency -to [get_ports {irq status}]
# irq and status have no receiving clock, so there is no hold relation to check
set_false_path -hold -to [get_ports {irq status}]
