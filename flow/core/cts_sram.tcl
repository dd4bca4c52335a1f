set stage_input 4_1_tree.odb
set ::clock_tree_built 1
source $::env(CORE_ROOT)/flow/core/open.tcl

# SRAM BRANCH
# The tree builder runs in a session of its own for the branch, since a second
# run in the register trees' session fails its characterization (CTS-0065).
clock_tree_synthesis -clk_nets clk_core_sram -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 100 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -apply_ndr none -dont_use_dummy_load

# SRAM CLOCK LEAD
# The branch is shorter than the register trees by more than the planned
# 0.8 ns, which costs the macro inputs setup margin. Buffers go in series
# ahead of the branch root until the lead is within 0.1 ns of the plan.
proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

set register_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set clocks [get_property $pin clocks]
  if { [llength $clocks] == 1 && [get_name $clocks] == "clk_core" } {
    lappend register_pins $pin
  }
}
set sram_pins [get_pins -hierarchical */A_CLK]
lassign [[[ord::get_db_block] findInst u_sram_clock_root] getLocation] root_x root_y
set lead_buffers 0
estimate_parasitics -placement
set lead [expr { [mean_arrival $register_pins] - [mean_arrival $sram_pins] }]
puts [format "SRAM clock lead %.3f ns before adjustment" $lead]
while { $lead > 0.9 && $lead_buffers < 20 } {
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins u_sram_clock_root/A] \
    -location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]] \
    -buffer_name u_sram_clock_lead_$lead_buffers
  incr lead_buffers
  estimate_parasitics -placement
  set lead [expr { [mean_arrival $register_pins] - [mean_arrival $sram_pins] }]
}
puts [format "SRAM clock lead %.3f ns after %d buffers" $lead $lead_buffers]

# LEGALIZATION
detailed_placement

# REPAIR
# A hold margin of 0.05 ns covers part of the change from placement
# estimates to extracted parasitics. The rest is repaired after global routing.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 40
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_db $::env(CORE_BUILD_DIR)/4_cts.odb

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# SRAM CLOCK ARRIVAL
puts [format "clk_core registers: %d, mean clock arrival %.3f ns" [llength $register_pins] [mean_arrival $register_pins]]
foreach pin $sram_pins {
  puts [format "%-40s arrival %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
