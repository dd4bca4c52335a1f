# The func round of the ECO buffered long nets while the resizer had no wire
# parasitics for the nets it made (EST-0027), so it chose sg13g2_buf_1 for
# routes of 300 to 900 um. Sign-off then read up to 1.41 ns of slew on those
# nets. This round sizes drivers up on the extracted routing and reroutes only
# what moved.
set stage_input $::env(ECO_INPUT)
set ::env(CORE_SDC_FILE) $::env(CORE_ROOT)/constraints/flambeau_core/func.sdc
set ::clock_tree_built 1
source $::env(CORE_ROOT)/flow/core/open.tcl
set block [ord::get_db_block]

read_spef -corner slow $::env(CORE_BUILD_DIR)/[file rootname $stage_input].spef
read_spef -corner fast $::env(CORE_BUILD_DIR)/[file rootname $stage_input].spef

puts "Drive start"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_check_types -max_slew -violators -digits 3

# TARGETS
# A quarter of each limit is kept in hand for the capacitance that sign-off
# adds at the slow corner. Flip-flop clock pins are held to 0.19 ns at the
# slow corner, which is about 0.12 ns at the typical corner, where the clock
# slew limit of 0.15 ns is judged. Other clock nets meet their limits, and
# are left as built, so that the SRAM clock's early branch keeps its lead.
set signal_share 0.75
set sram_share 0.75
set sram_limit 0.5952
set clock_limit 0.19
set_max_transition [expr {$signal_share * 1.0}] [current_design]

proc slow_drivers {} {
  global sram_share sram_limit clock_limit
  set pins {}
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set report [sta::redirect_string_end]
  foreach line [split $report \n] {
    if { [regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] } {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      if { $net != "" && [[sta::sta_to_db_net $net] getSigType] != "CLOCK" } {
        lappend pins [get_pins -quiet $name]
      }
    }
  }
  foreach pin [get_pins -hierarchical */u_macro/A_*] {
    if { [get_property $pin direction] == "input" && ![string match */A_CLK [get_full_name $pin]]
         && [get_property $pin slew_max] > $sram_share * $sram_limit } {
      lappend pins $pin
    }
  }
  foreach pin [all_registers -clock_pins] {
    if { ![string match */u_macro/* [get_full_name $pin]] && [get_property $pin slew_max] > $clock_limit } {
      lappend pins $pin
    }
  }
  set drivers {}
  foreach pin $pins {
    if { $pin == "" } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  return [dict keys $drivers]
}

# The next drive strength of the same function, by the kit's naming
proc stronger { master_name } {
  if { ![regexp {^(.*_)([0-9]+)$} $master_name -> family strength] } {
    return ""
  }
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [regexp "^[string map {. \\.} $family](\[0-9\]+)\$" [$master getName] -> size]
           && $size > $strength && ($best == "" || $size < [lindex $best 1])
           && [llength [get_lib_cells -quiet */[$master getName]]] > 0
           && ![dict exists $::dont_use_names [$master getName]] } {
        set best [list [$master getName] $size]
      }
    }
  }
  return [lindex $best 0]
}

set ::dont_use_names {}
foreach pattern $::env(DONT_USE_CELLS) {
  foreach lib_cell [get_lib_cells -quiet */$pattern] {
    dict set ::dont_use_names [get_name $lib_cell] 1
  }
}

# CONNECTIONS BEFORE
# Each instance's size and place, to find the nets that sizing disturbs
set place_before {}
foreach inst [$block getInsts] {
  dict set place_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ROUND RESULT
# The rounds go on until one finds nothing to size: the count of drivers that
# a round sized is written beside its database for the flow to read.
proc write_sized { count } {
  set channel [open $::env(CORE_BUILD_DIR)/[file rootname $::env(ECO_OUTPUT)].sized w]
  puts $channel $count
  close $channel
}
if { [llength [slow_drivers]] == 0 } {
  puts "Drive: 0 drivers sized up; the routing meets every target and the database is not written again"
  write_sized 0
  exit
}

# SIZING
# One step a pass, so that a driver ends at the smallest size that serves.
remove_fillers
global_route -start_incremental
set sized {}
for { set pass 1 } { $pass <= 4 } { incr pass } {
  set changed 0
  foreach name [slow_drivers] {
    # Names come from the timer, and the database escapes the hierarchy
    # separator in flattened names, so findInst would miss them
    set cell [get_cells -quiet $name]
    if { $cell == "" } {
      error "Drive: $name is not in the design"
    }
    set inst [sta::sta_to_db_inst $cell]
    if { [$inst isDoNotTouch] } {
      puts "Drive: $name is fixed and keeps its size"
      continue
    }
    set master_name [[$inst getMaster] getName]
    set next [stronger $master_name]
    if { $next == "" } {
      puts "Drive: $name ($master_name) has no stronger size"
      continue
    }
    replace_cell $name $next
    dict set sized $name $next
    incr changed
  }
  puts "Drive pass $pass: $changed drivers sized up"
  if { $changed == 0 } {
    break
  }
}
dict for {name master_name} $sized {
  puts "Drive: $name is now $master_name"
}
puts "Drive: [dict size $sized] drivers sized up"
set_max_transition 1.0 [current_design]
report_check_types -max_slew -max_capacitance -violators -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded

detailed_placement
check_placement -verbose

# TOUCHED NETS
# Every net on a cell that changed size or moved loses its wires.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if { [dict exists $place_before $name] && [dict get $place_before $name] == $now } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Drive nets touched: [dict size $touched]"
global_route -end_incremental -congestion_report_file $::env(CORE_BUILD_DIR)/5_4_congestion.rpt

# DECAP AND FILLER CELLS
set row_fill {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $row_fill
check_placement

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_options [list \
  -output_drc $::env(CORE_BUILD_DIR)/5_4_drive_drc.rpt -droute_end_iter 64 -verbose 1]
set_thread_count $stage_threads
detailed_route {*}$route_options
set_thread_count 1

# ANTENNAS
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
check_antennas -report_file $::env(CORE_BUILD_DIR)/5_4_antennas.rpt

global_connect
write_db $::env(CORE_BUILD_DIR)/$::env(ECO_OUTPUT)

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
  file delete $::env(CORE_BUILD_DIR)/$::env(ECO_OUTPUT)
  error "$unrouted nets are not routed"
}
write_sized [dict size $sized]
