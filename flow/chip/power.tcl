read_db $::env(CHIP_RESULTS)/1_floorplan.odb

# CORE SUPPLY RING
# The ring lies in the channel, 7 um inside the pads, and starts with VSS on
# the partition's side, so VDD lies outside. A VDD pad can only be left on
# TopMetal2, the layer of the north and south bars, so its strap must meet the
# VDD bar before it would cross VSS.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name chip -voltage_domains CORE
add_pdn_ring -grid chip -layers {TopMetal2 TopMetal1} -widths 20 -spacings 5 \
  -pad_offsets 7 -starts_with GROUND
add_pdn_connect -grid chip -layers {TopMetal1 TopMetal2}

# Rails of the antenna diode rows, tied to the west and east bars of the ring
add_pdn_stripe -grid chip -layer Metal1 -width 0.44 -followpins
add_pdn_connect -grid chip -layers {Metal1 TopMetal1}
pdngen

# STRAPS
# pdngen reaches neither the supply rails of these pads, which stop 2 um short
# of the inner edge, nor the partition's ring inside its abstract, so the
# straps are drawn here. The pad straps are 28 um wide, under the 30 um above
# which the kit's rules want slits in TopMetal1 and TopMetal2, and the whole
# core draws under 100 mA.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set partition [[$block findInst u_core] getBBox]
set pad_strap_width [ord::microns_to_dbu 28]
foreach net {VDD VSS} {
  set strap_wire($net) [odb::dbSWire_create [$block findNet $net] ROUTED]
}

proc side_of {box} {
  global partition
  if {[$box yMin] >= [$partition yMax]} { return north }
  if {[$box yMax] <= [$partition yMin]} { return south }
  if {[$box xMax] <= [$partition xMin]} { return west }
  if {[$box xMin] >= [$partition xMax]} { return east }
  return inside
}

proc ring_bar {net side} {
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getWireShapeType] == "RING" && [side_of $box] == $side
          && ([$box getDX] > [$box getDY]) == ($side == "north" || $side == "south")} {
        return $box
      }
    }
  }
  error "no $side ring bar of $net"
}

# Strap from 2 um inside rect to the far edge of the ring bar.
proc reach_bar {rect bar} {
  set overlap [ord::microns_to_dbu 2]
  if {[$bar yMax] <= [$rect yMin]} {
    return [odb::new_Rect [$rect xMin] [$bar yMin] [$rect xMax] [expr {[$rect yMin] + $overlap}]]
  }
  if {[$bar yMin] >= [$rect yMax]} {
    return [odb::new_Rect [$rect xMin] [expr {[$rect yMax] - $overlap}] [$rect xMax] [$bar yMax]]
  }
  if {[$bar xMax] <= [$rect xMin]} {
    return [odb::new_Rect [$bar xMin] [$rect yMin] [expr {[$rect xMin] + $overlap}] [$rect yMax]]
  }
  return [odb::new_Rect [expr {[$rect xMax] - $overlap}] [$rect yMin] [$bar xMax] [$rect yMax]]
}

# The part of rect that keeps clear of the net's TopVia2 arrays, or nothing.
# A strap that crosses a ring corner, or lies on a pad strap, would otherwise
# get an array overlapping or beside pdngen's, closer than the cut spacing.
proc clear_of_vias {net rect} {
  set gap [ord::microns_to_dbu 1.1]
  set x0 [$rect xMin]
  set y0 [$rect yMin]
  set x1 [$rect xMax]
  set y1 [$rect yMax]
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via == "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getTopLayer] getName] != "TopMetal2"} {
        continue
      }
      set bx0 [expr {[$box xMin] - $gap}]
      set by0 [expr {[$box yMin] - $gap}]
      set bx1 [expr {[$box xMax] + $gap}]
      set by1 [expr {[$box yMax] + $gap}]
      if {$bx0 >= $x1 || $bx1 <= $x0 || $by0 >= $y1 || $by1 <= $y0} {
        continue
      }
      set best {}
      set best_area 0
      foreach part [list [list $x0 $y0 [expr {min($x1, $bx0)}] $y1] [list [expr {max($x0, $bx1)}] $y0 $x1 $y1] \
                         [list $x0 $y0 $x1 [expr {min($y1, $by0)}]] [list $x0 [expr {max($y0, $by1)}] $x1 $y1]] {
        lassign $part px0 py0 px1 py1
        set area [expr {double($px1 - $px0) * ($py1 - $py0)}]
        if {$px1 > $px0 && $py1 > $py0 && $area > $best_area} {
          set best $part
          set best_area $area
        }
      }
      if {$best == {}} {
        return {}
      }
      lassign $best x0 y0 x1 y1
    }
  }
  return [odb::new_Rect $x0 $y0 $x1 $y1]
}

# TopVia2 array after the kit's viagen67 rule, in database units
proc add_via_array {wire rect} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set rect [clear_of_vias [[$wire getNet] getName] $rect]
  if {$rect == {}} {
    return
  }
  set cut 900
  set pitch 1960
  set enclosure 550
  set columns [expr {([$rect dx] - 2 * $enclosure - $cut) / $pitch + 1}]
  set rows [expr {([$rect dy] - 2 * $enclosure - $cut) / $pitch + 1}]
  if {$columns < 1 || $rows < 1} {
    return
  }
  set name "topvia2_${columns}x${rows}"
  set via [$block findVia $name]
  if {$via == "NULL"} {
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer [$tech findLayer TopVia2]
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing [expr {$pitch - $cut}]
    $params setYCutSpacing [expr {$pitch - $cut}]
    $params setXBottomEnclosure $enclosure
    $params setYBottomEnclosure $enclosure
    $params setXTopEnclosure $enclosure
    $params setYTopEnclosure $enclosure
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    set via [odb::dbVia_create $block $name]
    $via setViaGenerateRule [$tech findViaGenerateRule viagen67]
    $via setViaParams $params
  }
  odb::dbSBox_create $wire $via [expr {([$rect xMin] + [$rect xMax]) / 2}] \
    [expr {([$rect yMin] + [$rect yMax]) / 2}] STRIPE
}

# Draw a strap unless it would come too close to a shape of the other net.
proc add_strap {net layer rect side} {
  global strap_wire
  set spacing [$layer getSpacing]
  set bar [ring_bar $net $side]
  set strap [reach_bar $rect $bar]
  set other [expr {$net == "VDD" ? "VSS" : "VDD"}]
  foreach wire [[[ord::get_db_block] findNet $other] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] == $layer
          && [$strap xMin] < [$box xMax] + $spacing && [$box xMin] < [$strap xMax] + $spacing
          && [$strap yMin] < [$box yMax] + $spacing && [$box yMin] < [$strap yMax] + $spacing} {
        return 0
      }
    }
  }
  odb::dbSBox_create $strap_wire($net) $layer [$strap xMin] [$strap yMin] \
    [$strap xMax] [$strap yMax] STRIPE
  if {$layer != [$bar getTechLayer]} {
    add_via_array $strap_wire($net) [odb::new_Rect \
      [expr {max([$strap xMin], [$bar xMin])}] [expr {max([$strap yMin], [$bar yMin])}] \
      [expr {min([$strap xMax], [$bar xMax])}] [expr {min([$strap yMax], [$bar yMax])}]]
  }
  return 1
}

# Core supply pads, on TopMetal2 from a VDD pad and on TopMetal1 from a VSS pad
set pad_straps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master != "sg13g2_IOPadVdd" && $master != "sg13g2_IOPadVss"} {
    continue
  }
  set side [side_of [$inst getBBox]]
  if {$side != "north" && $side != "south"} {
    error "core supply pad [$inst getName] is on the $side edge"
  }
  set net [expr {$master == "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
  set layer [$tech findLayer [expr {$net == "VDD" ? "TopMetal2" : "TopMetal1"}]]
  set pin {}
  foreach geometry [[$inst findITerm [string tolower $net]] getGeometries] {
    lassign $geometry pin_layer rect
    if {$pin_layer == $layer && ($pin == {}
        || ($side == "north" && [$rect yMin] < [$pin yMin])
        || ($side == "south" && [$rect yMax] > [$pin yMax]))} {
      set pin $rect
    }
  }
  set center [expr {([$pin xMin] + [$pin xMax]) / 2}]
  $pin set_xlo [expr {$center - $pad_strap_width / 2}]
  $pin set_xhi [expr {$center + $pad_strap_width / 2}]
  if {![add_strap $net $layer $pin $side]} {
    error "core supply pad [$inst getName] can not be joined to the ring"
  }
  incr pad_straps
}
puts "Pad straps: $pad_straps"

# Partition grid straps that reach its own ring, carried on to the top ring
set edge_distance [ord::microns_to_dbu 20]
foreach net {VDD VSS} {
  foreach side {north south west east} {
    set partition_straps($net,$side) 0
  }
  foreach geometry [[[$block findInst u_core] findITerm $net] getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] == "TopMetal1" && [$rect dy] > [$rect dx]} {
      if {[$partition yMax] - [$rect yMax] < $edge_distance} {
        incr partition_straps($net,north) [add_strap $net $layer $rect north]
      }
      if {[$rect yMin] - [$partition yMin] < $edge_distance} {
        incr partition_straps($net,south) [add_strap $net $layer $rect south]
      }
    }
    if {[$layer getName] == "TopMetal2" && [$rect dx] > [$rect dy]} {
      if {[$rect xMin] - [$partition xMin] < $edge_distance} {
        incr partition_straps($net,west) [add_strap $net $layer $rect west]
      }
      if {[$partition xMax] - [$rect xMax] < $edge_distance} {
        incr partition_straps($net,east) [add_strap $net $layer $rect east]
      }
    }
  }
  foreach side {north south west east} {
    puts "Partition straps $net $side: $partition_straps($net,$side)"
    if {$partition_straps($net,$side) == 0} {
      error "no $net strap joins the partition on its $side edge"
    }
  }
}

# CONNECTIVITY
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(CHIP_RESULTS)/2_power.odb
