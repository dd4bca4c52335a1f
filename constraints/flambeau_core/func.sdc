# CLOCKS

create_clock -name clk_core -period 9.434 [get_ports core_clk]
create_clock -name clk_pix -period 20.202 [get_ports pix_in_clk]
create_clock -name clk_ring -period 100.0 [get_ports ring_clk]

# The forwarded pixel clock is the reference of the output budget. Its source is the
# pixel clock multiplexer's output, so it follows the clk_pix tree out to the port.
create_generated_clock -name clk_pix_out -source [get_pins u_pix_clock_mux/u_cell/X] -master_clock clk_pix -divide_by 1 [get_ports pix_out_clk]

set_clock_uncertainty -setup 0.283 [get_clocks clk_core]
set_clock_uncertainty -setup 0.606 [get_clocks {clk_pix clk_pix_out}]
set_clock_uncertainty -setup 3.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE

# Functional mode holds the test controls low, so the clock multiplexers pass
# pix_in_clk and ring_clk and every scan flip-flop takes its functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# PIXEL INPUT

# The large sample follows the rising edge and is captured on the falling edge, the
# small sample follows the falling edge and is captured on the next rising edge. Each
# capture therefore has half a period of setup, and its hold is checked against the
# next sample, launched on the capture edge itself. The timer's default edge pairs
# give exactly these checks. The delays count from the edge at the pix_in_clk pin, so
# the partition's clock insertion delay stays in the path as it does at the chip. They
# differ by edge because the input pads fall up to 1 ns later than they rise.
# The maxima take the worst pad route of the chip, 1.8 mm from the south-west pad to
# the north channel. They add back the delay of this file's model of the clock pad
# on the capturing edge, and take out the model's delay into the route on the data.
set_input_delay -clock clk_pix -reference_pin [get_ports pix_in_clk] -max 4.86 $pixel_inputs
set_input_delay -clock clk_pix -reference_pin [get_ports pix_in_clk] -min 0.76 $pixel_inputs
set_input_delay -clock clk_pix -clock_fall -reference_pin [get_ports pix_in_clk] -add_delay -max 5.99 $pixel_inputs
set_input_delay -clock clk_pix -clock_fall -reference_pin [get_ports pix_in_clk] -add_delay -min -0.45 $pixel_inputs

# PIXEL OUTPUT

set pixel_outputs [get_ports {pix_out_data[*] pix_out_fv pix_out_lv}]

set_output_delay -clock clk_pix_out -max 8.52 $pixel_outputs
set_output_delay -clock clk_pix_out -min -2.26 $pixel_outputs

# RING

# Counted from the edge at the ring_clk pin
set_input_delay -clock clk_ring -reference_pin [get_ports ring_clk] -max 46.44 [get_ports {ring_in ring_load}]
set_input_delay -clock clk_ring -reference_pin [get_ports ring_clk] -min -0.24 [get_ports {ring_in ring_load}]

set_output_delay -clock clk_ring -reference_pin [get_ports ring_clk] -max 44.90 [get_ports ring_out]
set_output_delay -clock clk_ring -reference_pin [get_ports ring_clk] -min 1.47 [get_ports ring_out]

# ASYNCHRONOUS PORTS

# rst_n asserts every reset synchronizer asynchronously. The bound of one core clock
# period keeps its tree buffered and brings all domains into reset within one core cycle.
set_max_delay 9.434 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to any clock, since each synchronizer releases it in its own domain
set_false_path -hold -from [get_ports rst_n]

# irq and status are level outputs that the SoC samples asynchronously. The bound keeps
# their paths to the pins within one core clock period.
set_max_delay 9.434 -ignore_clock_latency -to [get_ports {irq status}]
# irq and status have no receiving clock, so there is no hold relation to check
set_false_path -hold -to [get_ports {irq status}]

# CLOCK CROSSINGS

# clk_core, clk_pix and clk_ring are asynchronous, and every crossing is a Gray-coded
# pointer, a synchronized level or toggle, or a word held until a synchronized strobe
# takes it. Each is bounded by the shorter period of its two clocks, so a Gray pointer
# changes one bit at a time at the receiver and a held word settles before its strobe
# lands. Hold has no meaning between these clocks.

# Input FIFO words and write pointer, output FIFO read pointer, link, geometry and status
set_max_delay 9.434 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_core]

# Output FIFO words and write pointer, input FIFO read pointer, link and geometry request
set_max_delay 9.434 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pix]

# Ring handshake request, holding register and core soft reset
set_max_delay 9.434 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Ring handshake acknowledge and the core's status word
set_max_delay 9.434 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Pixel soft reset into the pixel reset synchronizer
set_max_delay 20.202 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_pix]

# The one path from clk_pix to clk_ring is a scan chain's step from the pixel tree
# to the ring tree, which carries no data in this mode. It is bounded like the
# crossings above.
set_max_delay 20.202 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_ring]
