# The router's antenna check reads the SRAM pins' gate area but not their
# ANTENNAMAXAREACAR, the ratio that the macro's own wiring already brings (up
# to 82). An address input with 170 of routed metal below its driver's layer
# passed here, while the kit's rule, which counts a diode only on the layers
# that join it, read 240 against 200. Each such pin gets a diode beside it.
#
# The router's rounds also stop at its own limit, and its cumulative ratio
# leaves out Metal1, which the kit's deck adds. A mux input at the end of
# 190 um of Metal3 read 199.68 here and 200.63 in the deck. Every gate pin
# above 90% of an unprotected limit gets a diode beside it as well.
set stage_input $::env(ECO_INPUT)
set ::clock_tree_built 1
source $::env(CORE_ROOT)/flow/core/open.tcl
set block [ord::get_db_block]

# MACRO RATIOS
set internal_ratio {}
foreach lef $::env(ADDITIONAL_LEFS) {
  set channel [open $lef]
  set macro ""
  set pin ""
  while { [gets $channel line] >= 0 } {
    if { [regexp {^MACRO\s+(\S+)} $line -> macro] || [regexp {^\s+PIN\s+(\S+)} $line -> pin] } {
      continue
    }
    if { [regexp {ANTENNAMAXAREACAR\s+([0-9.]+)} $line -> ratio] } {
      set key $macro/$pin
      if { ![dict exists $internal_ratio $key] || [dict get $internal_ratio $key] < $ratio } {
        dict set internal_ratio $key $ratio
      }
    }
  }
  close $channel
}
if { [dict size $internal_ratio] == 0 } {
  error "no ANTENNAMAXAREACAR in $::env(ADDITIONAL_LEFS)"
}

# MACRO PIN CHECK
# The limit keeps the same 10% in hand as the other antenna rounds. A layer
# that a diode or driver already protects has a required ratio far above 200
# and is passed over.
set ratio_share 0.9
set unprotected_limit 200.0

proc macro_input_nets {} {
  set nets {}
  foreach inst [$::block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$iterm isInputSignal] && [$net getSigType] == "SIGNAL" } {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Returns {instance pin ratio} for each macro pin of the net whose routed
# ratio and own ratio together pass the limit
proc macro_pin_misses { net } {
  tee -quiet -variable report [list check_antennas -verbose -net [$net getName]]
  set misses {}
  set macro_pin ""
  set cumulative ""
  foreach line [split $report \n] {
    if { [regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin_path master_name] } {
      set macro_pin ""
      set master [[ord::get_db] findMaster $master_name]
      if { $master != "NULL" && [$master isBlock] } {
        set pin_name [lindex [split $pin_path /] end]
        set inst_name [string range $pin_path 0 end-[expr {[string length $pin_name] + 1}]]
        if { ![dict exists $::internal_ratio $master_name/$pin_name] } {
          error "no ANTENNAMAXAREACAR for $master_name/$pin_name"
        }
        set macro_pin [list $inst_name $pin_name [dict get $::internal_ratio $master_name/$pin_name]]
      }
    } elseif { [regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> cumulative] } {
    } elseif { $macro_pin != "" && [regexp {Required ratio:\s+([0-9.]+)\s+\(Cumulative area\)} $line -> required] } {
      set total [expr {$cumulative + [lindex $macro_pin 2]}]
      if { $required > 0 && $required <= $::unprotected_limit && $total > $::ratio_share * $required } {
        lappend misses [list [lindex $macro_pin 0] [lindex $macro_pin 1] $total]
      }
    }
  }
  return $misses
}

# GATE PINS
# Returns {net ratio limit} for every standard-cell input above the margin
proc gate_pin_misses {} {
  set report_file $::env(CORE_BUILD_DIR)/5_5_antennas_verbose.rpt
  check_antennas -verbose -report_file $report_file
  set channel [open $report_file]
  set misses {}
  set net_name ""
  set pin ""
  set cumulative ""
  while { [gets $channel line] >= 0 } {
    if { [regexp {^\s*Net:\s+(\S+)} $line -> net_name] } {
      set pin ""
    } elseif { [regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin_path master_name] } {
      set master [[ord::get_db] findMaster $master_name]
      if { $master == "NULL" } {
        error "unknown master $master_name in $report_file"
      }
      set pin [expr { [$master isBlock] ? "" : $pin_path }]
    } elseif { [regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> cumulative] } {
    } elseif { $pin != "" && [regexp {Required ratio:\s+([0-9.]+)\s+\(Cumulative area\)} $line -> required] } {
      if { $required > 0 && $required <= $::unprotected_limit && $cumulative > $::ratio_share * $required } {
        if { ![dict exists $misses $pin] || [lindex [dict get $misses $pin] 1] < $cumulative } {
          dict set misses $pin [list $net_name $cumulative $required]
        }
      }
    }
  }
  close $channel
  return $misses
}

proc pin_instance { pin_path } {
  set pin_name [lindex [split $pin_path /] end]
  set inst_name [string range $pin_path 0 end-[expr {[string length $pin_name] + 1}]]
  set inst [$::block findInst $inst_name]
  if { $inst == "NULL" } {
    error "no instance $inst_name"
  }
  return [list $inst $pin_name]
}

# ROUNDS
# Each diode is put just outside the row cut in front of a macro pin, or over
# a gate's pin, and only the diodes move in legalization. Only the nets that
# got a diode are routed again, and their new routes can bring other nets
# near the limit, so a later round looks again.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row_height 3.78
set halo 10.0
set macro_count 0
set gate_count 0
set row_fill {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

for { set round 1 } { $round <= 3 } { incr round } {
  set checked [macro_input_nets]
  set flagged_macro {}
  dict for {name net} $checked {
    foreach miss [macro_pin_misses $net] {
      lassign $miss inst_name pin_name total
      puts [format "Macro antenna: %s/%s on %s reads %.1f with the macro's own ratio" $inst_name $pin_name $name $total]
      dict set flagged_macro "$inst_name/$pin_name" [list $net $inst_name $pin_name]
    }
  }
  puts "Macro antenna: [dict size $checked] nets into macros checked, [dict size $flagged_macro] pins over [expr {$ratio_share * $unprotected_limit}]"
  set flagged_gate [gate_pin_misses]
  dict for {pin entry} $flagged_gate {
    puts [format "Gate antenna: %s on %s reads %.2f of %.0f" $pin {*}$entry]
  }
  puts "Gate antenna: [dict size $flagged_gate] gate pins over [expr {$ratio_share * $unprotected_limit}]"
  if { [dict size $flagged_macro] == 0 && [dict size $flagged_gate] == 0 } {
    break
  }

  remove_fillers
  global_route -start_incremental
  set diodes {}
  set rerouted {}
  dict for {key entry} $flagged_macro {
    lassign $entry net inst_name pin_name
    set macro [$block findInst $inst_name]
    set iterm [$macro findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [$macro getBBox]
    if { $pin_y - [$box yMin] < [$box yMax] - $pin_y } {
      set y [expr {[$box yMin] - [ord::microns_to_dbu [expr {$halo + $row_height}]]}]
    } else {
      set y [expr {[$box yMax] + [ord::microns_to_dbu $halo]}]
    }
    set diode [odb::dbInst_create $block $diode_master macro_antenna_$macro_count]
    $diode setLocation $pin_x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend diodes $diode
    dict set rerouted [$net getName] $net
    incr macro_count
  }
  dict for {pin entry} $flagged_gate {
    lassign [pin_instance $pin] gate pin_name
    set iterm [$gate findITerm $pin_name]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set diode [odb::dbInst_create $block $diode_master gate_antenna_$gate_count]
    $diode setLocation $pin_x [lindex [$gate getLocation] 1]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend diodes $diode
    dict set rerouted [$net getName] $net
    incr gate_count
  }

  set unlocked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $diodes $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend unlocked $inst
    }
  }
  detailed_placement
  foreach inst $unlocked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach diode $diodes {
    puts "Antenna diode: [$diode getName] at [$diode getLocation] on [[[$diode findITerm A] getNet] getName]"
  }

  dict for {name net} $rerouted {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(CORE_BUILD_DIR)/5_5_congestion_$round.rpt

  filler_placement $row_fill
  check_placement

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_thread_count $stage_threads
  detailed_route -output_drc $::env(CORE_BUILD_DIR)/5_5_antenna_drc.rpt -droute_end_iter 64 -verbose 1
  set_thread_count 1
}
global_connect

# CHECK AFTER
# A gate whose diode found no free site beside it can stay above the margin
# but under the limit. It is listed, and the strict deck judges the GDS.
set router_violations [check_antennas]
set left 0
dict for {name net} [macro_input_nets] {
  foreach miss [macro_pin_misses $net] {
    lassign $miss inst_name pin_name total
    puts [format "Macro antenna: %s/%s on %s still reads %.1f" $inst_name $pin_name $name $total]
    incr left
  }
}
set over_margin 0
dict for {pin entry} [gate_pin_misses] {
  lassign $entry name ratio limit
  puts [format "Gate antenna: %s on %s still reads %.2f of %.0f" $pin $name $ratio $limit]
  incr over_margin
  if { $ratio > $limit } {
    incr left
  }
}
puts "Antenna: $macro_count macro and $gate_count gate diodes, $router_violations nets over the router's limits, $left macro pins over the margin or gates over the limit, $over_margin gates over the margin"
if { $router_violations > 0 || $left > 0 } {
  error "antenna violations remain"
}
write_db $::env(CORE_BUILD_DIR)/$::env(ECO_OUTPUT)
