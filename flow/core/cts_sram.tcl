set stage_input 4_1_tree.odb
set ::clock_tree_built 1
source $::env(CORE_ROOT)/flow/core/open.tcl

# GATED LEAVES
# The tree builder leaves a gated clock with few registers unbuffered, and a
# distant clock gate then drives their clock pins slowly. A buffer beside the
# registers takes the net over.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set leaf_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set gated [$inst findITerm GCLK]
  if { $gated == "NULL" || [$gated getNet] == "NULL" } {
    continue
  }
  set net [$gated getNet]
  set loads {}
  foreach pin [$net getITerms] {
    if { [$pin isInputSignal] } {
      lappend loads [$pin getInst]
    }
  }
  if { [llength $loads] == 0 || [llength $loads] > 4 } {
    continue
  }
  set x 0
  set y 0
  foreach load $loads {
    lassign [$load getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set x [expr { $x / [llength $loads] }]
  set y [expr { $y / [llength $loads] }]
  lassign [$inst getLocation] gate_x gate_y
  if { abs($x - $gate_x) + abs($y - $gate_y) < 60 * $dbu } {
    continue
  }
  set name "[$net getName]_leaf"
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] ${name}_buffer]
  set leaf_net [odb::dbNet_create [ord::get_db_block] $name]
  $leaf_net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach pin [$net getITerms] {
    if { [$pin isInputSignal] } {
      $pin disconnect
      $pin connect $leaf_net
    }
  }
  [$buffer findITerm X] connect $leaf_net
  [$buffer findITerm A] connect $net
  incr leaf_buffers
}
puts "Buffers at distant gated leaves: $leaf_buffers"

# LONG CLOCK WIRES
# The tree builder places some tree buffers far from their loads. A ring tree
# buffer drove a register 400 um away with 206 ps of slew at the typical
# corner, and a pixel tree buffer drove capture registers 1.2 mm away with
# 287 ps, where 150 ps is the limit. The loads of a tree net that lie more
# than 200 um from its driver move to a buffer at their centre, one buffer for
# each group of loads within 200 um of one another, since one buffer between
# two groups on either side of LB0 left a wire of 430 um to one of them. The
# buffers that the tree builder puts on its own long nets count as tree
# drivers too: in the first build of the pixel tree alone, wire15223 drove six
# capture registers 790 um away around LB0 with 144 ps at the typical corner.
proc load_groups { pins reach } {
  set groups {}
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach member $group {
        lassign [[$member getInst] getLocation] member_x member_y
        if { abs($x - $member_x) + abs($y - $member_y) <= $reach } {
          set near 1
          break
        }
      }
      if { $near } {
        set joined [concat $joined $group]
      } else {
        lappend rest $group
      }
    }
    set groups [lappend rest [concat $joined [list $pin]]]
  }
  return $groups
}

set far_buffers 0
foreach net [[ord::get_db_block] getNets] {
  set driver NULL
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      set driver $pin
    }
  }
  if { $driver == "NULL" } {
    continue
  }
  if { ![string match clknet_* [$net getName]] &&
       !([$net getSigType] == "CLOCK" && [string match wire* [[$driver getInst] getName]]) } {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  foreach pin [$net getITerms] {
    set load [$pin getInst]
    lassign [$load getLocation] load_x load_y
    if { ![$pin isInputSignal] || [$load isDoNotTouch] ||
         abs($load_x - $driver_x) + abs($load_y - $driver_y) <= 200 * $dbu } {
      continue
    }
    lappend far $pin
  }
  set index 0
  foreach group [load_groups $far [expr { 200 * $dbu }]] {
    set name "[$net getName]_far[expr { $index > 0 ? "_$index" : "" }]"
    incr index
    set x 0
    set y 0
    foreach pin $group {
      lassign [[$pin getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_8] ${name}_buffer]
    set far_net [odb::dbNet_create [ord::get_db_block] $name]
    $far_net setSigType CLOCK
    $buffer setLocation [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]
    $buffer setPlacementStatus PLACED
    foreach pin $group {
      $pin disconnect
      $pin connect $far_net
    }
    [$buffer findITerm X] connect $far_net
    [$buffer findITerm A] connect $net
    incr far_buffers
  }
}
puts "Buffers at distant clock loads: $far_buffers"

# CLOCK FANOUT
# The tree of one clock gate came out with a root buffer driving 16 buffers,
# twice the kit's fanout limit. A clock buffer with more than 8 loads gets a
# twin on the same input, which takes the loads west of the median.
set twin_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![string match sg13g2_buf_* [$master getName]] } {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if { $net == "NULL" || [$net getSigType] != "CLOCK" && ![string match clknet_* [$net getName]] } {
    continue
  }
  set loads {}
  foreach pin [$net getITerms] {
    if { [$pin isInputSignal] } {
      lappend loads [list [lindex [[$pin getInst] getLocation] 0] $pin]
    }
  }
  if { [llength $loads] <= 8 } {
    continue
  }
  set moved [lrange [lsort -integer -index 0 $loads] 0 [expr { [llength $loads] / 2 - 1 }]]
  set name "[$net getName]_twin"
  set twin [odb::dbInst_create [ord::get_db_block] $master ${name}_buffer]
  set twin_net [odb::dbNet_create [ord::get_db_block] $name]
  $twin_net setSigType CLOCK
  set x 0
  set y 0
  foreach entry $moved {
    set pin [lindex $entry 1]
    set load [$pin getInst]
    lassign [$load getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
    set fixed [$load isDoNotTouch]
    $load setDoNotTouch 0
    $pin disconnect
    $pin connect $twin_net
    $load setDoNotTouch $fixed
  }
  $twin setLocation [expr { $x / [llength $moved] }] [expr { $y / [llength $moved] }]
  $twin setPlacementStatus PLACED
  [$twin findITerm X] connect $twin_net
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  incr twin_buffers
}
puts "Twin clock buffers for fanout: $twin_buffers"

# SRAM CLOCK LEAD
source $::env(CORE_ROOT)/flow/core/sram_paths.tcl

set register_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set clocks [get_property $pin clocks]
  if { [llength $clocks] == 1 && [get_name $clocks] == "clk_core" &&
       [get_property [get_cells -of_objects $pin] ref_name] != "sg13g2_slgcp_1" } {
    lappend register_pins $pin
  }
}
set sram_pins [get_pins -hierarchical */A_CLK]
estimate_parasitics -placement
puts [format "SRAM clock lead %.3f ns at placement" [expr { [mean_arrival $register_pins] - [mean_arrival $sram_pins] }]]

# LEGALIZATION
detailed_placement

# REPAIR
# Hold is left to the next stage, which times each mode and corner alone as
# sign-off does. Repaired here with both corners loaded, it put 1,885 delay
# cells in front of paths that no final hold check called for.
# The copied clock gates' test enables join the scan enable nets, which are
# constants in the functional mode, so the case analysis is lifted for their
# repair as in the resize stage.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_TREE) -sequence "unbuffer,sizeup,swap,buffer"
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
