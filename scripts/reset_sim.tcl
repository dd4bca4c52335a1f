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

# INPUTS
set netlist [repository_path [expr { [llength $argv] > 0 ? [lindex $argv 0] : "build/flambeau_core/6_final.v" }]]
set work [repository_path [expr { [llength $argv] > 1 ? [lindex $argv 1] : "build/reset_sim" }]]

set library $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_model $library/sg13g2_stdcell/verilog/sg13g2_stdcell.v
set primitives $library/sg13g2_stdcell/verilog/sg13g2_udp.v
set sram_models [list $library/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v]
foreach size {1024x64 512x64 256x64 1024x32 512x32} {
  lappend sram_models $library/sg13g2_sram/verilog/RM_IHPSG13_1P_${size}_c2_bm_bist.v
}
set bench [file join $repository scripts reset_sim_tb.v]
set specification [file join $repository doc specification.rst]

foreach file [list $netlist $cell_model $primitives $bench $specification {*}$sram_models] {
  if { ![file readable $file] } {
    report 0 inputs "$file cannot be read"
    finish
  }
}
file mkdir $work

# RESET LENGTH
# rst_n is held for the minimum of the specification's reset table, unless a
# third argument gives another length in ns.
set source [open $specification]
set text [read $source]
close $source
if { [llength $argv] > 2 } {
  set reset_ns [lindex $argv 2]
} elseif { ![regexp {\* - rst_n\s*\n\s*- ([0-9.]+) ns} $text - reset_ns] } {
  report 0 "reset length" "no minimum length of rst_n in $specification"
  finish
}

# CELL MODELS
# The kit's flip-flop models switch Q in the same time step as the clock edge.
# A flip-flop behind a clock gate or buffer then samples its neighbour's new
# value, so every flip-flop output gets a delay of 100 ps in a copy of the
# models.
set source [open $cell_model]
set text [read $source]
close $source
set delayed_model [file join $work sg13g2_stdcell_delayed.v]
set delayed_cells 0
set modules {}
foreach part [split [string map {endmodule \x01} $text] \x01] {
  if { [regexp {module\s+(\w+)} $part - name] && [regexp {ihp_dff} $part] } {
    set count [regsub -all {buf \((Q|Q_N),} $part {buf #(0.1) (\1,} part]
    if { $count == 0 } {
      report 0 "cell models" "flip-flop $name has no output buffer to delay"
      finish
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
set image [file join $work reset_sim.vvp]
set compile_log [file join $work compile.log]
file delete $image
set status [catch {
  exec iverilog -g2012 -DFUNCTIONAL -P reset_sim_tb.RESET_NS=$reset_ns -s reset_sim_tb \
    -o $image $bench $netlist $primitives $delayed_model {*}$sram_models >& $compile_log
} message]
if { $status != 0 || ![file exists $image] } {
  report 0 compile "iverilog failed, see $compile_log"
  finish
}
puts "Compiled $netlist"

# SIMULATE
set simulation_log [file join $work simulation.log]
set status [catch { exec timeout 1800 vvp -n $image >& $simulation_log } message]
if { $status != 0 } {
  report 0 simulation "vvp failed or timed out: $message, see $simulation_log"
  finish
}

# VERDICTS
set control_outputs {pix_out_fv pix_out_lv pix_out_clk irq status ring_out}
set verdicts {}
set source [open $simulation_log]
foreach line [split [read $source] \n] {
  if { [regexp {^(PASS|FAIL|NOTE) (\w+): (.*)$} $line - verdict output figure] } {
    dict set verdicts $output [list $verdict $figure]
  } elseif { [regexp {^Reset } $line] } {
    puts $line
  }
}
close $source

foreach output $control_outputs {
  if { ![dict exists $verdicts $output] } {
    report 0 $output "no verdict in $simulation_log"
    continue
  }
  lassign [dict get $verdicts $output] verdict figure
  report [expr { $verdict == "PASS" }] $output $figure
}

# pix_out_data is reported and does not decide
if { [dict exists $verdicts pix_out_data] } {
  lassign [dict get $verdicts pix_out_data] verdict figure
  puts "NOTE pix_out_data: $figure"
} else {
  report 0 pix_out_data "no verdict in $simulation_log"
}

finish
