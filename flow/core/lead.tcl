# SRAM CLOCK LEAD AND TREE BALANCE ON THE ROUTED WIRES
# Each macro's lead over the registers on its paths is set at placement from
# estimated wires, and routing moves it. A round measures every lead at the
# slow corner on the extracted routing and delays a macro's clock buffer by
# buffers in front of it where the lead is too long, or takes such buffers out
# where it is too short. Only the nets that it touched are routed again.
set stage_input $::env(ECO_INPUT)
set ::env(CORE_SDC_FILE) $::env(CORE_ROOT)/constraints/flambeau_core/func.sdc
set ::clock_tree_built 1
source $::env(CORE_ROOT)/flow/core/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]

read_spef -corner slow $::env(CORE_BUILD_DIR)/[file rootname $stage_input].spef
read_spef -corner fast $::env(CORE_BUILD_DIR)/[file rootname $stage_input].spef

# The timer builds its graph here, because a pin's arrival property read
# before any timing report crashed the tool
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TARGET
# The lead is the specification's 0.8 ns at the slow corner. Each buffer in
# front moves it about 0.15 ns, and a round leaves a macro alone within half
# a step of the target, so that rounds cannot swing about it.
set lead_target 0.8
set lead_window 0.08
set step_delay 0.15
set step_master sg13g2_buf_2

# LEADS
# With both corners loaded the late arrival is the slow corner's, for the
# registers and the macro alike.
source $::env(CORE_ROOT)/flow/core/sram_paths.tcl
proc macro_leads {} {
  set leads {}
  foreach clock_pin [get_pins -hierarchical */u_macro/A_CLK] {
    set macro [get_cells -of_objects $clock_pin]
    set registers [path_registers $macro]
    set lead [expr { [mean_arrival $registers] - [get_property $clock_pin arrival_max_rise] }]
    dict set leads [get_full_name $macro] [list $lead [llength $registers]]
  }
  return $leads
}

# The macro's own clock buffer, from the pin back
proc clock_buffer { macro } {
  set net [[[sta::sta_to_db_inst [get_cells $macro]] findITerm A_CLK] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  error "$macro has no clock driver"
}

# Buffers in front of the clock buffer, nearest first
proc delay_buffers { buffer } {
  set chain {}
  set net [[$buffer findITerm A] getNet]
  while { 1 } {
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == {} || ![string match "[$buffer getName]_delay_*" [$driver getName]] } {
      return $chain
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
}

# Cells that the round sizes or moves are found against this snapshot
remove_fillers
global_route -start_incremental
set place_before {}
foreach inst [$block getInsts] {
  dict set place_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# CORE CLOCK BALANCE
# The tree stage balanced the branches on estimated wires, and the routed
# wires move them again: the first build with that balance read 0.45 ns of
# skew at the slow corner after routing, against 0.22 ns on estimates. Each
# round takes one more balance step on the routed wires, which is kept only
# if it narrows the spread, and then trims the ends of the spread. It runs
# before the leads are measured, since a branch that it sizes moves the
# registers of a macro's paths too, and leads measured before it swung by up
# to 0.2 ns from round to round.
source $::env(CORE_ROOT)/flow/core/tree_balance.tcl
set core_arrivals {}
foreach inst [$block getInsts] {
  if { [string match u_clock_leaf_* [$inst getName]] } {
    foreach pin [get_pins -of_objects [get_nets [$inst getName]_net] -filter "direction==input"] {
      lappend core_arrivals [get_property $pin arrival_max_rise]
    }
  }
}
puts [format "Core clock: %d registers, min %.3f max %.3f ns, skew %.3f ns" [llength $core_arrivals] \
  [tcl::mathfunc::min {*}$core_arrivals] [tcl::mathfunc::max {*}$core_arrivals] \
  [expr { [tcl::mathfunc::max {*}$core_arrivals] - [tcl::mathfunc::min {*}$core_arrivals] }]]
tree_leaves
set spread_before [lindex [tree_spread] 0]
set balanced [balance_pass [$block findInst u_clock_root] 1]
set spread_after [lindex [tree_spread] 0]
puts [format "Lead: %d core clock buffers sized, spread %.3f ns before, %.3f ns after" \
  $balanced $spread_before $spread_after]
if { $spread_after > $spread_before } {
  foreach entry [lreverse $::resize_log] {
    replace_cell {*}$entry
  }
  puts "Lead: the balance widened the spread, so its sizes are taken back"
  set balanced 0
}
incr balanced [trim_pass 60]
puts "Lead: $balanced core clock buffers sized"

set leads [macro_leads]

# ADJUSTMENT
set changed_macros 0
set touched {}
set added 0
set removed 0
dict for {macro figure} $leads {
  lassign $figure lead count
  set buffer [clock_buffer $macro]
  set error [expr { $lead - $lead_target }]
  puts [format "Lead %s: %.3f ns ahead of %d registers, %+.3f ns from the target" $macro $lead $count $error]
  if { abs($error) <= $lead_window } {
    continue
  }
  set steps [expr { int(round($error / $step_delay)) }]
  if { $steps == 0 } {
    set steps [expr { $error > 0 ? 1 : -1 }]
  }
  set chain [delay_buffers $buffer]
  if { $steps > 0 } {
    # New buffers go between the tap and the first buffer in front
    set first [expr { [llength $chain] > 0 ? [lindex $chain end] : $buffer }]
    lassign [$buffer getLocation] x y
    for { set step 0 } { $step < $steps } { incr step } {
      set index [expr { [llength $chain] + $step }]
      set name "[$buffer getName]_delay_$index"
      set delay [odb::dbInst_create $block [$db findMaster $step_master] $name]
      set delayed [odb::dbNet_create $block ${name}_net]
      $delayed setSigType CLOCK
      set input [$first findITerm A]
      set tap [$input getNet]
      dict set touched [$tap getName] $tap
      $input disconnect
      $input connect $delayed
      [$delay findITerm A] connect $tap
      [$delay findITerm X] connect $delayed
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      set first $delay
      incr added
    }
  } else {
    # Buffers come out from the tap side
    foreach delay [lrange [lreverse $chain] 0 [expr { -$steps - 1 }]] {
      set tap [[$delay findITerm A] getNet]
      set delayed [[$delay findITerm X] getNet]
      dict set touched [$tap getName] $tap
      foreach iterm [$delayed getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm disconnect
          $iterm connect $tap
        }
      }
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delayed
      incr removed
    }
    if { [llength $chain] < -$steps } {
      puts "Lead $macro: no buffer in front is left to take out"
    }
    if { [llength $chain] == 0 } {
      continue
    }
  }
  incr changed_macros
}
puts "Lead: $added buffers added, $removed taken out, at $changed_macros macros"
set changed [expr { $balanced + $changed_macros }]

# ROUND RESULT
proc write_changed { count } {
  set channel [open $::env(CORE_BUILD_DIR)/[file rootname $::env(ECO_OUTPUT)].changed w]
  puts $channel $count
  close $channel
}
if { $changed == 0 } {
  puts "Lead: every macro is within $lead_window ns of the target, and the database is not written again"
  write_changed 0
  exit
}

# TOUCHED NETS
detailed_placement
check_placement -verbose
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
puts "Lead nets touched: [dict size $touched]"
global_route -end_incremental -congestion_report_file $::env(CORE_BUILD_DIR)/5_2_lead_congestion.rpt

# DECAP AND FILLER CELLS
set row_fill {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $row_fill
check_placement

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $stage_threads
detailed_route -output_drc $::env(CORE_BUILD_DIR)/5_2_lead_drc.rpt -droute_end_iter 64 -verbose 1
set_thread_count 1

global_connect
write_db $::env(CORE_BUILD_DIR)/$::env(ECO_OUTPUT)

# ROUTING COMPLETE
set unrouted {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL" } {
    lappend unrouted [$net getName]
  }
}
if { [llength $unrouted] > 0 } {
  foreach name [lrange $unrouted 0 9] {
    puts "Lead: $name is not routed"
  }
  file delete $::env(CORE_BUILD_DIR)/$::env(ECO_OUTPUT)
  error "[llength $unrouted] nets are not routed"
}
write_changed $changed
