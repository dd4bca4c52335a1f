read_db $::env(CHIP_RESULTS)/2_power.odb

# ANTENNA DIODES
# Neither the partition's abstract nor the pads' LEF carries antenna data, so
# check_antennas can't see the gates at either end of a pad route. Every net
# gets an sg13g2_antennanp in the diode row nearest the gate that it protects:
# the partition's input pin or the output pad's input.
set block [ord::get_db_block]
set partition [$block findInst u_core]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

proc nearest_row {x y} {
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
    set distance [expr {hypot($dx, $dy)}]
    if {$best == {} || $distance < [lindex $best 1]} {
      set best [list $box $distance]
    }
  }
  return [lindex $best 0]
}

set diodes 0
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
    set pin [$gate getBBox]
    set row [nearest_row [$pin xCenter] [$pin yCenter]]
    set x [expr {min(max([$pin xCenter], [$row xMin]), [$row xMax] - [$diode_master getWidth])}]
    set diode [odb::dbInst_create $block $diode_master antenna_diode_$diodes]
    [$diode findITerm A] connect $net
    $diode setLocation $x [$row yMin]
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
puts "Antenna diodes: $diodes"

# LEGALIZATION AND FILL
# Filler cells close the wells between the diodes along every row.
detailed_placement
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# PAD TO PARTITION ROUTES
# Global routing of the 40 signal nets through the channel proves that every
# pad reaches its partition pin; it stops on any overflow.
set_routing_layers -signal Metal2-Metal5
global_route -verbose
report_wire_length -net * -global_route

write_db $::env(CHIP_RESULTS)/3_place.odb
