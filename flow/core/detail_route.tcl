set stage_input 5_1_grt.odb
set ::clock_tree_built 1
source $::env(CORE_ROOT)/flow/core/open.tcl

# DECAP AND FILLER CELLS
# Decap cells take the gaps first and fill cells the rest, all before detailed
# routing, so the router sees the final rows. With fill cells alone the first
# route's Activ density was 28.8%, under the kit's minimum.
set row_fill {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $row_fill
check_placement

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_options [list \
  -output_drc $::env(CORE_BUILD_DIR)/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1]
set_thread_count $stage_threads
detailed_route {*}$route_options
set_thread_count 1

# ANTENNAS
# Diodes may go on nets inside the delay lines, whose fixed flag only kept the
# resizer off them. Fillers make way for the diodes, and each round needs the
# router again on the changed nets.
foreach net [[ord::get_db_block] getNets] {
  $net setDoNotTouch 0
}
set rounds 0
while { [check_antennas] > 0 && $rounds < 3 } {
  remove_fillers
  repair_antennas -ratio_margin 10
  filler_placement $row_fill
  check_placement
  set_thread_count $stage_threads
  detailed_route {*}$route_options
  set_thread_count 1
  incr rounds
}
check_antennas -report_file $::env(CORE_BUILD_DIR)/5_2_antennas.rpt

global_connect
write_db $::env(CORE_BUILD_DIR)/5_2_route.odb

# ROUTING COMPLETE
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL" } {
    incr unrouted
  }
}
if { $unrouted > 0 } {
  file delete $::env(CORE_BUILD_DIR)/5_2_route.odb
  error "$unrouted nets are not routed"
}
