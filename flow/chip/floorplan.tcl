set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $::env(CORE_LEF)
read_liberty $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_verilog $::env(CHIP_VERILOG)
link_design flambeau_chip

# DIE
# The partition sets the die, not the pads: 17 pads of 80 um and two corners
# of 180 um need 1,720 um of edge. Across the die we stack the seal ring
# (70 um), the bond pads (70 um), the pad cells (180 um), the channel between
# pads and partition (at least 60 um) and the partition with its supply ring,
# so the die is 2 x 380 um plus the partition, rounded up to 10 um.
set pad_offset 140
set pad_depth 180
set pad_inner [expr {$pad_offset + $pad_depth}]
set partition [[ord::get_db_block] findInst u_core]
set partition_size [ord::dbu_to_microns [[$partition getMaster] getWidth]]
set die_size [expr {10 * int(ceil((2 * ($pad_offset + $pad_depth + 60) + $partition_size) / 10.0))}]
puts [format "Die %.0f um square for a partition of %.2f um" $die_size $partition_size]
set partition_lower [expr {($die_size - $partition_size) / 2.0}]
set partition_upper [expr {$partition_lower + $partition_size}]
if {$partition_lower - $pad_inner < 60} {
  error "a partition of $partition_size um leaves less than 60 um to the pads"
}
initialize_floorplan -die_area "0 0 $die_size $die_size" -site CoreSite \
  -core_area "$partition_lower $partition_lower $partition_upper $partition_upper"

# CORE
# The core is the partition and the channel around it, where the antenna
# diodes sit. Its edge stays on the partition's grid of sites and rows, so the
# margin is a whole number of steps that are both a site width and a row
# height. initialize_floorplan would snap it to the die's grid instead.
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set divisor $site_width
set remainder $row_height
while {$remainder} {
  lassign [list $remainder [expr {$divisor % $remainder}]] divisor remainder
}
set core_step [expr {$site_width / $divisor * $row_height}]
set partition_lower_dbu [ord::microns_to_dbu $partition_lower]
set partition_upper_dbu [ord::microns_to_dbu $partition_upper]
set core_margin [expr {($partition_lower_dbu - [ord::microns_to_dbu $pad_inner]) / $core_step * $core_step}]
$block setCoreArea [odb::new_Rect \
  [expr {$partition_lower_dbu - $core_margin}] [expr {$partition_lower_dbu - $core_margin}] \
  [expr {$partition_upper_dbu + $core_margin}] [expr {$partition_upper_dbu + $core_margin}]]
puts [format "Core margin around the partition %.2f um" [ord::dbu_to_microns $core_margin]]

# Rows are made only where the diodes go.
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}

# TRACKS
# Metal1 to Metal5 continue the partition's own tracks, a site wide across and
# a ninth of a row up from its corner, so that its pins lie on them.
set track_x_offset [expr {$partition_lower_dbu % $site_width}]
set track_y_offset [expr {$partition_lower_dbu % ($row_height / 9)}]
set top_signal_level [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] != "ROUTING"} {
    continue
  }
  if {[$layer getRoutingLevel] <= $top_signal_level} {
    make_tracks [$layer getName] \
      -x_offset [ord::dbu_to_microns $track_x_offset] -x_pitch [ord::dbu_to_microns $site_width] \
      -y_offset [ord::dbu_to_microns $track_y_offset] -y_pitch [ord::dbu_to_microns [expr {$row_height / 9}]]
  } else {
    make_tracks [$layer getName]
  }
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# The supply nets leave the chip at the bond pads of their supply pads.
foreach net {VDD VSS IOVDD IOVSS} {
  set supply [[ord::get_db_block] findNet $net]
  set pin [odb::dbBTerm_create $supply $net]
  $pin setSigType [$supply getSigType]
  $pin setIoType INOUT
}

# PAD RING
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $pad_offset

# Pad order per edge, west and east from south to north, north and south from
# west to east. Each pixel clock sits in the middle of its bus with the I/O
# supply pair on either side. The north and south signals sit at the east end,
# where the partition has its pins.
set pad_order(IO_WEST) {
  pix_in_data[0] pix_in_data[1] pix_in_data[2] pix_in_data[3] pix_in_data[4]
  pix_in_data[5] pix_in_fv IOVDD pix_in_clk IOVSS pix_in_lv pix_in_data[6]
  pix_in_data[7] pix_in_data[8] pix_in_data[9] pix_in_data[10] pix_in_data[11]
}
set pad_order(IO_EAST) {
  pix_out_data[0] pix_out_data[1] pix_out_data[2] pix_out_data[3] pix_out_data[4]
  pix_out_data[5] pix_out_fv IOVDD pix_out_clk IOVSS pix_out_lv pix_out_data[6]
  pix_out_data[7] pix_out_data[8] pix_out_data[9] pix_out_data[10] pix_out_data[11]
}
set pad_order(IO_NORTH) {
  VDD VSS VDD VSS IOVDD IOVSS VDD VSS VDD
  core_clk rst_n ring_clk ring_in ring_load ring_out irq status
}
set pad_order(IO_SOUTH) {
  VSS VDD IOVDD IOVSS VSS VDD IOVDD IOVSS VSS VDD VSS IOVDD
  scan_mode scan_en IOVSS VDD VSS
}

# Supply pads are interchangeable and taken in name order by master.
foreach {supply master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss} {
  set supply_pads($supply) {}
  foreach cell [get_cells -filter "ref_name == $master" *] {
    lappend supply_pads($supply) [get_full_name $cell]
  }
  set supply_pads($supply) [lsort -dictionary $supply_pads($supply)]
}

proc pad_of {name} {
  global supply_pads
  if {[info exists supply_pads($name)]} {
    set pad [lindex $supply_pads($name) 0]
    set supply_pads($name) [lrange $supply_pads($name) 1 end]
    return $pad
  }
  return [get_full_name [get_cells -of_objects [get_nets $name]]]
}

set pad_row [expr {$die_size - 2 * $pad_inner}]
set pad_pitch [expr {$pad_row / 17}]
set pad_start [expr {$pad_inner + ($pad_row - 16 * $pad_pitch - 80) / 2}]
set ring_pads {}
foreach row {IO_WEST IO_EAST IO_NORTH IO_SOUTH} {
  set location $pad_start
  foreach name $pad_order($row) {
    set pad [pad_of $name]
    place_pad -row $row -location $location $pad
    lappend ring_pads $pad
    incr location $pad_pitch
  }
}
foreach cell [get_cells -filter "ref_name =~ sg13g2_IOPad*" *] {
  if {[lsearch -exact $ring_pads [get_full_name $cell]] < 0} {
    error "pad [get_full_name $cell] has no place in the pad order"
  }
}

place_corners sg13g2_Corner
foreach row {IO_WEST IO_EAST IO_NORTH IO_SOUTH} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset "5.0 -70.0" $ring_pads
remove_io_rows

# place_bondpad puts each port on the bond pad's TopMetal2. A signal port is
# moved to the bond pad's Metal5, which the pad's pin holds as well, because
# no signal may stand above Metal5. Supply ports stay on TopMetal2.
set signal_top [[ord::get_db_tech] findLayer Metal5]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] != "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $signal_top {*}$rect
    $bpin setPlacementStatus FIRM
  }
}

# PARTITION
place_inst -name u_core -location "$partition_lower $partition_lower" -status FIRM

# ANTENNA DIODE ROWS
# A diode goes beside each partition input and beside each output pad's input.
# West and east rows cross the channel, so their rails meet both bars of the
# supply ring there. The north and south rows run along the channel to the east
# bars, since the ring's north and south bars lie on TopMetal2 parallel to
# the rails and could feed only one of them.
set partition_box [$partition getBBox]
set core [$block getCoreArea]
set row_margin [ord::microns_to_dbu 1]

# Side of the partition on which a pin lies, by its centre
proc side_of {box} {
  global partition_box
  set offsets [list \
    west [expr {[$partition_box xMin] - [$box xCenter]}] \
    east [expr {[$box xCenter] - [$partition_box xMax]}] \
    north [expr {[$box yCenter] - [$partition_box yMax]}] \
    south [expr {[$partition_box yMin] - [$box yCenter]}]]
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $offsets] 0]
}

foreach side {west east north south} {
  set diode_spots($side) {}
}
foreach iterm [$partition getITerms] {
  set net [$iterm getNet]
  if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
    continue
  }
  set gates [list $iterm]
  if {![$iterm isInputSignal]} {
    set gates {}
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} {
        lappend gates $sink
      }
    }
  }
  foreach gate $gates {
    set box [$gate getBBox]
    lappend diode_spots([side_of $box]) [list [$box xCenter] [$box yCenter]]
  }
}

# Row of the partition's grid from x_min to x_max, index rows above its corner
proc add_row {name x_min x_max index} {
  global site site_width row_height partition_box
  set x [expr {$x_min + ($site_width - ($x_min - [$partition_box xMin]) % $site_width) % $site_width}]
  set sites [expr {($x_max - $x) / $site_width}]
  set orient [expr {$index % 2 ? "MX" : "R0"}]
  odb::dbRow_create [ord::get_db_block] $name $site $x \
    [expr {[$partition_box yMin] + $index * $row_height}] $orient HORIZONTAL $sites $site_width
}

proc row_index {y} {
  global partition_box row_height
  return [expr {int(floor(double($y - [$partition_box yMin]) / $row_height))}]
}

foreach side {west east} {
  set indices {}
  foreach spot $diode_spots($side) {
    lappend indices [row_index [lindex $spot 1]]
  }
  if {$side == "west"} {
    set x_min [$core xMin]
    set x_max [expr {[$partition_box xMin] - $row_margin}]
  } else {
    set x_min [expr {[$partition_box xMax] + $row_margin}]
    set x_max [$core xMax]
  }
  foreach index [lsort -integer -unique $indices] {
    add_row diode_${side}_$index $x_min $x_max $index
  }
}

# The row keeps clear of the partition's edge.
foreach side {north south} {
  if {$diode_spots($side) == {}} {
    continue
  }
  set x_min [lindex [lsort -integer -index 0 $diode_spots($side)] 0 0]
  set x_min [expr {$x_min - [ord::microns_to_dbu 10]}]
  if {$side == "north"} {
    set index [expr {[row_index [$partition_box yMax]] + 1}]
  } else {
    set index [expr {[row_index [$partition_box yMin]] - 2}]
  }
  add_row diode_$side $x_min [$core xMax] $index
}
foreach side {west east north south} {
  puts "Antenna diode spots $side: [llength $diode_spots($side)]"
}
puts "Antenna diode rows: [llength [$block getRows]]"

# CORE AREA TO THE ROWS
# The core area above took the whole channel, while rows are made only where
# the diodes go, so the north and south rows stop short of it. A DEF holds no
# core area statement, and a reader of the chip's DEF takes the core from the
# extent of its rows; the database and its own DEF then stated two cores. The
# core is therefore set to the extent of the rows and the partition, which the
# database and the DEF state alike. No cell stands in the channel outside the
# rows, and the partition's utilization counts over the partition's own core.
set core_box [list [$partition_box xMin] [$partition_box yMin] [$partition_box xMax] [$partition_box yMax]]
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_box [list \
    [expr {min([lindex $core_box 0], [$box xMin])}] [expr {min([lindex $core_box 1], [$box yMin])}] \
    [expr {max([lindex $core_box 2], [$box xMax])}] [expr {max([lindex $core_box 3], [$box yMax])}]]
}
$block setCoreArea [odb::new_Rect {*}$core_box]
set core [$block getCoreArea]
puts [format "Core area set to the rows: %.2f %.2f %.2f %.2f um" \
  [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
  [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]

write_db $::env(CHIP_RESULTS)/1_floorplan.odb
