set stage_input 5_1_grt.odb
set ::clock_tree_built 1
source $::env(CORE_ROOT)/flow/core/open.tcl

# FILLER CELLS
# Fillers go in before detailed routing so the router sees the final rows.
# The kit's decap cells stay out of this list.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_options [list \
  -output_drc $::env(CORE_BUILD_DIR)/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options

# ANTENNAS
# Each repair round needs the router again on the changed nets.
set rounds 0
while { [check_antennas] > 0 && $rounds < 3 } {
  repair_antennas -ratio_margin 10
  detailed_route {*}$route_options
  incr rounds
}
check_antennas -report_file $::env(CORE_BUILD_DIR)/5_2_antennas.rpt

if { ![grt::design_is_routed] } {
  error "unrouted nets remain"
}

global_connect
write_db $::env(CORE_BUILD_DIR)/5_2_route.odb
