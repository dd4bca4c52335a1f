set stage_input 5_5_antenna.odb
set ::clock_tree_built 1
source $::env(CORE_ROOT)/flow/core/open.tcl
set block [ord::get_db_block]

# SUPPLY CONNECTIONS
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# METAL FILL
# The partition is checked for density on its own, so it brings its own fill
# on every metal. The platform's fill of 5 x 2 um shapes 1 um clear of wires
# left Metal1 to Metal4 at 26.6 to 34.6% in the second route, under the 35%
# minimum. Smaller shapes down to 1 um, 0.6 um clear of wires, reach into the
# routed rows.
density_fill -rules $::env(CORE_ROOT)/flow/core/fill.json

# RESULTS
# Written ahead of extraction, since extract_parasitics drops the router's
# minimum-area patches from the wires.
write_db $::env(CORE_BUILD_DIR)/6_final.odb
write_def $::env(CORE_BUILD_DIR)/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $::env(CORE_BUILD_DIR)/6_final.v
write_sdc -no_timestamp $::env(CORE_BUILD_DIR)/6_final.sdc

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(CORE_BUILD_DIR)/6_final.spef
read_spef $::env(CORE_BUILD_DIR)/6_final.spef

# REPORTS
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 3 -format end -corner slow
report_checks -path_delay min -group_path_count 3 -format end -corner fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
