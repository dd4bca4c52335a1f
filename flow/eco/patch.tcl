# DATABASE
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# THREADS
# As in the partition's stages, timing and repair run on one thread and only
# the router takes the stage's count.
set stage_threads [thread_count]
set_thread_count 1

# LIBRARIES
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CONSTRAINTS
tee -variable sdc_log [list read_sdc $::env(CORE_SDC_FILE)]
if { [regexp -line {^.*WARNING.*$} $sdc_log] } {
  error "warnings reading $::env(CORE_SDC_FILE)"
}
set_propagated_clock [all_clocks]

# TIMING BEFORE
# Both corners are loaded, so a port timed against the forwarded pixel clock
# reads the slow corner's clock latency at the fast corner too. The design's
# worst hold then lies at the pixel outputs, before and after alike.
proc report_patch_timing { label } {
  set ends [get_pins level_small*_reg/D]
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      # Path objects last only until the next search, so each is read at once.
      set path [lindex [find_timing_paths -to $ends -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
      set slack [sta::format_time [$path slack] 3]
      set pins [[$path path] pins]
      set start [get_full_name [lindex $pins end]]
      for { set index 1 } { $index < [llength $pins] } { incr index } {
        if { [get_property [lindex $pins $index] is_register_clock] } {
          set start [get_full_name [lindex $pins [expr { $index - 1 }]]]
          break
        }
      }
      set design [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
      puts [format "ECO timing %s: %s %s, level_small %s ns from %s, design %s ns at %s" $label $check $corner \
        $slack $start [sta::format_time [$design slack] 3] [get_full_name [$design pin]]]
    }
  }
}
read_spef -corner slow [file rootname $::env(ECO_INPUT)].spef
read_spef -corner fast [file rootname $::env(ECO_INPUT)].spef
report_patch_timing before

# PATCH NETLIST
# One gate a statement, as Yosys writes it
set channel [open $::env(ECO_NETLIST)]
set netlist [read $channel]
close $channel
if { [regexp {\n\s*assign\s} $netlist] } {
  error "$::env(ECO_NETLIST) joins nets by assign"
}
set gates {}
foreach {- master name body} [regexp -all -inline {\n\s*(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $netlist] {
  set pins {}
  foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^)]*?)\s*\)} $body] {
    dict set pins $pin $net
  }
  dict set gates $name [list $master $pins]
}
puts "ECO netlist: [dict size $gates] gates"

# PORT NETS
# Each port of the patch is found by the register pin on its net: the small
# samples and the pixel position on the D pins of the level registers, the
# offsets on the outputs of their registers. The output level_small_d takes the
# D pins of the level_small registers over.
proc register_pin { register pin } {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $register]]
  if { $inst == "NULL" } {
    error "register $register not found"
  }
  return [$inst findITerm $pin]
}

set port_registers {
  pixel_small {level_small D}
  pixel_x {level_x D}
  pixel_row {level_row D}
  offset_q {offset_readback Q}
  level_small_d {level_small D}
}
set patch_nets {}
set moved_pins {}
dict for {name gate} $gates {
  foreach net [dict values [lindex $gate 1]] {
    if { [dict exists $patch_nets $net] } {
      continue
    }
    set port $net
    set bit ""
    regexp {^(\w+)\[(\d+)\]$} $net - port bit
    if { [dict exists $port_registers $port] } {
      lassign [dict get $port_registers $port] base pin
      set register [expr { $bit == "" ? "${base}_reg" : "$base\[$bit\]_reg" }]
      set iterm [register_pin $register $pin]
      if { $port == "level_small_d" } {
        dict set moved_pins $net $iterm
        dict set patch_nets $net [odb::dbNet_create $block "eco_level_small_$bit"]
      } else {
        dict set patch_nets $net [$iterm getNet]
      }
    } elseif { [regexp {^_(\d+)_$} $net - number] } {
      dict set patch_nets $net [odb::dbNet_create $block "eco_black_level_net_$number"]
    } else {
      error "no design net for $net"
    }
  }
}
if { [dict size $moved_pins] != 12 } {
  error "the patch drives [dict size $moved_pins] level_small registers, not 12"
}

# GATE POSITIONS
# Each gate is drawn to the mean of the pins it joins, with the design's pins
# held, until the positions settle. The pins of each port net are those that
# stay on it.
proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set anchors {}
dict for {net dbnet} $patch_nets {
  set points {}
  if { [dict exists $moved_pins $net] } {
    lappend points [inst_center [[dict get $moved_pins $net] getInst]]
  } elseif { ![string match eco_* [$dbnet getName]] } {
    foreach iterm [$dbnet getITerms] {
      if { [lsearch -exact [dict values $moved_pins] $iterm] < 0 } {
        lappend points [inst_center [$iterm getInst]]
      }
    }
  }
  dict set anchors $net $points
}

set members {}
dict for {name gate} $gates {
  foreach net [dict values [lindex $gate 1]] {
    dict lappend members $net $name
  }
}

set position {}
dict for {name gate} $gates {
  dict set position $name [list 0 0]
}
for { set round 0 } { $round < 50 } { incr round } {
  dict for {name gate} $gates {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach net [lsort -unique [dict values [lindex $gate 1]]] {
      foreach point [dict get $anchors $net] {
        set sum_x [expr { $sum_x + [lindex $point 0] }]
        set sum_y [expr { $sum_y + [lindex $point 1] }]
        incr count
      }
      foreach other [dict get $members $net] {
        if { $other != $name } {
          set sum_x [expr { $sum_x + [lindex [dict get $position $other] 0] }]
          set sum_y [expr { $sum_y + [lindex [dict get $position $other] 1] }]
          incr count
        }
      }
    }
    if { $count > 0 } {
      dict set position $name [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
    }
  }
}

