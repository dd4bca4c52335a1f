set repository [file normalize [file join [file dirname [info script]] ..]]
set chain_count 12

proc fail { message } {
  puts "SCAN SHIFT FAIL: $message"
  exit 1
}

proc repository_path { path } {
  global repository
  if { [file pathtype $path] == "relative" } {
    return [file join $repository $path]
  }
  return $path
}

# INPUTS
set netlist [repository_path [expr { [llength $argv] > 0 ? [lindex $argv 0] : "build/flambeau_core/6_final.v" }]]
set chain_file [repository_path [expr { [llength $argv] > 1 ? [lindex $argv 1] : "build/flambeau_core/scan_chains.txt" }]]
set work [repository_path [expr { [llength $argv] > 2 ? [lindex $argv 2] : "build/scan_shift" }]]

if { ![info exists ::env(PDK_ROOT)] } {
  fail "PDK_ROOT is not set"
}
set library $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_model $library/sg13g2_stdcell/verilog/sg13g2_stdcell.v
set primitives $library/sg13g2_stdcell/verilog/sg13g2_udp.v
set bench [file join $repository scripts scan_shift_tb.v]
foreach file [list $netlist $chain_file $cell_model $primitives $bench] {
  if { ![file readable $file] } {
    fail "$file cannot be read"
  }
}
file mkdir $work

# CHAINS
# A chain that starts on falling-edge flops is one cycle shorter than its
# length. The first of them takes the input bit half a period after it is
# applied, and each further one costs a cycle. A lockup latch is transparent
# while its launching clock is low, so it passes the bit before the next
# rising edge and costs nothing.
set latencies {}
set source [open $chain_file]
foreach line [split [read $source] \n] {
  if { [string trim $line] == "" } {
    continue
  }
  if { ![regexp {^chain (\d+)((?: \S+ \S+)+)$} $line - chain pairs] } {
    fail "unparsed line in $chain_file: $line"
  }
  set fields [string trim $pairs]
  foreach key {in out length falling lockups} {
    if { ![dict exists $fields $key] } {
      fail "chain $chain in $chain_file has no $key"
    }
  }
  if { [dict get $fields in] != "pix_in_data\[$chain\]" || [dict get $fields out] != "pix_out_data\[$chain\]" } {
    fail "chain $chain runs from [dict get $fields in] to [dict get $fields out]"
  }
  if { [dict exists $latencies $chain] } {
    fail "chain $chain is listed twice in $chain_file"
  }
  set length [dict get $fields length]
  set falling [dict get $fields falling]
  if { ![string is integer -strict $length] || ![string is integer -strict $falling] || $length < 1 } {
    fail "chain $chain has length $length and $falling falling-edge flops"
  }
  dict set latencies $chain [expr { $falling > 0 ? $length - 1 : $length }]
}
close $source
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  if { ![dict exists $latencies $chain] } {
    fail "chain $chain is not in $chain_file"
  }
}
if { [dict size $latencies] != $chain_count } {
  fail "$chain_file lists [dict size $latencies] chains"
}

# MACRO MODELS
set source [open $netlist]
set text [read $source]
close $source
set sram_models [list $library/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v]
foreach macro [lsort -unique [regexp -all -inline {\mRM_IHPSG13_\w+} $text]] {
  lappend sram_models $library/sg13g2_sram/verilog/$macro.v
}
foreach file $sram_models {
  if { ![file readable $file] } {
    fail "$file cannot be read"
  }
}

# CELL MODELS
# The kit's flip-flop models switch Q in the same time step as the clock edge.
# A flip-flop behind a clock gate or a tree buffer then samples its
# neighbour's new value, so every flip-flop output gets 100 ps in a copy of
# the models.
set source [open $cell_model]
set text [read $source]
close $source
set delayed_model [file join $work sg13g2_stdcell_delayed.v]
set delayed_cells 0
set modules {}
foreach part [split [string map {endmodule \x01} $text] \x01] {
  if { [regexp {module\s+(\w+)} $part - name] && [regexp {ihp_dff} $part] } {
    if { [regsub -all {buf \((Q|Q_N),} $part {buf #(0.1) (\1,} part] == 0 } {
      fail "flip-flop model $name has no output buffer to delay"
    }
    incr delayed_cells
  }
  lappend modules $part
}
set target [open $delayed_model w]
puts -nonewline $target [join $modules endmodule]
close $target
puts "Cell models: $delayed_cells flip-flop cells given a 100 ps clock to Q delay"

# COMPILE
set image [file join $work scan_shift.vvp]
set compile_log [file join $work compile.log]
file delete $image
set status [catch {
  exec iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o $image \
    $bench $netlist $primitives $delayed_model {*}$sram_models >& $compile_log
} message]
if { $status != 0 || ![file exists $image] } {
  fail "iverilog failed, see $compile_log"
}
puts "Compiled $netlist"

# SIMULATE
set plusargs {}
dict for {chain latency} $latencies {
  lappend plusargs +latency$chain=$latency
}
set simulation_log [file join $work simulation.log]
set status [catch { exec timeout 1800 vvp -n $image {*}$plusargs >& $simulation_log } message]
if { $status != 0 } {
  fail "vvp failed or timed out: $message, see $simulation_log"
}

# VERDICT
set passed 0
set verdict {}
set source [open $simulation_log]
foreach line [split [read $source] \n] {
  if { [regexp {^CHAIN (\d+) (PASS|FAIL)} $line - chain result] } {
    puts $line
    if { $result == "PASS" } {
      incr passed
    }
  } elseif { [regexp {^SCAN SHIFT (PASS|FAIL)} $line - result] } {
    set verdict $line
  }
}
close $source
if { $verdict == "" } {
  fail "no verdict in $simulation_log"
}
if { ![string match "SCAN SHIFT PASS*" $verdict] || $passed != $chain_count } {
  fail "$passed of $chain_count chains shift correctly, see $simulation_log"
}
puts $verdict
