read_db $::env(CHIP_RESULTS)/3_place.odb

# GLOBAL ROUTING
# Pad routes stay below TopMetal1, which carries the supply ring and straps.
set_routing_layers -signal Metal2-Metal5
global_route -verbose

# DETAILED ROUTING
set violations_file $::env(CHIP_RESULTS)/5_route_drc.rpt
detailed_route -output_drc $violations_file -verbose 1
set violations 0
set report [open $violations_file]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $report
puts "Router violations: $violations"
if {$violations > 0} {
  error "detailed routing left $violations violations, see $violations_file"
}

# PIXEL ROUTE LENGTHS
# The router has no length matching, so the pixel routes are measured against
# their clock. A group's spread is its longest data route less its shortest.
set length_file $::env(CHIP_RESULTS)/5_route_lengths.txt
set pixel_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[string match pix_*_to_core* [$net getName]] || [string match pix_*_from_core* [$net getName]]} {
    lappend pixel_nets [$net getName]
  }
}
report_wire_length -net $pixel_nets -detailed_route -file $length_file
set report [open $length_file]
foreach line [split [read $report] "\n"] {
  if {[lindex $line 0] == "drt:"} {
    set route_length([lindex $line 1]) [lindex $line 2]
  }
}
close $report

foreach {clock data} {
  pix_in_clk_to_core pix_in_*_to_core*
  pix_out_clk_from_core pix_out_*_from_core*
} {
  set lengths {}
  foreach net $pixel_nets {
    if {![info exists route_length($net)]} {
      error "net $net has no detailed route"
    }
    if {$net != $clock && [string match $data $net]} {
      lappend lengths $route_length($net)
    }
  }
  set lengths [lsort -real $lengths]
  set shortest [lindex $lengths 0]
  set longest [lindex $lengths end]
  puts [format "Route lengths %s %.1f um, %d data routes %.1f to %.1f um, spread %.1f um, %+.1f to %+.1f um from the clock" \
    $clock $route_length($clock) [llength $lengths] $shortest $longest [expr {$longest - $shortest}] \
    [expr {$shortest - $route_length($clock)}] [expr {$longest - $route_length($clock)}]]
}

# CHECKS
check_placement -verbose
check_antennas -report_file $::env(CHIP_RESULTS)/5_route_antenna.rpt
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(CHIP_RESULTS)/5_route.odb
