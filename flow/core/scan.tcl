read_db $::env(CORE_BUILD_DIR)/1_synth.odb
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
set block [ord::get_db_block]

# SCAN FLIP-FLOPS
scan_replace

set plain_flops {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master getType] != "CORE" } {
    continue
  }
  if { [$master findMTerm CLK] == "NULL" || [$master findMTerm GCLK] != "NULL" } {
    continue
  }
  if { [$master findMTerm SCE] == "NULL" } {
    lappend plain_flops [$inst getName]
  } else {
    incr scan_flops
  }
}
if { [llength $plain_flops] > 0 } {
  error "[llength $plain_flops] flip-flops have no scan equivalent: [lrange $plain_flops 0 9]"
}
puts "Scan flip-flops: $scan_flops"

# SCAN ENABLE
# Synthesis ties SCE of the clock gates it infers low, and scan_replace
# leaves SCE of the new flip-flops open. Both go to scan_en.
set scan_enable [$block findNet scan_en]
set tie_low [[ord::get_db] findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set connected 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if { $pin == "NULL" } {
    continue
  }
  set net [$pin getNet]
  if { $net != "NULL" } {
    set tied 0
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] && [[$driver getInst] getMaster] == $tie_low } {
        set tied 1
      }
    }
    if { !$tied } {
      continue
    }
    $pin disconnect
  }
  $pin connect $scan_enable
  incr connected
}
puts "SCE pins connected to scan_en: $connected"

# SCAN ENABLE DELAY
# The tester changes scan_en from 0.76 ns after the core_clk edge at the pins.
# Without a delay, 32 ring registers missed hold at their SCE by up to 0.435 ns
# at the slow corner on placement estimates, since the ring tree is the deepest
# in the test modes. Three delay cells at the port cover that, and the
# falling-edge capture registers, which see scan_en within half the 40 ns test
# period, keep more than 3 ns of setup. The cells are fixed, or the floorplan's
# buffer removal would take them out.
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set delay_stages 3
set delayed [odb::dbNet_create $block scan_en_delayed]
set moved 0
foreach pin [$scan_enable getITerms] {
  $pin disconnect
  $pin connect $delayed
  incr moved
}
set tap $scan_enable
for { set stage 0 } { $stage < $delay_stages } { incr stage } {
  set cell [odb::dbInst_create $block $delay_master u_scan_enable_delay_$stage]
  if { $stage == $delay_stages - 1 } {
    set next $delayed
  } else {
    set next [odb::dbNet_create $block scan_enable_tap_[expr { $stage + 1 }]]
  }
  [$cell findITerm A] connect $tap
  [$cell findITerm X] connect $next
  $cell setDoNotTouch 1
  set tap $next
}
puts "SCE pins behind the scan enable delay: $moved"

write_db $::env(CORE_BUILD_DIR)/1_scan.odb
