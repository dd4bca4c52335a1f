[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# TEST-MODE CORNERS
# The same kit corners again, for the test modes only. In shift and capture the
# partition's clock multiplexers give every register clk_test from core_clk, so the
# partition is timed there through views written from its own test-mode
# constraints, which a corner names.
[[corner]]
name = "shift_slow_1p08V_125C"
role = "slow"
rc = "max"
lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "shift_fast_1p32V_m40C"
role = "fast"
rc = "min"
lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[corner]]
name = "capture_slow_1p08V_125C"
role = "slow"
rc = "max"
lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "capture_fast_1p32V_m40C"
role = "fast"
rc = "min"
lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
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

# The partition's timing views are written one corner and one mode a session: the
# functional views at the three kit corners, the shift and capture views at the
# test-mode corners above.
[[macro]]
name = "flambeau_core"
lef = "$chip_build/flambeau_core.lef"
gds = "$core_build/6_final.gds"
lib = { slow_1p08V_125C = "$core_build/views/flambeau_core_slow_1p08V_125C.lib", typ_1p20V_25C = "$core_build/views/flambeau_core_typ_1p20V_25C.lib", fast_1p32V_m40C = "$core_build/views/flambeau_core_fast_1p32V_m40C.lib", shift_slow_1p08V_125C = "$core_build/views/flambeau_core_shift_slow_1p08V_125C.lib", shift_fast_1p32V_m40C = "$core_build/views/flambeau_core_shift_fast_1p32V_m40C.lib", capture_slow_1p08V_125C = "$core_build/views/flambeau_core_capture_slow_1p08V_125C.lib", capture_fast_1p32V_m40C = "$core_build/views/flambeau_core_capture_fast_1p32V_m40C.lib" }

# OUTPUT PADS
# The output pads' Liberty caps their outside pin at 2.6 pF (30 mA) and 2.1 pF
# (16 mA), below the board's 10 pF, while their delay tables reach 30 pF and
# 15 pF. The pins are therefore held to the tables' range.
[[timing.macro_pin]]
name = [
  "u_pad_pix_out_clk/pad",
  "u_pad_pix_out_data_0/pad",
  "u_pad_pix_out_data_1/pad",
  "u_pad_pix_out_data_2/pad",
  "u_pad_pix_out_data_3/pad",
  "u_pad_pix_out_data_4/pad",
  "u_pad_pix_out_data_5/pad",
  "u_pad_pix_out_data_6/pad",
  "u_pad_pix_out_data_7/pad",
  "u_pad_pix_out_data_8/pad",
  "u_pad_pix_out_data_9/pad",
  "u_pad_pix_out_data_10/pad",
  "u_pad_pix_out_data_11/pad",
  "u_pad_pix_out_fv/pad",
  "u_pad_pix_out_lv/pad",
  "u_pad_ring_out/pad",
  "u_pad_irq/pad",
  "u_pad_status/pad",
]
reason = "the board's 10 pF lies inside the pad's delay tables but above its max_capacitance"

# CLOCK CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.rst_n"]
reason = "the chip reset goes straight to the partition, whose reset synchronizers release it in each domain and are checked in the partition's own sign-off"

[[mode]]
name = "func"
sdc = ["constraints/flambeau_chip/func.sdc"]
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

[[mode]]
name = "shift"
sdc = ["constraints/flambeau_chip/shift.sdc"]
corners = ["shift_slow_1p08V_125C", "shift_fast_1p32V_m40C"]

[[mode]]
name = "capture"
sdc = ["constraints/flambeau_chip/capture.sdc"]
corners = ["capture_slow_1p08V_125C", "capture_fast_1p32V_m40C"]

# BOARD LOADS AND TESTER BUDGETS
# The specification's 10 pF applies to every output pin; the tester budgets
# of the test modes are those of the specification, section Port budgets.
[[timing.port]]
name = "*"
load_ff = 10000

[[timing.port]]
name = "pix_in_*"
modes = ["shift", "capture"]
input_ns = [1.0, 10.0]

[[timing.port]]
name = "pix_out_*"
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "ring_*"
modes = ["shift", "capture"]
input_ns = [1.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_en"
modes = ["shift", "capture"]
input_ns = [1.0, 10.0]

# DECKS
# The kit's extra rules are left out, as a release of over 10,000 cells leaves
# them out, and they take most of an hour here.
[decks]
extra_rules = false

# POWER
# Judged over the workload's active lines, which the bench prints, so that
# vertical blanking does not dilute the SRAM and pixel-path activity.
[power]
from_ns = "active_start_ns"
to_ns = "active_end_ns"
