read_db $::env(CORE_DATABASE)

# The partition blocks every layer it uses, so the top reaches it only at its
# pins and its supply grid.
write_abstract_lef -bloat_occupied_layers $::env(CORE_LEF)

# ANTENNA GATE AREA
# The abstract carries no antenna data, so check_antennas at the top would see
# no gate behind a partition input. Each input pin is given the gate area of
# the cell inputs that it drives inside the partition, from the cells' LEF.
set cell_lef [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef]
foreach line [split [read $cell_lef] "\n"] {
  regexp {^\s*MACRO\s+(\S+)} $line -> macro
  regexp {^\s*PIN\s+(\S+)} $line -> pin
  if {[regexp {^\s*ANTENNAGATEAREA\s+(\S+)} $line -> area]} {
    set cell_gate_area($macro,$pin) $area
  }
}
close $cell_lef

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] != "INPUT"} {
    continue
  }
  set area 0.0
  foreach iterm [[$bterm getNet] getITerms] {
    set key [[[$iterm getInst] getMaster] getName],[[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [info exists cell_gate_area($key)]} {
      set area [expr {$area + $cell_gate_area($key)}]
    }
  }
  if {$area == 0.0} {
    error "partition input [$bterm getName] drives no cell input with a gate area"
  }
  set pin_gate_area([$bterm getName]) $area
}

set abstract [open $::env(CORE_LEF)]
set lines [split [read $abstract] "\n"]
close $abstract
set abstract [open $::env(CORE_LEF) w]
set pin {}
set patched 0
foreach line $lines {
  puts $abstract $line
  regexp {^\s*PIN\s+(\S+)} $line -> pin
  if {[regexp {^\s*DIRECTION\s+INPUT} $line] && [info exists pin_gate_area($pin)]} {
    puts $abstract [format "    ANTENNAGATEAREA %.4f ;" $pin_gate_area($pin)]
    incr patched
  }
}
close $abstract
puts "Antenna gate area on $patched of [array size pin_gate_area] partition inputs"
if {$patched != [array size pin_gate_area]} {
  error "the abstract lacks [expr {[array size pin_gate_area] - $patched}] input pins"
}
