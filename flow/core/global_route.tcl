set stage_input 4_5_hold.odb
set ::clock_tree_built 1
source $::env(CORE_ROOT)/flow/core/open.tcl

# ROUTING RESOURCES
# Metal2 is kept lightly loaded because crowding it slows detailed routing the
# most. Metal5 runs east-west over the macros and is the only layer there.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $::env(CORE_BUILD_DIR)/5_1_congestion.rpt -verbose

# ANTENNAS
# Diodes may go on nets inside the delay lines. Their fixed flag keeps the
# resizer off them below, so it is lifted for the antenna repair alone.
set fixed_nets {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net isDoNotTouch] } {
    lappend fixed_nets $net
    $net setDoNotTouch 0
  }
}
repair_antennas -iterations 5 -ratio_margin 20
foreach net $fixed_nets {
  $net setDoNotTouch 1
}
puts "Antenna repair: [llength $fixed_nets] fixed nets open to diodes"
check_placement

# TIMING AFTER GLOBAL ROUTE
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 30
# Buffer removal would take out the hold buffers of the test modes, which
# this session does not time.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_GRT) -skip_buffer_removal
repair_timing -hold -hold_margin 0.05 -setup_margin $::env(SETUP_MARGIN_HOLD) -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(CORE_BUILD_DIR)/5_1_congestion_incremental.rpt
check_placement -verbose

global_connect
write_db $::env(CORE_BUILD_DIR)/5_1_grt.odb

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format end
report_design_area
