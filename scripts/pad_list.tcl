set repository [file normalize [file join [file dirname [info script]] ..]]
set failures 0

proc report { passed subject figure } {
  global failures
  if { $passed } {
    set verdict PASS
  } else {
    set verdict FAIL
    incr failures
  }
  puts "$verdict $subject: $figure"
}

proc finish {} {
  global failures
  puts "$failures checks failed"
  exit [expr { $failures > 0 }]
}

proc repository_path { path } {
  global repository
  if { [file pathtype $path] == "relative" } {
    return [file join $repository $path]
  }
  return $path
}

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

# List tables of a reStructuredText file, each as its caption and rows of cells
proc read_tables { path } {
  set source [open $path]
  set lines [split [read $source] \n]
  close $source
  set tables {}
  set caption ""
  set rows {}
  set inside 0
  foreach line [concat $lines [list "END"]] {
    if { $inside } {
      if { [regexp {^\s+\* -\s?(.*)$} $line - text] } {
        lappend rows [list $text]
        continue
      } elseif { [regexp {^\s+-\s?(.*)$} $line - text] && [llength $rows] > 0 } {
        lset rows end [concat [lindex $rows end] [list $text]]
        continue
      } elseif { [regexp {^\s+:} $line] || [string trim $line] == "" } {
        continue
      } elseif { [regexp {^\s+(\S.*)$} $line - text] && [llength $rows] > 0 } {
        lset rows end end "[lindex $rows end end] $text"
        continue
      }
      lappend tables [list $caption $rows]
      set inside 0
    }
    if { [regexp {^\.\. list-table::\s*(.*)$} $line - caption] } {
      set inside 1
      set rows {}
    }
  }
  set plain {}
  foreach table $tables {
    lassign $table caption rows
    set cleaned {}
    foreach row $rows {
      lappend cleaned [lmap cell $row { string trim [string map {`` {}} $cell] }]
    }
    lappend plain [list $caption $cleaned]
  }
  return $plain
}

proc find_table { tables caption header } {
  foreach table $tables {
    lassign $table table_caption rows
    if { $table_caption == $caption && [lindex $rows 0] == $header } {
      return [lrange $rows 1 end]
    }
  }
  return {}
}

# Port names of a table cell, with buses in bits
proc port_names { cell } {
  set names {}
  foreach item [split $cell ,] {
    set item [string trim $item]
    if { [regexp {^(\w+)\[(\d+):(\d+)\]$} $item - base high low] } {
      for { set bit $low } { $bit <= $high } { incr bit } {
        lappend names "$base\[$bit\]"
      }
    } elseif { $item != "" } {
      lappend names $item
    }
  }
  return $names
}

# INPUTS
set mode [setting PAD_LIST_MODE write]
set database [repository_path [setting PAD_LIST_DATABASE build/flambeau_chip/6_final.odb]]
set specification [repository_path doc/specification.rst]
set pad_list [repository_path [setting PAD_LIST_FILE doc/pad_list.rst]]
if { $mode ni {write check} } {
  report 0 mode "PAD_LIST_MODE is $mode, not write or check"
  finish
}
foreach file [list $database $specification] {
  if { ![file readable $file] } {
    report 0 inputs "$file cannot be read"
    finish
  }
}

# SPECIFICATION
set tables [read_tables $specification]
set port_rows [find_table $tables "" {Port Dir Side Timing Function}]
set clock_rows [find_table $tables "" {Clock {Source port} Period {Used by}}]
set budget_rows [find_table $tables "Port budgets, in ns from the clock edge at the pin" \
  {Ports Mode {Clock edge} {Chip min} {Chip max} {Partition min} {Partition max}}]
foreach {name rows} [list ports $port_rows clocks $clock_rows "port budgets" $budget_rows] {
  if { [llength $rows] == 0 } {
    report 0 specification "no $name table in $specification"
    finish
  }
}

set source [open $specification]
set text [read $source]
close $source
if { ![regexp {Every output pin drives ([0-9.]+) pF} $text - load_pf] ||
     ![regexp {Every input pin sees a transition of ([0-9.]+) ns} $text - transition_ns] } {
  report 0 specification "the board load or input transition is not in $specification"
  finish
}

array set side_of {}
array set direction_of {}
array set kind_of {}
foreach row $port_rows {
  lassign $row cell direction side timing
  foreach name [port_names $cell] {
    set side_of($name) $side
    set direction_of($name) $direction
    set kind_of($name) $timing
  }
}

# A clock that only the test modes use goes with the tester's budgets
array set clocks_of {}
array set test_clocks_of {}
foreach row $clock_rows {
  lassign $row clock port period used_by
  set port [lindex $port 0]
  if { [string match "*shift*" $used_by] } {
    lappend test_clocks_of($port) "$clock $period"
  } else {
    lappend clocks_of($port) "$clock $period"
  }
}

# Board timing in functional mode, and the tester's in the test modes
array set board {}
array set tester {}
foreach row $budget_rows {
  lassign $row cell modes edge minimum maximum
  foreach base [port_names $cell] {
    foreach name [array names side_of] {
      if { $name != $base && ![string match "$base\\\[*" $name] } {
        continue
      }
      if { $direction_of($name) == "in" } {
        set figure "input delay $minimum to $maximum ns after $edge"
      } else {
        set figure "output delay max $maximum ns, min $minimum ns, $edge"
      }
      if { $modes == "func" } {
        lappend board($name) $figure
      } else {
        lappend tester($name) $figure
      }
    }
  }
}

proc board_timing { name } {
  global board clocks_of kind_of
  if { [info exists clocks_of($name)] } {
    return "clock [join $clocks_of($name) {, }]"
  }
  if { [info exists board($name)] } {
    return [join $board($name) "; "]
  }
  return $kind_of($name)
}

proc tester_timing { name } {
  global tester test_clocks_of
  if { [info exists test_clocks_of($name)] } {
    return "clock [join $test_clocks_of($name) {, }]"
  }
  if { [info exists tester($name)] } {
    return [join $tester($name) "; "]
  }
  return ""
}

# DATABASE
if { [catch { read_db $database } message] } {
  report 0 database "$database: $message"
  finish
}
set block [ord::get_db_block]
set micron [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]

# Supply pads give the net of their master
set supply_masters {
  sg13g2_IOPadVdd VDD
  sg13g2_IOPadVss VSS
  sg13g2_IOPadIOVdd IOVDD
  sg13g2_IOPadIOVss IOVSS
}

set pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ni {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER} } {
    continue
  }
  set box [$inst getBBox]
  set distances [list \
    W [$box xMin] E [expr { [$die xMax] - [$box xMax] }] \
    S [$box yMin] N [expr { [$die yMax] - [$box yMax] }]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  set along [expr { $side in {W E} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2 }]

  set bond [$block findInst "IO_BOND_[$inst getName]"]
  if { $bond == "NULL" } {
    report 0 "pad [$inst getName]" "no bond pad IO_BOND_[$inst getName]"
    continue
  }
  set bond_box [$bond getBBox]
  set bond_x [expr { ([$bond_box xMin] + [$bond_box xMax]) / 2.0 / $micron }]
  set bond_y [expr { ([$bond_box yMin] + [$bond_box yMax]) / 2.0 / $micron }]

  if { [$master getType] == "PAD_POWER" } {
    if { ![dict exists $supply_masters [$master getName]] } {
      report 0 "pad [$inst getName]" "supply pad [$master getName] gives no known net"
      continue
    }
    set signal [dict get $supply_masters [$master getName]]
    set direction supply
    set own [$inst findITerm [string tolower $signal]]
    if { $own == "NULL" || [$own getNet] == "NULL" || [[$own getNet] getName] != $signal } {
      report 0 "pad [$inst getName]" "its [string tolower $signal] pin is not on $signal"
    }
  } else {
    set pad_pin [$inst findITerm pad]
    if { $pad_pin == "NULL" || [$pad_pin getNet] == "NULL" || [llength [[$pad_pin getNet] getBTerms]] != 1 } {
      report 0 "pad [$inst getName]" "its pad pin reaches no chip port"
      continue
    }
    set signal [[lindex [[$pad_pin getNet] getBTerms] 0] getName]
    set direction [expr { [$master getType] == "PAD_INPUT" ? "in" : "out" }]
  }
  lappend pads [list $side $along [$inst getName] [$master getName] $signal $direction $bond_x $bond_y]
}

# COUNTS
# 68 pads, 17 an edge, 40 signal, 16 core supply and 12 I/O supply pads, and
# the supply pads of each edge as the floorplan plans them
set edge_plan {
  W {signal 15 VDD 0 VSS 0 IOVDD 1 IOVSS 1}
  E {signal 15 VDD 0 VSS 0 IOVDD 1 IOVSS 1}
  N {signal 8 VDD 4 VSS 3 IOVDD 1 IOVSS 1}
  S {signal 2 VDD 4 VSS 5 IOVDD 3 IOVSS 3}
}
set totals {}
dict for {side plan} $edge_plan {
  set counts {signal 0 VDD 0 VSS 0 IOVDD 0 IOVSS 0}
  foreach pad $pads {
    lassign $pad pad_side - - - signal direction
    if { $pad_side == $side } {
      dict incr counts [expr { $direction == "supply" ? $signal : "signal" }]
    }
  }
  dict for {kind count} $counts {
    dict incr totals $kind $count
  }
  set edge_total [::tcl::mathop::+ {*}[dict values $counts]]
  set figure "$edge_total pads, [join [lmap {kind count} $counts { list $count $kind }] {, }]"
  report [expr { $counts == $plan && $edge_total == 17 }] "edge $side" \
    "$figure (plan 17: [join [lmap {kind count} $plan { list $count $kind }] {, }])"
}
set total [::tcl::mathop::+ {*}[dict values $totals]]
set core_supply [expr { [dict get $totals VDD] + [dict get $totals VSS] }]
set io_supply [expr { [dict get $totals IOVDD] + [dict get $totals IOVSS] }]
report [expr { $total == 68 && [dict get $totals signal] == 40 && $core_supply == 16 && $io_supply == 12 }] \
  "pad count" "$total pads, [dict get $totals signal] signal, $core_supply core supply, $io_supply I/O supply (68, 40, 16, 12)"

# Every signal port of the specification has one pad, on its edge
set misplaced {}
set missing {}
foreach name [lsort -dictionary [array names side_of]] {
  set found {}
  foreach pad $pads {
    if { [lindex $pad 4] == $name } {
      lappend found [lindex $pad 0]
    }
  }
  if { [llength $found] != 1 } {
    lappend missing "$name ([llength $found] pads)"
  } elseif { $found != $side_of($name) } {
    lappend misplaced "$name on $found"
  }
}
report [expr { [llength $missing] == 0 }] "signal pads" \
  [expr { [llength $missing] == 0 ? "each of [array size side_of] ports has one pad" : [join $missing {, }] }]
report [expr { [llength $misplaced] == 0 }] "pad sides" \
  [expr { [llength $misplaced] == 0 ? "every signal on the edge of the specification" : [join $misplaced {, }] }]

# DOCUMENT
set document {}
lappend document "Flambeau-HDR pad list" "=====================" ""
lappend document "This file is generated by \`\`scripts/pad_list.tcl\`\` (\`\`make pad-list\`\`) from the placed chip database and the specification, sections Ports, Levels, clocks and modes, and Port budgets. Do not edit it by hand."
lappend document ""
lappend document [format "The die is %.0f um square with 17 pads on each edge. Pads are numbered from south to north on the west and east edges and from west to east on the north and south edges. Coordinates are the bond pad centres in um from the lower left corner of the die." \
  [expr { [$die dx] / $micron }]]
lappend document ""
lappend document "Every input sees a transition of $transition_ns ns from the board, and every output drives $load_pf pF. Signal pads take their I/O supply from IOVDD and IOVSS at 3.3 V and their core side from VDD and VSS at 1.2 V. Input budgets give when the board changes the input after the clock edge at the pin. Output budgets are the output delays against the forwarded clock, so the maximum is the receiver's setup and the negative minimum its hold. In the test modes pix_in_data and pix_out_data carry the scan chains, and the tester's budgets against core_clk apply."

set supply_of {VDD "core, 1.2 V" VSS "core ground" IOVDD "I/O, 3.3 V" IOVSS "I/O ground"}
foreach {side title} {W "West edge" N "North edge" E "East edge" S "South edge"} {
  lappend document "" $title [string repeat - [string length $title]] ""
  lappend document ".. list-table::" "   :header-rows: 1" ""
  foreach heading {Pad "Bond pad x, y" Cell Signal Dir Supply "Board timing" "Test modes"} {
    lappend document [expr { $heading == "Pad" ? "   * - $heading" : "     - $heading" }]
  }
  set number 0
  foreach pad [lsort -integer -index 1 [lsearch -all -inline -index 0 $pads $side]] {
    lassign $pad - - inst master signal direction bond_x bond_y
    incr number
    if { $direction == "supply" } {
      set supply [dict get $supply_of $signal]
      set timing ""
      set test ""
    } else {
      set supply "IOVDD, VDD"
      set timing [board_timing $signal]
      set test [tester_timing $signal]
    }
    set cells [list "$side$number" [format "%.1f, %.1f" $bond_x $bond_y] $master $signal $direction \
      $supply $timing $test]
    set first 1
    foreach cell $cells {
      set prefix [expr { $first ? "   * -" : "     -" }]
      lappend document [string trimright "$prefix $cell"]
      set first 0
    }
  }
}
set document "[join $document \n]\n"

# WRITE OR CHECK
if { $mode == "write" } {
  set target [open $pad_list w]
  puts -nonewline $target $document
  close $target
  puts "Wrote $pad_list from $database"
} elseif { ![file readable $pad_list] } {
  report 0 "pad list" "$pad_list cannot be read"
} else {
  set source [open $pad_list]
  set committed [read $source]
  close $source
  set difference ""
  set expected [split $document \n]
  set found [split $committed \n]
  for { set i 0 } { $i < max([llength $expected], [llength $found]) } { incr i } {
    if { [lindex $expected $i] != [lindex $found $i] } {
      set difference "line [expr { $i + 1 }] is \"[lindex $found $i]\", the database gives \"[lindex $expected $i]\""
      break
    }
  }
  report [expr { $difference == "" }] "pad list" \
    [expr { $difference == "" ? "$pad_list matches $database" : $difference }]
}

finish
