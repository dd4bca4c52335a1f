[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/flambeau_core/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flambeau_core/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/flambeau_core/capture.sdc"]

# SCAN
# Scan flip-flops replace the registers after synthesis, and the chains are
# stitched after placement, so the synthesized netlist has neither.
[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flip-flops and chains are added after synthesis and compared in functional mode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# CLOCK CROSSINGS
# As the specification describes them in its sections on the link between the
# core and the pixel domain, the register ring and resets.
[[crossing]]
scheme = "synchroniser"
from = ["core_link_reg", "geometry_acknowledge_reg", "geometry_request_reg", "input_overflow_toggle_reg", "line_error_toggle_reg", "load_overrun_toggle_reg", "output_underrun_toggle_reg", "pix_link_reg", "u_input_fifo.u_fifo.pointer_sync[*].u_read_pointer_sync.data_in_reg", "u_input_fifo.u_fifo.pointer_sync[*].u_write_pointer_sync.data_in_reg", "u_output_fifo.u_fifo.pointer_sync[*].u_read_pointer_sync.data_in_reg", "u_output_fifo.u_fifo.pointer_sync[*].u_write_pointer_sync.data_in_reg", "u_ring.acknowledge_reg", "u_ring.request_reg"]
reason = "link levels, request and acknowledge levels, event toggles and Gray-coded FIFO pointers, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_soft_reset_reg", "pix_soft_reset_reg", "rst_n"]
reason = "asynchronous assertion and synchronous release in each domain's reset synchronizer"

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_n"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds rst_n high through every shift and capture; scan_en is not held in either test mode, so the functional paths from rst_n are live in shift as in capture"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_word[*]_reg"]
to = ["u_ring.snapshot[*]_reg"]
reason = "status word held in the core domain, taken by the ring domain after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["geometry_width[*]_reg", "geometry_height[*]_reg"]
to = ["u_pixel_capture.next_width[*]_reg", "u_pixel_capture.next_height[*]_reg"]
reason = "geometry held in the core domain until the synchronized request is acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_output_fifo.u_fifo.memory[*][*]_reg", "u_input_fifo.u_fifo.memory[*][*]_reg"]
reason = "FIFO words, read only behind the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["holding[*]_reg"]
reason = "ring holding register, held until the core's synchronized request takes it"

# PORT BUDGETS
# Derived from the pad budgets in the specification, section Port budgets.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 150

[[timing.port]]
name = "pix_in_*"
modes = ["func"]
input_ns = [0.76, 4.86]
both_edges = true

[[timing.port]]
name = "pix_out_*"
modes = ["func"]
output_ns = [-2.26, 8.52]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [-0.24, 46.44]
output_ns = [1.47, 44.90]

[[timing.port]]
name = "pix_in_*"
modes = ["shift", "capture"]
input_ns = [0.76, 11.60]

[[timing.port]]
name = "pix_out_*"
modes = ["shift", "capture"]
output_ns = [1.43, 14.73]

[[timing.port]]
name = "ring_*"
modes = ["shift", "capture"]
input_ns = [0.76, 11.44]
output_ns = [1.47, 14.90]

[[timing.port]]
name = "scan_en"
modes = ["shift", "capture"]
input_ns = [0.76, 11.44]

# POWER
# Judged over the workload's active lines, which the bench prints, so that
# vertical blanking does not dilute the SRAM and pixel-path activity.
[power]
from_ns = "active_start_ns"
to_ns = "active_end_ns"
