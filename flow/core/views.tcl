# One corner per session, since with several corners loaded the fast view
# takes the slow corner's clock-to-output delays.
set corner_name $::env(VIEW_CORNER)

# One mode per view. In shift and capture the clock multiplexers give every
# register clk_test from core_clk, which a view written from the functional
# constraints cannot carry, so the test modes get views of their own, written
# from their own constraints.
set view_mode [expr { [info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func" }]
if { $view_mode ni {func shift capture} } {
  error "VIEW_MODE must be func, shift or capture, not $view_mode"
}
if { $view_mode == "func" } {
  set sdc_file $::env(CORE_SDC_FILE)
  set view_name flambeau_core_$corner_name
} else {
  set sdc_file [file join [file dirname $::env(CORE_SDC_FILE)] $view_mode.sdc]
  set view_name flambeau_core_${view_mode}_$corner_name
}
set library_list [dict get [list slow_1p08V_125C $::env(SLOW_LIB_FILES) \
  typ_1p20V_25C $::env(TYP_LIB_FILES) fast_1p32V_m40C $::env(FAST_LIB_FILES)] $corner_name]
set view_dir $::env(CORE_BUILD_DIR)/views
file mkdir $view_dir

# DATABASE
read_db $::env(CORE_BUILD_DIR)/6_final.odb
foreach library $library_list {
  read_liberty $library
}

# CONSTRAINTS
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(CORE_BUILD_DIR)/6_final.spef

# TIMING VIEW
set view_file $view_dir/$view_name.lib
write_timing_model -library_name $view_name $view_file
puts "view $view_name: mode $view_mode from [file tail $sdc_file]"

# FORWARDED CLOCK ARC
# The model writer relates pix_out_clk to its own generated clock, so the chip
# would see no path from pix_in_clk to it. Its arcs are replaced by a
# combinational arc from pix_in_clk, measured here at the model's own loads.
# A falling output is timed from the falling edge, half a period after the rise.
# The slow view takes the early arrival and the others the late one, which is
# the pessimistic side for output setup and hold against this clock.
# In the test modes pix_out_clk is a copy of clk_test that the tester reads like
# data, and the view keeps the arc from core_clk that the model writer gives it.
if { $view_mode == "func" } {
  set channel [open $view_file]
  set text [read $channel]
  close $channel
  set start [string first {pin("pix_out_clk") } $text]
  if { $start < 0 } {
    error "pix_out_clk is missing from $view_file"
  }
  set depth 0
  for { set end [string first "\{" $text $start] } { $end < [string length $text] } { incr end } {
    set character [string index $text $end]
    if { $character == "\{" } {
      incr depth
    } elseif { $character == "\}" } {
      incr depth -1
      if { $depth == 0 } {
        break
      }
    }
  }
  set old_pin [string range $text $start $end]
  if { ![regexp {index_1\("([^"]+)"\)} $old_pin - load_index] || ![regexp {capacitance : ([0-9.]+);} $old_pin - pin_cap] } {
    error "no load index or capacitance in the pix_out_clk group of $view_file"
  }
  set driver [get_pins -of_objects [get_nets pix_out_clk] -filter "direction==output"]
  set half_period [expr { [get_property [get_clocks clk_pix] period] / 2.0 }]
  set side [expr { $corner_name == "slow_1p08V_125C" ? "min" : "max" }]
  report_worst_slack -max
  set tables {cell_rise {} rise_transition {} cell_fall {} fall_transition {}}
  foreach load [split [string map {" " ""} $load_index] ,] {
    set_load $load [get_ports pix_out_clk]
    dict lappend tables cell_rise [format %.5f [get_property $driver arrival_${side}_rise]]
    dict lappend tables rise_transition [format %.5f [get_property $driver slew_${side}_rise]]
    dict lappend tables cell_fall [format %.5f [expr { [get_property $driver arrival_${side}_fall] - $half_period }]]
    dict lappend tables fall_transition [format %.5f [get_property $driver slew_${side}_fall]]
  }
  set_load 0 [get_ports pix_out_clk]
  set new_pin "pin(\"pix_out_clk\") \{\n      direction : output;\n      capacitance : $pin_cap;\n"
  append new_pin "      timing() \{\n        related_pin : \"pix_in_clk\";\n"
  append new_pin "        timing_sense : positive_unate;\n        timing_type : combinational;\n"
  dict for {table values} $tables {
    append new_pin "        $table\(template_1\) \{\n          index_1(\"$load_index\");\n"
    append new_pin "          values(\"[join $values ,]\");\n        \}\n"
  }
  append new_pin "      \}\n    \}"
  set text [string replace $text $start $end $new_pin]
  set channel [open $view_file w]
  puts -nonewline $channel $text
  close $channel
  puts "pix_out_clk arc from pix_in_clk: rise [dict get $tables cell_rise] ns"
}

# TRANSITIONS WITHOUT A PATH
# Where the model writer finds no path for one output transition of an arc, it
# writes that table as INF. The test-mode view of the record build of f41388a
# had it for pix_out_clk rising from the falling edge of core_clk, which no
# path does, and the chip read a worst setup slack of -inf from it. Such a
# table is dropped with its transition table, and an arc left with neither
# transition is dropped as a whole.
proc drop_unreached { text view_file } {
  foreach {delay transition} {cell_rise rise_transition cell_fall fall_transition} {
    if { ![regexp -nocase "$delay\\(\[^)\]*\\)\\s*\\x7b\[^\\x7d\]*values\\(\"inf" $text] } {
      continue
    }
    foreach table [list $delay $transition] {
      regsub "\\n\\s*$table\\(\[^)\]*\\)\\s*\\x7b\[^\\x7d\]*\\x7d" $text {} text
    }
    regexp {related_pin : "([^"]*)"} $text - related_pin
    regexp {timing_type : ([^;]*);} $text - timing_type
    puts "[file tail $view_file]: $delay from $related_pin ($timing_type) has no path and is dropped"
  }
  if { [regexp -nocase {values\("[^"]*\minf\M} $text] } {
    error "an INF table is left in $view_file"
  }
  if { ![regexp {cell_(rise|fall)\(} $text] && [regexp {timing_type : (rising_edge|falling_edge|combinational);} $text] } {
    return ""
  }
  return $text
}

# ARC ORDER
# The model writer lists a pin's timing groups in an order that changes from
# run to run on one layout. They are sorted by related pin, timing type and
# text, so that one layout always gives the same file.
set channel [open $view_file]
set lines [split [read $channel] "\n"]
close $channel
set output {}
set arcs {}
set arc {}
set depth 0
foreach line $lines {
  if { $depth == 0 && ![regexp {^\s*timing\(\)\s*\{\s*$} $line] } {
    foreach sorted_arc [lsort -index 0 [lsort -index 1 [lsort -index 2 $arcs]]] {
      lappend output [lindex $sorted_arc 2]
    }
    set arcs {}
    lappend output $line
    continue
  }
  lappend arc $line
  incr depth [expr { [regexp -all {\{} $line] - [regexp -all {\}} $line] }]
  if { $depth == 0 } {
    set text [drop_unreached [join $arc "\n"] $view_file]
    set arc {}
    if { $text == "" } {
      continue
    }
    set related_pin {}
    set timing_type {}
    regexp {related_pin : "([^"]*)"} $text - related_pin
    regexp {timing_type : ([^;]*);} $text - timing_type
    lappend arcs [list $related_pin $timing_type $text]
  }
}
if { $depth != 0 } {
  error "unbalanced timing group in $view_file"
}
set channel [open $view_file w]
puts -nonewline $channel [join $output "\n"]
close $channel

# PHYSICAL VIEW, NETLIST, PARASITICS AND CONSTRAINTS
if { $view_mode == "func" && $corner_name == "slow_1p08V_125C" } {
  write_abstract_lef -bloat_occupied_layers $view_dir/flambeau_core.lef
  file copy -force $::env(CORE_BUILD_DIR)/6_final.v $view_dir/flambeau_core.v
  file copy -force $::env(CORE_BUILD_DIR)/6_final.spef $view_dir/flambeau_core.spef
  file copy -force $::env(CORE_SDC_FILE) $view_dir/flambeau_core.sdc
}
