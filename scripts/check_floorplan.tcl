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

proc microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc box_list { box } {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc plain_name { object } {
  return [string map {\\ {}} [$object getName]]
}

# Master coordinates to placed coordinates, by the orientation of the instance
proc placed_box { inst box } {
  lassign [$inst getOrigin] origin_x origin_y
  set corners {}
  foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    switch [$inst getOrient] {
      R0 { lappend corners $x $y }
      R90 { lappend corners [expr { -$y }] $x }
      R180 { lappend corners [expr { -$x }] [expr { -$y }] }
      R270 { lappend corners $y [expr { -$x }] }
      MX { lappend corners $x [expr { -$y }] }
      MY { lappend corners [expr { -$x }] $y }
      MXR90 { lappend corners $y $x }
      MYR90 { lappend corners [expr { -$y }] [expr { -$x }] }
    }
  }
  lassign $corners x0 y0 x1 y1
  return [list [expr { min($x0, $x1) + $origin_x }] [expr { min($y0, $y1) + $origin_y }] \
    [expr { max($x0, $x1) + $origin_x }] [expr { max($y0, $y1) + $origin_y }]]
}

# Area of the union of rectangles, clipped to a region
proc covered_area { rectangles region } {
  lassign $region left bottom right top
  set clipped {}
  set edges {}
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    set x0 [expr { max($x0, $left) }]
    set y0 [expr { max($y0, $bottom) }]
    set x1 [expr { min($x1, $right) }]
    set y1 [expr { min($y1, $top) }]
    if { $x0 < $x1 && $y0 < $y1 } {
      lappend clipped [list $x0 $y0 $x1 $y1]
      lappend edges $x0 $x1
    }
  }
  set clipped [lsort -integer -index 0 $clipped]
  set edges [lsort -integer -unique $edges]
  set next 0
  set active {}
  set area 0
  foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
    while { $next < [llength $clipped] && [lindex $clipped $next 0] <= $x0 } {
      lappend active [lindex $clipped $next]
      incr next
    }
    set still_active {}
    foreach rectangle $active {
      if { [lindex $rectangle 2] > $x0 } {
        lappend still_active $rectangle
      }
    }
    set active $still_active
    set length 0
    set reach $bottom
    foreach rectangle [lsort -integer -index 1 $active] {
      lassign $rectangle - y0 - y1
      if { $y1 > $reach } {
        incr length [expr { $y1 - max($y0, $reach) }]
        set reach $y1
      }
    }
    set area [expr { $area + $length * ($x1 - $x0) }]
  }
  return $area
}

# Source of a net, followed back through buffers and delay cells, and through
# multiplexers that scan_mode switches to their A1 input in test modes.
# Returns {port bterm}, {pin iterm} or {open {}}.
set source_cache {}
proc signal_source { net } {
  global source_cache
  if { $net == "NULL" } {
    return {open {}}
  }
  if { [dict exists $source_cache $net] } {
    return [dict get $source_cache $net]
  }
  set source {open {}}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      set source [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set source [list pin $iterm]
    }
  }
  lassign $source kind object
  if { $kind == "pin" } {
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] } {
      set source [signal_source [[$inst findITerm A] getNet]]
    } elseif { [string match sg13g2_mux2_* $master] } {
      lassign [signal_source [[$inst findITerm S] getNet]] select_kind select
      if { $select_kind == "port" && [$select getName] == "scan_mode" } {
        set source [signal_source [[$inst findITerm A1] getNet]]
      }
    }
  }
  dict set source_cache $net $source
  return $source
}

proc source_name { source } {
  lassign $source kind object
  switch $kind {
    port { return "port [$object getName]" }
    pin { return "[[[$object getInst] getMaster] getName] [plain_name [$object getInst]]" }
    open { return "nothing" }
  }
}

# DATABASE
set database build/flambeau_core/3_place.odb
if { [info exists ::env(CHECK_DATABASE)] } {
  set database $::env(CHECK_DATABASE)
}
if { [file pathtype $database] == "relative" } {
  set database [file join $repository $database]
}
if { ![file readable $database] } {
  report 0 database "$database cannot be read"
  finish
}
if { [catch { read_db $database } message] } {
  report 0 database "$database: $message"
  finish
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]

set placed 0
set standard_cells 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    incr standard_cells
    if { [$inst isPlaced] } {
      incr placed
    }
  }
}
puts [format "Database %s: %d standard cells, %d of them placed, core %.2f x %.2f um" \
  $database $standard_cells $placed [microns [$core dx]] [microns [$core dy]]]

# UTILIZATION
# The outline is fixed at RTL freeze from this figure, so later netlists move
# it a little. Three points either way is accepted.
set utilization_target 53.0
set utilization_tolerance 3.0
set standard_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} } {
    set standard_area [expr { $standard_area + $area }]
  }
}
set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]
set utilization [expr { 100.0 * ($standard_area + $macro_area) / $core_area }]
report [expr { abs($utilization - $utilization_target) <= $utilization_tolerance }] utilization \
  [format "%.1f%% (standard cells %.3f mm2, macros %.3f mm2, core %.3f mm2; target %.0f%% +/- %.0f)" \
    $utilization [expr { $standard_area / 1e6 }] [expr { $macro_area / 1e6 }] \
    [expr { $core_area / 1e6 }] $utilization_target $utilization_tolerance]

# MACRO PLAN
set macro_plan {
  LB0 {u_line_buffer/u_lb0/u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist R0}
  LB1 {u_line_buffer/u_lb1/u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist MX}
  CS {u_ratio_estimator/u_cs/u_macro RM_IHPSG13_1P_512x64_c2_bm_bist MX}
  RG0 {u_ratio_correct/u_rg0/u_macro RM_IHPSG13_1P_256x64_c2_bm_bist R0}
  RG1 {u_ratio_correct/u_rg1/u_macro RM_IHPSG13_1P_256x64_c2_bm_bist R0}
  HIST {u_tone_map/u_hist/u_macro RM_IHPSG13_1P_1024x32_c2_bm_bist MX}
  TC0 {u_tone_map/u_tc0/u_macro RM_IHPSG13_1P_512x32_c2_bm_bist R0}
  TC1 {u_tone_map/u_tc1/u_macro RM_IHPSG13_1P_512x32_c2_bm_bist R0}
  TC2 {u_tone_map/u_tc2/u_macro RM_IHPSG13_1P_512x32_c2_bm_bist MX}
  TC3 {u_tone_map/u_tc3/u_macro RM_IHPSG13_1P_512x32_c2_bm_bist MX}
}

# Rows from south to north, macros from west to east, and the side their
# pins face
set row_plan {
  "south edge row" {CS HIST} north
  "south bank" {LB1 TC2 TC3} north
  "north bank" {LB0 TC0 TC1} south
  "north edge row" {RG0 RG1} south
}

# Margins of about 60 um. The core side is rounded up to whole steps of the
# row and site grid, which can add up to 30 um to the east margin.
set macro_gap 80.0
set margin_low 55.0
set margin_high 90.0

set instances {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict set instances [plain_name $inst] $inst
  }
}

set macros {}
dict for {name plan} $macro_plan {
  set path [lindex $plan 0]
  if { [dict exists $instances $path] } {
    dict set macros $name [dict get $instances $path]
    dict unset instances $path
  } else {
    report 0 "macro $name" "$path not found"
  }
}
dict for {path inst} $instances {
  report 0 "macro $path" "[[$inst getMaster] getName] is not in the floorplan"
}

# MACROS
set manufacturing_grid [$tech getManufacturingGrid]
set pin_sides {}
foreach {row names facing} $row_plan {
  foreach name $names {
    if { ![dict exists $macros $name] } {
      continue
    }
    set inst [dict get $macros $name]
    set box [$inst getBBox]
    set problems {}

    lassign [dict get $macro_plan $name] path master orientation
    if { [[$inst getMaster] getName] != $master } {
      lappend problems "master is not $master"
    }
    if { [$inst getOrient] != $orientation } {
      lappend problems "orientation is not $orientation"
    }

    set side_count {}
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
        continue
      }
      set pin [$iterm getBBox]
      set distances [list \
        south [expr { [$pin yMin] - [$box yMin] }] north [expr { [$box yMax] - [$pin yMax] }] \
        west [expr { [$pin xMin] - [$box xMin] }] east [expr { [$box xMax] - [$pin xMax] }]]
      set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
      dict incr side_count $nearest
    }
    dict set pin_sides $name [dict keys $side_count]
    if { [dict keys $side_count] != [list $facing] } {
      lappend problems "pins do not all face $facing"
    }

    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
         [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend problems "outside the core"
    }
    foreach coordinate [box_list $box] {
      if { $coordinate % $manufacturing_grid != 0 } {
        lappend problems "off the [microns $manufacturing_grid] um manufacturing grid"
        break
      }
    }
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
      lappend problems "placement status [$inst getPlacementStatus] is not fixed"
    }

    set sides {}
    dict for {side count} $side_count {
      lappend sides "$count $side"
    }
    set figure [format "%s %s at (%.2f, %.2f), signal pins %s, %s" [[$inst getMaster] getName] \
      [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [join $sides ", "] \
      [$inst getPlacementStatus]]
    if { [llength $problems] > 0 } {
      append figure "; [join $problems {; }]"
    }
    report [expr { [llength $problems] == 0 }] "macro $name ($row, $orientation, pins $facing)" $figure
  }
}

# ROWS
set previous_top {}
foreach {row names facing} $row_plan {
  set boxes {}
  foreach name $names {
    if { [dict exists $macros $name] } {
      lappend boxes $name [[dict get $macros $name] getBBox]
    }
  }
  if { [llength $boxes] != 2 * [llength $names] } {
    report 0 "row $row" "not every macro of the row is present"
    set previous_top {}
    continue
  }
  set problems {}
  set figures {}

  set row_bottom [tcl::mathfunc::min {*}[lmap {name box} $boxes { $box yMin }]]
  set row_top [tcl::mathfunc::max {*}[lmap {name box} $boxes { $box yMax }]]
  if { $previous_top != "" } {
    set channel [microns [expr { $row_bottom - $previous_top }]]
    lappend figures [format "channel below %.2f um" $channel]
    if { $channel <= 0 } {
      lappend problems "not north of the row below"
    }
  }
  set previous_top $row_top

  set gaps {}
  foreach {west_name west} [lrange $boxes 0 end-2] {east_name east} [lrange $boxes 2 end] {
    set gap [microns [expr { [$east xMin] - [$west xMax] }]]
    lappend gaps [format "%s-%s %.2f" $west_name $east_name $gap]
    if { $gap < $macro_gap } {
      lappend problems "$west_name to $east_name closer than $macro_gap um"
    }
    if { [$west yMin] >= [$east yMax] || [$east yMin] >= [$west yMax] } {
      lappend problems "$west_name and $east_name are not in one row"
    }
  }
  lappend figures "gaps [join $gaps {, }] um"

  set west_margin [microns [expr { [[lindex $boxes 1] xMin] - [$core xMin] }]]
  set east_margin [microns [expr { [$core xMax] - [[lindex $boxes end] xMax] }]]
  lappend figures [format "margins west %.2f um, east %.2f um" $west_margin $east_margin]
  if { $west_margin < $margin_low || $west_margin > $margin_high } {
    lappend problems "west margin outside $margin_low to $margin_high um"
  }
  # The edge rows are shorter than the core, and the north and south pins
  # take the rest of their width.
  if { $east_margin < $margin_low || ([string match "*bank" $row] && $east_margin > $margin_high) } {
    lappend problems "east margin outside $margin_low to $margin_high um"
  }

  set figure [join $figures "; "]
  if { [llength $problems] > 0 } {
    append figure "; [join $problems {; }]"
  }
  report [expr { [llength $problems] == 0 }] "row $row ([join $names {, }])" $figure
}

set overlaps {}
set macro_names [dict keys $macros]
foreach name $macro_names {
  set box [[dict get $macros $name] getBBox]
  foreach other [lrange $macro_names [expr { [lsearch -exact $macro_names $name] + 1 }] end] {
    set other_box [[dict get $macros $other] getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend overlaps "$name and $other"
    }
  }
}
if { [llength $overlaps] == 0 } {
  report 1 "macro overlap" "none among [dict size $macros] macros"
} else {
  report 0 "macro overlap" [join $overlaps ", "]
}

# ROUTING KEEP-OUTS
# Metal1 to Metal4 must be covered over each macro by the abstract's
# obstructions and pins or by routing blockages. A band along the pin edge is
# left out because the router needs it to reach the pins.
set keepout_layers {Metal1 Metal2 Metal3 Metal4}
set keepout_coverage 99.9
set pin_band [expr { 10 * [$block getDbUnitsPerMicron] }]

set blockage_shapes {}
foreach obstruction [$block getObstructions] {
  set shape [$obstruction getBBox]
  dict lappend blockage_shapes [[$shape getTechLayer] getName] [box_list $shape]
}

dict for {name inst} $macros {
  set box [$inst getBBox]
  set region [box_list $box]
  if { [dict get $pin_sides $name] == "south" } {
    lset region 1 [expr { [$box yMin] + $pin_band }]
  } elseif { [dict get $pin_sides $name] == "north" } {
    lset region 3 [expr { [$box yMax] - $pin_band }]
  }
  lassign $region left bottom right top
  set region_area [expr { ($right - $left) * ($top - $bottom) }]

  set abstract_shapes {}
  set master [$inst getMaster]
  foreach shape [$master getObstructions] {
    dict lappend abstract_shapes [[$shape getTechLayer] getName] [placed_box $inst $shape]
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if { [$shape getTechLayer] != "NULL" } {
          dict lappend abstract_shapes [[$shape getTechLayer] getName] [placed_box $inst $shape]
        }
      }
    }
  }

  set figures {}
  set passed 1
  set blockages 0
  foreach layer $keepout_layers {
    set shapes {}
    if { [dict exists $abstract_shapes $layer] } {
      set shapes [dict get $abstract_shapes $layer]
    }
    if { [dict exists $blockage_shapes $layer] } {
      foreach shape [dict get $blockage_shapes $layer] {
        lassign $shape x0 y0 x1 y1
        if { $x0 < $right && $left < $x1 && $y0 < $top && $bottom < $y1 } {
          lappend shapes $shape
          incr blockages
        }
      }
    }
    set coverage [expr { 100.0 * [covered_area $shapes $region] / $region_area }]
    lappend figures [format "%s %.1f%%" $layer $coverage]
    if { $coverage < $keepout_coverage } {
      set passed 0
    }
  }
  report $passed "keep-out $name" [format "%s covered by the abstract and %d routing blockages (required %.1f%% outside the %.0f um pin band)" \
    [join $figures ", "] $blockages $keepout_coverage [microns $pin_band]]
}

# PLACEMENT HALOS
# Cells keep this distance from every macro, either through the rows cut
# around it or through a halo on the instance.
set halo_required 10.0
set row_boxes [lmap row [$block getRows] { box_list [$row getBBox] }]
dict for {name inst} $macros {
  lassign [box_list [$inst getBBox]] left bottom right top
  set clearance inf
  foreach row_box $row_boxes {
    lassign $row_box x0 y0 x1 y1
    set dx [expr { max(0, $x0 - $right, $left - $x1) }]
    set dy [expr { max(0, $y0 - $top, $bottom - $y1) }]
    set clearance [expr { min($clearance, max($dx, $dy)) }]
  }
  set source "rows"
  set halo [$inst getHalo]
  if { $halo != "NULL" } {
    set width [expr { min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) }]
    if { $width > $clearance } {
      set clearance $width
      set source "instance halo"
    }
  }
  if { $clearance == "inf" } {
    report 1 "halo $name" "no placement row in the core"
  } else {
    report [expr { [microns $clearance] >= $halo_required }] "halo $name" \
      [format "%.2f um from %s (required %.0f um)" [microns $clearance] $source $halo_required]
  }
}

# PIN SIDES
set contract_sides {
  pix_in_clk W pix_in_data W pix_in_fv W pix_in_lv W
  pix_out_clk E pix_out_data E pix_out_fv E pix_out_lv E
  core_clk N rst_n N ring_clk N ring_in N ring_load N ring_out N irq N status N
  scan_mode S scan_en S
}
set signal_ports 40

proc macro_edge { names edge } {
  global macros
  set values {}
  foreach name $names {
    if { ![dict exists $macros $name] } {
      return {}
    }
    lappend values [[[dict get $macros $name] getBBox] $edge]
  }
  return $values
}

# Allowed span of each side along its edge, from the macros around it
set north_channel [list [tcl::mathfunc::max {*}[macro_edge {LB0 TC0 TC1} yMax]] \
  [tcl::mathfunc::min {*}[macro_edge {RG0 RG1} yMin]]]
set river [list [tcl::mathfunc::max {*}[macro_edge {LB1 TC2 TC3} yMax]] \
  [tcl::mathfunc::min {*}[macro_edge {LB0 TC0 TC1} yMin]]]
set north_span [list [lindex [macro_edge RG1 xMax] 0] [$core xMax]]
set clock_span [list [lindex [macro_edge RG0 xMax] 0] [lindex [macro_edge RG1 xMin] 0]]
set south_span [list [lindex [macro_edge HIST xMax] 0] [$core xMax]]
set side_spans [list \
  W [list y $north_channel "level with the north channel"] \
  E [list y $river "level with the river"] \
  N [list x $north_span "east of RG1, core_clk between RG0 and RG1"] \
  S [list x $south_span "east of HIST"]]

set side_ports {}
set side_problems {}
set highest_pin_level 0
set highest_pin_layer none
set port_count 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr port_count
  set port [$bterm getName]
  set base [regsub {\[[0-9]+\]$} $port {}]
  if { ![dict exists $contract_sides $base] } {
    dict lappend side_problems ? "$port is not a port of the contract"
    continue
  }
  set expected [dict get $contract_sides $base]
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER} } {
    dict lappend side_problems $expected "$port is not placed"
    continue
  }
  set pin [[lindex $bpins 0] getBBox]
  set side ?
  if { [$pin xMin] <= [$die xMin] } {
    set side W
  } elseif { [$pin xMax] >= [$die xMax] } {
    set side E
  } elseif { [$pin yMax] >= [$die yMax] } {
    set side N
  } elseif { [$pin yMin] <= [$die yMin] } {
    set side S
  }
  dict lappend side_ports $expected $port
  if { $side != $expected } {
    dict lappend side_problems $expected "$port on side $side"
    continue
  }
  lassign [dict get $side_spans $side] axis span
  # The core clock enters at the channel between RG0 and RG1
  if { $port == "core_clk" } {
    set span $clock_span
  }
  lassign $span low high
  if { $low == "" || $high == "" } {
    dict lappend side_problems $expected "$port has no macro to measure against"
    continue
  }
  set centre [expr { ([$pin ${axis}Min] + [$pin ${axis}Max]) / 2 }]
  if { $centre < $low || $centre > $high } {
    dict lappend side_problems $expected [format "%s at %s = %.2f um" $port $axis [microns $centre]]
  }

  foreach bpin $bpins {
    foreach shape [$bpin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      if { $level > $highest_pin_level } {
        set highest_pin_level $level
        set highest_pin_layer [[$shape getTechLayer] getName]
      }
    }
  }
}

report [expr { $port_count == $signal_ports }] "signal ports" "$port_count (contract $signal_ports)"
foreach side {W E N S} {
  lassign [dict get $side_spans $side] axis span where
  set count 0
  if { [dict exists $side_ports $side] } {
    set count [llength [dict get $side_ports $side]]
  }
  set figure [format "%d ports, %s (%s %.2f to %.2f um)" $count $where $axis \
    [microns [lindex $span 0]] [microns [lindex $span 1]]]
  if { [dict exists $side_problems $side] } {
    report 0 "pin side $side" "$figure; [join [dict get $side_problems $side] {; }]"
  } else {
    report [expr { $count > 0 }] "pin side $side" $figure
  }
}
if { [dict exists $side_problems ?] } {
  report 0 "pin side" [join [dict get $side_problems ?] "; "]
}

# ROUTING LAYERS
set top_layer Metal5
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
report [expr { $highest_pin_level <= $top_level }] "signal port layers" \
  "highest $highest_pin_layer (limit $top_layer)"

set highest_macro_level 0
set highest_macro_layer none
foreach master [lsort -unique [lmap {name inst} $macros { $inst getMaster }]] {
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if { $layer != "NULL" && [$layer getRoutingLevel] > $highest_macro_level } {
          set highest_macro_level [$layer getRoutingLevel]
          set highest_macro_layer [$layer getName]
        }
      }
    }
  }
}
report [expr { $highest_macro_level <= $top_level }] "macro signal pin layers" \
  "highest $highest_macro_layer (limit $top_layer)"

set database_level [$block getMaxRoutingLayer]
if { $database_level > 0 } {
  set database_layer [[$tech findRoutingLayer $database_level] getName]
  report [expr { $database_level == $top_level }] "database routing layers" \
    "top signal layer $database_layer (limit $top_layer)"
} else {
  puts "NOTE database routing layers: none recorded yet, set_routing_layers stores them at global placement"
}

# FLOW SETTINGS
set flow_directory [file join $repository flow core]
set config_file [file join $flow_directory config.mk]
set settings {}
if { [catch { open $config_file } channel] } {
  report 0 "flow settings" "$config_file cannot be read"
} else {
  foreach {- name value} [regexp -all -inline -line \
    {^\s*(?:export\s+)?([A-Z_]+)\s*[?:]?=\s*(\S+)\s*$} [read $channel]] {
    dict set settings $name $value
  }
  close $channel
}

proc resolve_setting { text } {
  global settings
  foreach {reference name} [regexp -all -inline {\$(?:::)?env\(([A-Z_]+)\)} $text] {
    if { ![dict exists $settings $name] } {
      return {}
    }
    set text [string map [list $reference [dict get $settings $name]] $text]
  }
  if { [string match {*[$(]*} $text] } {
    return {}
  }
  return $text
}

if { [dict exists $settings MAX_ROUTING_LAYER] } {
  set value [dict get $settings MAX_ROUTING_LAYER]
  report [expr { $value == $top_layer }] "flow MAX_ROUTING_LAYER" "$value in config.mk (limit $top_layer)"
} else {
  report 0 "flow MAX_ROUTING_LAYER" "no plain setting in $config_file"
}

set route_stages 0
foreach script [lsort [glob -nocomplain -directory $flow_directory *.tcl]] {
  set channel [open $script]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set file_name [file tail $script]

  set layer_limits {}
  foreach {- argument} [regexp -all -inline -line {^\s*set_routing_layers\s.*-signal\s+(\S+)} $text] {
    lappend layer_limits [list set_routing_layers $argument [lindex [split [resolve_setting $argument] -] end]]
  }
  foreach {- argument} [regexp -all -inline -line {^\s*detailed_route\s.*-top_routing_layer\s+(\S+)} $text] {
    lappend layer_limits [list detailed_route $argument [resolve_setting $argument]]
  }
  foreach limit $layer_limits {
    lassign $limit command argument layer
    if { $layer == "" } {
      report 0 "flow $file_name $command" "$argument cannot be resolved from config.mk"
    } else {
      report [expr { $layer == $top_layer }] "flow $file_name $command" "top layer $layer (limit $top_layer)"
    }
  }

  if { [regexp -line {^\s*(global_route|detailed_route)\M} $text] } {
    incr route_stages
    if { [llength $layer_limits] == 0 } {
      report 0 "flow $file_name" "routes without set_routing_layers or -top_routing_layer"
    }
  }
}
if { $route_stages == 0 } {
  puts "NOTE flow route stages: none in flow/core yet, so only the configured limit is checked"
}

# SCAN FLIP-FLOPS
set scan_flops {}
set plain_flops {}
set latches {}
set clock_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master isBlock] } {
    continue
  }
  if { [$master findMTerm GCLK] != "NULL" } {
    lappend clock_gates $inst
  } elseif { [$master findMTerm CLK] == "NULL" } {
    lappend latches $inst
  } elseif { [$master findMTerm SCE] != "NULL" && [$master findMTerm SCD] != "NULL" } {
    lappend scan_flops $inst
  } else {
    lappend plain_flops $inst
  }
}
# Latches are judged with the chains, where each must be a lockup
set figure [format "%d scan flip-flops, %d plain flip-flops, %d latches" \
  [llength $scan_flops] [llength $plain_flops] [llength $latches]]
foreach inst [lrange $plain_flops 0 4] {
  append figure "; [[$inst getMaster] getName] [plain_name $inst]"
}
report [expr { [llength $scan_flops] > 0 && [llength $plain_flops] == 0 }] "scan flip-flops" $figure

# SCAN ENABLE
proc check_scan_enable { subject instances expected_master } {
  set on_scan_enable 0
  set elsewhere {}
  foreach inst $instances {
    set master [[$inst getMaster] getName]
    if { ![string match $expected_master $master] } {
      lappend elsewhere "$master [plain_name $inst] is not $expected_master"
      continue
    }
    set source [signal_source [[$inst findITerm SCE] getNet]]
    lassign $source kind object
    if { $kind == "port" && [$object getName] == "scan_en" } {
      incr on_scan_enable
    } else {
      lappend elsewhere "[plain_name $inst] from [source_name $source]"
    }
  }
  set count [llength $instances]
  set figure "$on_scan_enable of $count on scan_en"
  if { $count > 0 && $on_scan_enable == 0 } {
    append figure ", not yet connected"
  }
  if { [llength $elsewhere] > 0 } {
    append figure "; [join [lrange $elsewhere 0 4] {; }]"
  }
  report [expr { [llength $elsewhere] == 0 }] $subject $figure
}

check_scan_enable "clock gate SCE" $clock_gates sg13g2_slgcp_1
check_scan_enable "scan flip-flop SCE" $scan_flops sg13g2_sdf*

# SCAN ENABLE DELAY
# Every SCE is fed through the scan step's three delay cells, with only
# buffers between them, so that scan_en meets hold in the test modes.
proc buffered_source { net } {
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return "port [$bterm getName]"
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      return "open"
    }
    set inst [$driver getInst]
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      return "pin [$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "open"
}

set delay_stages 3
set delay_faults {}
set expected "port scan_en"
for { set stage 0 } { $stage < $delay_stages } { incr stage } {
  set name u_scan_enable_delay_$stage
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    lappend delay_faults "$name missing"
    break
  }
  if { [[$inst getMaster] getName] != "sg13g2_dlygate4sd3_1" || ![$inst isDoNotTouch] } {
    lappend delay_faults "$name is [[$inst getMaster] getName], fixed [$inst isDoNotTouch]"
  }
  set source [buffered_source [[$inst findITerm A] getNet]]
  if { $source != $expected } {
    lappend delay_faults "$name/A from $source, not $expected"
  }
  set expected "pin $name/X"
}
set behind 0
foreach inst [concat $clock_gates $scan_flops] {
  set source [buffered_source [[$inst findITerm SCE] getNet]]
  if { $source == $expected } {
    incr behind
  } elseif { [llength $delay_faults] < 5 } {
    lappend delay_faults "[plain_name $inst]/SCE from $source"
  }
}
set sce_count [expr { [llength $clock_gates] + [llength $scan_flops] }]
set figure "$behind of $sce_count SCE pins behind $delay_stages delay cells"
if { [llength $delay_faults] > 0 } {
  append figure "; [join [lrange $delay_faults 0 4] {; }]"
}
report [expr { [llength $delay_faults] == 0 && $behind == $sce_count && $sce_count > 0 }] "scan enable delay" $figure

# CHAINS
# Chain k runs from pix_in_data[k] to pix_out_data[k] and is traced back from
# the output through scan inputs and lockup latches. A first synchronizer stage
# must be followed by its own second stage, so it never ends a chain and its
# output reaches no other flop.
set chain_count 12
set length_spread 3
set chain_of {}
set lockups {}
set lengths {}
set chain_problems {}
for { set k 0 } { $k < $chain_count } { incr k } {
  set output [$block findBTerm "pix_out_data\[$k\]"]
  if { $output == "NULL" } {
    lappend chain_problems "pix_out_data\[$k\] does not exist"
    continue
  }
  set source [signal_source [$output getNet]]
  set flops {}
  while { [lindex $source 0] == "pin" } {
    set inst [[lindex $source 1] getInst]
    if { [lsearch -exact $latches $inst] >= 0 } {
      dict set lockups $inst $k
      set source [signal_source [[$inst findITerm D] getNet]]
      continue
    }
    if { [lsearch -exact $scan_flops $inst] < 0 } {
      break
    }
    if { [dict exists $chain_of $inst] } {
      lappend chain_problems "chain $k meets chain [dict get $chain_of $inst] at [plain_name $inst]"
      break
    }
    dict set chain_of $inst $k
    set flops [linsert $flops 0 $inst]
    set source [signal_source [[$inst findITerm SCD] getNet]]
  }
  lassign $source kind object
  if { $kind != "port" || [$object getName] != "pix_in_data\[$k\]" } {
    lappend chain_problems "chain $k from pix_out_data\[$k\] ends at [source_name $source] after [llength $flops] flip-flops"
  }
  foreach inst $flops next [concat [lrange $flops 1 end] [list {}]] {
    if { ![string match *stage1_reg [plain_name $inst]] } {
      continue
    }
    if { $next == "" } {
      lappend chain_problems "chain $k ends on first synchronizer stage [plain_name $inst]"
      continue
    }
    set readers {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend readers [$iterm getInst]
      }
    }
    if { [lsort -unique $readers] != [list $next] } {
      lappend chain_problems "first synchronizer stage [plain_name $inst] is followed by [plain_name $next], not by its second stage alone"
    }
  }
  lappend lengths [llength $flops]
}

if { [dict size $chain_of] == 0 } {
  lappend chain_problems "the database holds no chain, so it is not the stitched one"
}
set unchained [expr { [llength $scan_flops] - [dict size $chain_of] }]
if { $unchained > 0 } {
  lappend chain_problems "$unchained scan flip-flops on no chain"
}
set stray_latches [expr { [llength $latches] - [dict size $lockups] }]
if { $stray_latches > 0 } {
  lappend chain_problems "$stray_latches latches are not lockups on a chain"
}
if { [llength $lengths] > 0 } {
  set spread [expr { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] }]
  if { $spread > $length_spread } {
    lappend chain_problems "lengths differ by $spread flip-flops (limit $length_spread)"
  }
}
set figure "[llength $lengths] chains, lengths [join $lengths {, }], [dict size $lockups] lockup latches"
if { [llength $chain_problems] > 0 } {
  append figure "; [join [lrange $chain_problems 0 7] {; }]"
}
report [expr { [llength $chain_problems] == 0 }] "scan chains" $figure


# SPARE CELLS
# The pool for the black-level ECO lies in the north channel, within 100 um
# south of the pin edges of RG0 and RG1 and no further east or west than
# 100 um past them. Every spare is fixed and has all inputs tied.
set spare_minimum 150
set spare_reach 100.0
set spare_problems {}
set spares {}
foreach inst [$block getInsts] {
  if { [string match spare_* [plain_name $inst]] && ![string match *_tie [plain_name $inst]] } {
    lappend spares $inst
  }
}
set grid_boxes {}
foreach name {RG0 RG1} {
  if { [dict exists $macros $name] } {
    lappend grid_boxes [[dict get $macros $name] getBBox]
  }
}
if { [llength $grid_boxes] != 2 } {
  lappend spare_problems "RG0 and RG1 are not both placed"
} else {
  set west [expr { [microns [[lindex $grid_boxes 0] xMin]] - $spare_reach }]
  set east [expr { [microns [[lindex $grid_boxes 1] xMax]] + $spare_reach }]
  set top [microns [[lindex $grid_boxes 0] yMin]]
  set bottom [expr { $top - $spare_reach }]
  foreach inst $spares {
    lassign [$inst getLocation] x y
    set x [microns $x]
    set y [microns $y]
    if { $x < $west || $x > $east || $y < $bottom || $y > $top } {
      lappend spare_problems [format "%s at (%.1f, %.1f) is outside the pool" [plain_name $inst] $x $y]
    }
    if { ![$inst isDoNotTouch] } {
      lappend spare_problems "[plain_name $inst] is not fixed"
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set net [$iterm getNet]
      set tied 0
      if { $net != "NULL" } {
        foreach driver [$net getITerms] {
          if { [$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
            set tied 1
          }
        }
      }
      if { !$tied } {
        lappend spare_problems "[plain_name $inst]/[[$iterm getMTerm] getName] is not tied"
      }
    }
  }
}
if { [llength $spares] < $spare_minimum } {
  lappend spare_problems "[llength $spares] spares, fewer than $spare_minimum"
}
set figure "[llength $spares] spare cells"
if { [llength $spare_problems] > 0 } {
  append figure "; [join [lrange $spare_problems 0 7] {; }]"
}
report [expr { [llength $spare_problems] == 0 }] "spare cells" $figure

finish
