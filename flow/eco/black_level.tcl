# The log is a pipe, so the ECO's own lines are flushed as the tool's are.
fconfigure stdout -buffering line
source $::env(CORE_ROOT)/flow/eco/patch.tcl

# CONNECTIONS BEFORE
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc wire_shapes { net } {
  set wire [$net getWire]
  return [expr { $wire == "NULL" ? 0 : [$wire count] }]
}

set pins_before {}
set wires_before {}
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} } {
    dict set pins_before [$net getName] [net_pins $net]
    dict set wires_before [$net getName] [wire_shapes $net]
  }
}

# FROZEN CELLS
remove_fillers
global_route -start_incremental
set status_before {}
foreach inst [$block getInsts] {
  dict set status_before [$inst getName] [$inst getPlacementStatus]
}

# NEW CELLS
# The spare pool lies 576 um and more north of the level_small registers, with
# each kind in one run across the rows, so its single-strength gates broke the
# 1.0 ns slew limit on 154 pins and missed setup by 18.4 ns (pool.tcl). The
# patch is made of new cells, each at its gate's position near the registers
# that it joins. In the pool's rows, in front of RG1's pins, the patch's wires
# loaded the RG1 address path, the partition's closest, and its setup slack
# at sign-off fell from 41 ps to -89 ps.

# INPUT BUFFERS
# Each frozen net into the patch gets one buffer beside its driver, so that
# the long wires of the patch hang on new nets only. The resizer then
# leaves every frozen net and cell as it is. A net never takes the name of a
# cell, since a SPEF reader then takes its nodes for that cell's pins.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set new_cells {}
dict for {net dbnet} $patch_nets {
  if { [string match eco_* [$dbnet getName]] } {
    continue
  }
  set driver ""
  foreach iterm [$dbnet getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  set port_name [string map {[ _ ] {}} $net]
  set name "eco_input_$port_name"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block "eco_$port_name"]
  [$buffer findITerm A] connect $dbnet
  [$buffer findITerm X] connect $buffered
  dict set patch_nets $net $buffered
  dict set new_cells $name $buffer
}

# PATCH GATES
dict for {name gate} $gates {
  lassign $gate master_name pins
  regexp {^_(\d+)_$} $name - number
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "eco_black_level_$number"]
  lassign [dict get $position $name] x y
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect [dict get $patch_nets $net]
  }
  dict set new_cells [$inst getName] $inst
}
dict for {net iterm} $moved_pins {
  $iterm disconnect
  $iterm connect [dict get $patch_nets $net]
}

# FANOUT
# The selects of the offset multiplexers reach ten gates each, two over the
# limit, and the resizer left them so. Their loads are split by x between
# buffers of their own.
set max_fanout 8
foreach buffered [dict values $patch_nets] {
  set loads [lsort -integer -index 1 [lmap iterm [$buffered getITerms] {
    expr { [$iterm isInputSignal] ? [list $iterm [lindex [[$iterm getInst] getLocation] 0]] : [continue] }
  }]]
  if { [llength $loads] <= $max_fanout } {
    continue
  }
  set groups [expr { ([llength $loads] + $max_fanout - 1) / $max_fanout }]
  set size [expr { ([llength $loads] + $groups - 1) / $groups }]
  for { set group 0 } { $group < $groups } { incr group } {
    set members [lrange $loads [expr { $group * $size }] [expr { ($group + 1) * $size - 1 }]]
    set net_name "[$buffered getName]_$group"
    set name "eco_fanout_[string range $net_name 4 end]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [[[lindex $member 0] getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block $net_name]
    [$buffer findITerm A] connect $buffered
    [$buffer findITerm X] connect $branch
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $branch
    }
    dict set new_cells $name $buffer
  }
}
global_connect

# HELD CELLS
# Frozen cells keep their places, and frozen nets their loads.
dict for {name status} $status_before {
  if { $status == "PLACED" } {
    [$block findInst $name] setPlacementStatus LOCKED
  }
}
set net_dont_touch_before {}
foreach net [$block getNets] {
  dict set net_dont_touch_before [$net getName] [$net isDoNotTouch]
  if { [$net getSigType] == "SIGNAL" && ![string match eco_* [$net getName]] } {
    $net setDoNotTouch 1
  }
}

# BUFFERS
# Wires of the patch are estimated from placement. Routed, the first ECO's
# longest nets read up to 1.7 times the estimated slew, so the margins are
# wide and long wires are cut.
estimate_parasitics -placement
repair_design -slew_margin 50 -cap_margin 30 -max_wire_length 400
detailed_placement
check_placement -verbose

foreach net [$block getNets] {
  set name [$net getName]
  $net setDoNotTouch [expr { [dict exists $net_dont_touch_before $name] && [dict get $net_dont_touch_before $name] }]
}

# TOUCHED NETS
# A net whose pins changed loses its wires and is routed again.
set touched {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] != [net_pins $net] } {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set channel [open $::env(CORE_BUILD_DIR)/6_eco_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
global_route -end_incremental -congestion_report_file $::env(CORE_BUILD_DIR)/6_eco_congestion.rpt

# DECAP AND FILLER CELLS
set row_fill {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $row_fill
check_placement

# METAL FILL
# density_fill does not see fill that is already there, so the old fill goes
# before routing and the whole partition is filled again afterwards.
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set drc_report $::env(CORE_BUILD_DIR)/6_eco_drc.rpt
set route_options [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
set_thread_count $stage_threads
detailed_route {*}$route_options
set_thread_count 1

# ANTENNAS
# Jumpers alone (repair_antennas -jumper_only) left all 13 violations of the
# first ECO route as they were, so diodes are placed.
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

# ANTENNA MARGIN
# The router passes a gate at 199.75 of 200 where the kit's deck reads 200.3
# (the first ECO's repair buffers on long Metal4 wires). Every gate on the
# patch's nets gets a diode beside it above 90% of an unprotected limit, the
# margin that the frozen flow's rounds keep.
set ratio_share 0.9
set unprotected_limit 200.0

proc gate_misses { net } {
  tee -quiet -variable report [list check_antennas -verbose -net [$net getName]]
  set misses {}
  set pin ""
  set cumulative ""
  foreach line [split $report \n] {
    if { [regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin_path master_name] } {
      set pin $pin_path
    } elseif { [regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> cumulative] } {
    } elseif { $pin != "" && [regexp {Required ratio:\s+([0-9.]+)\s+\(Cumulative area\)} $line -> required] } {
      if { $required > 0 && $required <= $::unprotected_limit && $cumulative > $::ratio_share * $required } {
        dict set misses $pin $cumulative
      }
    }
  }
  return $misses
}

# Nets of the patch, and frozen nets that the rounds above gave a diode
proc changed_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    set name [$net getName]
    if { [$net getSigType] in {SIGNAL CLOCK} && (![dict exists $::pins_before $name] || [dict get $::pins_before $name] != [net_pins $net]) } {
      dict set nets $name $net
    }
  }
  return $nets
}

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set margin_diodes 0
for { set round 0 } { $round < 2 } { incr round } {
  set flagged {}
  dict for {name net} [changed_nets] {
    dict for {pin ratio} [gate_misses $net] {
      puts [format "ECO antenna margin: %s on %s reads %.2f" $pin $name $ratio]
      dict set flagged $pin $net
    }
  }
  if { [dict size $flagged] == 0 } {
    break
  }
  remove_fillers
  global_route -start_incremental
  set diodes {}
  dict for {pin net} $flagged {
    set pin_name [lindex [split $pin /] end]
    set inst_name [string range $pin 0 end-[expr { [string length $pin_name] + 1 }]]
    set gate [$block findInst $inst_name]
    set diode [odb::dbInst_create $block $diode_master "eco_antenna_$margin_diodes"]
    $diode setLocation {*}[$gate getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend diodes $diode
    incr margin_diodes
  }
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $diodes $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach net [lsort -unique [dict values $flagged]] {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  filler_placement $row_fill
  check_placement
  set_thread_count $stage_threads
  detailed_route {*}$route_options
  set_thread_count 1
}
set margin_left 0
dict for {name net} [changed_nets] {
  dict for {pin ratio} [gate_misses $net] {
    puts [format "ECO antenna margin: %s on %s still reads %.2f" $pin $name $ratio]
    incr margin_left
  }
}
set antenna_violations [check_antennas -report_file $::env(CORE_BUILD_DIR)/6_eco_antennas.rpt]

# SUPPLY CONNECTIONS
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# METAL FILL AGAIN
density_fill -rules $::env(CORE_ROOT)/flow/core/fill.json

# ROUTING COMPLETE
set unrouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL" } {
    incr unrouted
  }
}
if { $unrouted > 0 } {
  error "$unrouted nets are not routed"
}

# FROZEN PLACES
dict for {name status} $status_before {
  [$block findInst $name] setPlacementStatus $status
}

# CHANGED WIRES
# Counted ahead of extraction, which drops the router's minimum-area patches
# from the wires.
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  if { ![dict exists $wires_before $name] || [dict get $wires_before $name] != [wire_shapes $net] } {
    incr rerouted
  }
}
set channel [open $drc_report]
set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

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
read_spef -corner slow $::env(CORE_BUILD_DIR)/6_final.spef
read_spef -corner fast $::env(CORE_BUILD_DIR)/6_final.spef

# ECO REPORT
set kinds {}
dict for {name gate} $gates {
  dict incr kinds [lindex $gate 0]
}
dict for {kind count} $kinds {
  puts [format "ECO gates: %-16s %3d" $kind $count]
}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $status_before $name] && ![string match FILLER_* $name] && ![dict exists $new_cells $name] } {
    dict lappend added [[$inst getMaster] getName] $name
  }
}
puts "ECO new cells: [dict size $gates] gates, [expr { [dict size $new_cells] - [dict size $gates] }] input and fanout buffers"
dict for {master names} $added {
  puts "ECO added by repair: [llength $names] $master: [join $names { }]"
}
puts "ECO nets: [dict size $touched] with changed pins, $rerouted new or with changed wires"
puts "ECO DRC: $drc_count violations in [file tail $drc_report]"
puts "ECO antennas: $antenna_violations nets over the router's limits"
puts "ECO antenna margin: $margin_diodes diodes, $margin_left gate pins left over [expr { $ratio_share * $unprotected_limit }]"
report_patch_timing after
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
