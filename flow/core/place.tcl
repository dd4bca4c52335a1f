read_db $::env(CORE_BUILD_DIR)/2_3_pdn.odb
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CONSTRAINTS
# Every SDC warning fails the stage, so a constraint that matches nothing
# cannot pass unseen.
set sdc_file $::env(CORE_SDC_FILE)
set timing [file exists $sdc_file]
if { $timing } {
  tee -variable sdc_log [list read_sdc $sdc_file]
  set sdc_warnings [regexp -all -inline -line {^.*WARNING.*$} $sdc_log]
  if { [llength $sdc_warnings] > 0 } {
    error "[llength $sdc_warnings] warnings reading $sdc_file"
  }
} else {
  puts "NO SDC: $sdc_file does not exist, so placement is not timing-driven and timing is not reported"
}

# GLOBAL PLACEMENT
set placement_options [list -density $::env(PLACE_DENSITY) -routability_driven]
if { $timing } {
  lappend placement_options -timing_driven
}
tee -variable placement_log [concat global_placement $placement_options]

# SUPPLY CONNECTIONS
# Buffers that timing-driven placement adds have no supply connection until
# the global connection rules are applied again.
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach pin [$inst getITerms] {
    if { [[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] == "NULL" } {
      incr unconnected
    }
  }
}
if { $unconnected > 0 } {
  error "$unconnected supply pins are unconnected"
}

write_db $::env(CORE_BUILD_DIR)/3_place.odb

# REPORTS
report_design_area
set overflow [lindex [regexp -all -inline -line {^ *[0-9]+ \| +([0-9.]+) \|} $placement_log] end]
puts "Placement overflow: $overflow"

if { $timing } {
  estimate_parasitics -placement
  report_checks -path_delay max -format end -group_path_count 5
  report_worst_slack -max
  report_tns

  # Two kinds of unconstrained endpoint are expected: scan data inputs, open
  # until the chains are stitched after placement, and the source port of a
  # generated clock (pix_out_clk), which carries a clock and no data.
  set expected {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pin [$inst findITerm SCD]
    if { $pin != "NULL" && [$pin getNet] == "NULL" } {
      dict set expected "[string map {\\ {}} [$inst getName]]/SCD" 1
    }
  }
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set expected [get_full_name $source] 1
    }
  }
  tee -quiet -variable endpoint_log [list check_setup -verbose -unconstrained_endpoints]
  set unconstrained {}
  foreach line [split $endpoint_log "\n"] {
    set name [string trim $line]
    if { $name != "" && ![string match Warning* $name] && ![dict exists $expected $name] } {
      lappend unconstrained $name
    }
  }
  if { [llength $unconstrained] > 0 } {
    error "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
  }
}
