set stage_input 3_3_resize.odb
source $::env(CORE_ROOT)/flow/core/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# SRAM CLOCK PINS
# The macros are clocked from a branch of their own, taken off the tree
# here and built after it, so that their clock arrives ahead of the
# registers around them.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set pin [$inst findITerm A_CLK]
    if { [[$pin getNet] getName] != "core_clk" } {
      error "[$inst getName] A_CLK is on [[$pin getNet] getName], not on core_clk"
    }
    $pin disconnect
    lappend sram_clock_pins $pin
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clock_pins]"

# CLOCK CELLS
# The clock multiplexers and the forwarded clock driver are fixed against
# resizing, but the tree builder must be free to split the nets around them.
set clock_cells {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] && [string match *clock*u_cell [$inst getName]] } {
    $inst setDoNotTouch 0
    lappend clock_cells $inst
  }
}

# TEST CLOCK PINS
# In the test modes core_clk reaches the pixel and ring trees through their
# multiplexers. Left on the register tree, those inputs would be balanced
# against its leaves and the two trees would start a whole tree late. They get
# a short branch of their own instead.
set test_clock_pins {}
foreach inst $clock_cells {
  foreach pin [$inst getITerms] {
    if { [$pin isInputSignal] && [$pin getNet] != "NULL" && [[$pin getNet] getName] == "core_clk" } {
      $pin disconnect
      lappend test_clock_pins $pin
    }
  }
}
puts "Test clock pins taken off the tree: [llength $test_clock_pins]"

# REGISTER TREES
# The kit's fanout limit of 8 binds the clock buffers too.
repair_clock_inverters
set tree_options [list -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 -apply_ndr none -repair_clock_nets -dont_use_dummy_load]
clock_tree_synthesis {*}$tree_options

# SRAM BRANCH
# A buffer on the clock port's net starts the branch, and the tree builder
# buffers it out to the ten macros. Its shorter depth puts the macro clocks
# about 0.8 ns ahead of the registers, which gives the reads their margin
# and covers most of the macros' input hold.
set port_net [[$block findBTerm core_clk] getNet]
set sram_net [odb::dbNet_create $block clk_core_sram]
set sram_root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] u_sram_clock_root]
set port_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set port_box [$port_pin getBBox]
$sram_root setLocation [$port_box xMin] [expr { [$port_box yMin] - 20 * [$block getDbUnitsPerMicron] }]
$sram_root setPlacementStatus PLACED
[$sram_root findITerm A] connect $port_net
[$sram_root findITerm X] connect $sram_net
foreach pin $sram_clock_pins {
  $pin connect $sram_net
}

# TEST CLOCK BRANCH
set test_net [odb::dbNet_create $block clk_core_test]
set test_root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] u_test_clock_root]
$test_root setLocation [$port_box xMin] [expr { [$port_box yMin] - 30 * [$block getDbUnitsPerMicron] }]
$test_root setPlacementStatus PLACED
[$test_root findITerm A] connect $port_net
[$test_root findITerm X] connect $test_net
foreach pin $test_clock_pins {
  $pin connect $test_net
}
foreach inst $clock_cells {
  $inst setDoNotTouch 1
}

global_connect
write_db $::env(CORE_BUILD_DIR)/4_1_tree.odb
