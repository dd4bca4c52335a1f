set stage_input 3_2_stitch.odb
source $::env(CORE_ROOT)/flow/core/open.tcl
set block [ord::get_db_block]

# DELAY LINES
# The placer strings a delay line out along its route, and its weak cells then
# drive long wires. Each line's cells move beside the cell or port that the line
# drives, so only the wire into the line is long. Legalization follows below.
set lines {}
foreach inst [$block getInsts] {
  if { [regexp {^(.*)/stage\[([0-9]+)\]\.u_cell$} [string map {\\ {}} [$inst getName]] - line stage] } {
    dict lappend lines $line [list $stage $inst]
  }
}
dict for {line stages} $lines {
  set last [lindex [lindex [lsort -integer -index 0 $stages] end] 1]
  set output [[$last findITerm X] getNet]
  set target {}
  foreach port [$output getBTerms] {
    set box [[lindex [$port getBPins] 0] getBBox]
    set target [list [$box xMin] [$box yMin]]
  }
  foreach pin [$output getITerms] {
    if { $target == {} && [$pin isInputSignal] } {
      set target [[$pin getInst] getLocation]
    }
  }
  foreach entry $stages {
    set inst [lindex $entry 1]
    $inst setDoNotTouch 0
    $inst setLocation {*}$target
    $inst setDoNotTouch 1
  }
}
puts "Delay lines moved beside their loads: [dict size $lines]"

# FIXED LOADS ON INPUT PORTS
# The resizer will not buffer a net that ends on a fixed cell (a clock
# multiplexer select, the first cell of an input delay line). Each such pin of
# an input port's net gets a buffer of its own beside it, so the rest of the net
# can be repaired. Clock ports are left to the tree.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set clock_ports {core_clk pix_in_clk ring_clk}
set fixed_load_buffers 0
foreach port [$block getBTerms] {
  if { [$port getIoType] != "INPUT" || [lsearch $clock_ports [$port getName]] >= 0 } {
    continue
  }
  set net [$port getNet]
  foreach pin [$net getITerms] {
    set load [$pin getInst]
    if { ![$load isDoNotTouch] } {
      continue
    }
    set name "[$load getName]_[[$pin getMTerm] getName]_buffer"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set buffered [odb::dbNet_create $block "${name}_net"]
    lassign [$load getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $load setDoNotTouch 0
    $pin disconnect
    $pin connect $buffered
    $load setDoNotTouch 1
    [$buffer findITerm X] connect $buffered
    [$buffer findITerm A] connect $net
    incr fixed_load_buffers
  }
}
puts "Buffers beside fixed loads: $fixed_load_buffers"

# PORT BUFFERS
# After the buffers above, so that a port whose net also feeds a scan data pin
# gets its own buffer too
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# NETS INTO FIXED CELLS
# Nets into fixed cells (the delay lines and their inputs) are part of the
# delay, and the resizer stops on any net with a fixed load. Other loads on
# such a net, the next scan flip-flop of a chain for example, move behind a
# buffer of their own, and the net itself is fixed. Clock nets are left to the tree.
set mixed_net_buffers 0
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set fixed_loads {}
  set free_loads {}
  set driver {}
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      set driver $pin
    } elseif { [[$pin getInst] isDoNotTouch] } {
      lappend fixed_loads $pin
    } else {
      lappend free_loads $pin
    }
  }
  if { [llength $fixed_loads] == 0 || [string match *clock*u_cell [[[lindex $fixed_loads 0] getInst] getName]] } {
    continue
  }
  if { [llength $free_loads] > 0 } {
    set name "[$net getName]_free"
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set buffered [odb::dbNet_create $block $name]
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach pin $free_loads {
      $pin disconnect
      $pin connect $buffered
    }
    [$buffer findITerm X] connect $buffered
    [$buffer findITerm A] connect $net
    incr mixed_net_buffers
  }
  $net setDoNotTouch 1
}
puts "Buffers taking other loads off nets into fixed cells: $mixed_net_buffers"

# DESIGN RULES
# The test controls are constants in the functional SDC, and the resizer skips
# constant nets. Their case analysis is lifted here so that scan_en and
# scan_mode get buffer trees like any other high-fanout net.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_tie_fanout -separation 5 [lindex $::env(TIELO_CELL_AND_PORT) 0]/[lindex $::env(TIELO_CELL_AND_PORT) 1]
repair_tie_fanout -separation 5 [lindex $::env(TIEHI_CELL_AND_PORT) 0]/[lindex $::env(TIEHI_CELL_AND_PORT) 1]

set_case_analysis 0 [get_ports {scan_en scan_mode}]

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_db $::env(CORE_BUILD_DIR)/3_3_resize.odb

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
