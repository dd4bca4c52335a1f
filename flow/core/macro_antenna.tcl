# The router's antenna check reads the SRAM pins' gate area but not their
# ANTENNAMAXAREACAR, the ratio that the macro's own wiring already brings (up
# to 82). An address input with 170 of routed metal below its driver's layer
# passed here, while the kit's rule, which counts a diode only on the layers
# that join it, read 240 against 200. Each such pin gets a diode beside it.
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

set checked [macro_input_nets]
set flagged {}
dict for {name net} $checked {
  foreach miss [macro_pin_misses $net] {
    lassign $miss inst_name pin_name total
    puts [format "Macro antenna: %s/%s on %s reads %.1f with the macro's own ratio" $inst_name $pin_name $name $total]
    dict set flagged "$inst_name/$pin_name" [list $net $inst_name $pin_name]
  }
}
puts "Macro antenna: [dict size $checked] nets into macros checked, [dict size $flagged] pins over [expr {$ratio_share * $unprotected_limit}]"

# DIODES
# Each diode is put just outside the row cut in front of its pin, and only the
# diodes move in legalization.
remove_fillers
global_route -start_incremental
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set row_height 3.78
set halo 10.0
set diodes {}
set count 0
dict for {key entry} $flagged {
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
  set diode [odb::dbInst_create $block $diode_master macro_antenna_$count]
  $diode setLocation $pin_x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  lappend diodes $diode
  incr count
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
  puts "Macro antenna: [$diode getName] at [$diode getLocation] on [[[$diode findITerm A] getNet] getName]"
}

# ROUTING
dict for {key entry} $flagged {
  set net [lindex $entry 0]
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(CORE_BUILD_DIR)/5_5_congestion.rpt

set row_fill {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $row_fill
check_placement

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $stage_threads
detailed_route -output_drc $::env(CORE_BUILD_DIR)/5_5_antenna_drc.rpt -droute_end_iter 64 -verbose 1
set_thread_count 1
global_connect

# CHECK AFTER
set router_violations [check_antennas]
set left 0
dict for {name net} [macro_input_nets] {
  foreach miss [macro_pin_misses $net] {
    lassign $miss inst_name pin_name total
    puts [format "Macro antenna: %s/%s on %s still reads %.1f" $inst_name $pin_name $name $total]
    incr left
  }
}
puts "Macro antenna: after routing, $router_violations nets over the router's limits, $left macro pins over [expr {$ratio_share * $unprotected_limit}]"
if { $router_violations > 0 || $left > 0 } {
  error "antenna violations remain"
}
write_db $::env(CORE_BUILD_DIR)/$::env(ECO_OUTPUT)
