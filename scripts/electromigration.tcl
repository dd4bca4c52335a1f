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

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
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

# Shapes are binned on a coarse grid so that each segment looks at a few.
set bin_size 20000
proc add_shape { index_name layer box payload } {
  upvar 1 $index_name index
  global bin_size
  lassign $box x0 y0 x1 y1
  for { set bx [expr { $x0 / $bin_size }] } { $bx <= $x1 / $bin_size } { incr bx } {
    for { set by [expr { $y0 / $bin_size }] } { $by <= $y1 / $bin_size } { incr by } {
      lappend index($layer,$bx,$by) [list $x0 $y0 $x1 $y1 $payload]
    }
  }
}

proc shapes_at { index_name layer x y } {
  upvar 1 $index_name index
  global bin_size
  set key $layer,[expr { $x / $bin_size }],[expr { $y / $bin_size }]
  if { [info exists index($key)] } {
    return $index($key)
  }
  return {}
}

# INPUTS
set database [repository_path [setting EM_DATABASE build/flambeau_core/6_final.odb]]
set currents [repository_path [setting EM_CURRENTS build/signoff/flambeau_core/ir]]
set technology_lef [setting EM_TECH_LEF $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
puts "Database $database"
puts "Currents $currents"
puts "Limits $technology_lef"

foreach file [list $database $technology_lef] {
  if { ![file readable $file] } {
    report 0 inputs "$file cannot be read"
    finish
  }
}
if { [catch { read_db $database } message] } {
  report 0 database "$database: $message"
  finish
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]

# CURRENT LIMITS
# DCCURRENTDENSITY AVERAGE of each layer, in mA per um of width on routing
# layers and in mA per cut on cut layers. The kit states the cut figure per
# cut, not per square micron: read per area, one Via2 cut would carry 14 uA,
# a 28th of the minimum Metal2 wire that it joins.
set source [open $technology_lef]
set layer ""
array set limit {}
foreach line [split [read $source] \n] {
  set line [string trim [lindex [split $line #] 0]]
  if { [regexp {^LAYER\s+(\S+)} $line - name] } {
    set layer $name
  } elseif { [regexp {^END\s+(\S+)} $line - name] && $name == $layer } {
    set layer ""
  } elseif { $layer != "" && [regexp {^DCCURRENTDENSITY\s+AVERAGE\s+(.*)$} $line - value] } {
    if { ![regexp {^([0-9.eE+-]+)\s*;$} $value - figure] } {
      report 0 "limit $layer" "table form \"$line\" is not read"
      continue
    }
    set limit($layer) $figure
  }
}
close $source
if { [array size limit] == 0 } {
  report 0 limits "no DCCURRENTDENSITY in $technology_lef"
  finish
}

# Routing layer pair to the cut layer between them
array set cut_between {}
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" && [$layer getUpperLayer] != "NULL" } {
    set cut [$layer getUpperLayer]
    if { [$cut getUpperLayer] != "NULL" } {
      set cut_between([$layer getName],[[$cut getUpperLayer] getName]) [$cut getName]
    }
  }
}

# SUPPLY NETS
set supply_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    lappend supply_nets [$net getName]
  }
}
if { [llength $supply_nets] == 0 } {
  report 0 "supply nets" "$database has none"
  finish
}

foreach net_name $supply_nets {
  set file [file join $currents $net_name.current.csv]
  if { ![file readable $file] } {
    report 0 "$net_name currents" "$file cannot be read"
    continue
  }
  set net [$block findNet $net_name]

  # SHAPES OF THE NET
  # Wires, vias and their metal, and the supply pins of macros and cells,
  # which the solver takes as part of the grid.
  array unset wires
  array unset vias
  array set wires {}
  array set vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if { [$sbox isVia] } {
        set via [$sbox getTechVia]
        if { $via == "NULL" } {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] via_x via_y
        set cuts {}
        foreach via_box [$via getBoxes] {
          set via_layer [$via_box getTechLayer]
          if { $via_layer == "NULL" } {
            continue
          }
          if { [$via_layer getType] == "CUT" } {
            dict incr cuts [$via_layer getName]
          } else {
            add_shape wires [$via_layer getName] [list [expr { [$via_box xMin] + $via_x }] \
              [expr { [$via_box yMin] + $via_y }] [expr { [$via_box xMax] + $via_x }] \
              [expr { [$via_box yMax] + $via_y }]] via
          }
        }
        dict for {cut_layer count} $cuts {
          add_shape vias $cut_layer $box $count
        }
      } else {
        add_shape wires [[$sbox getTechLayer] getName] $box wire
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if { [$shape getTechLayer] != "NULL" } {
          add_shape wires [[$shape getTechLayer] getName] [placed_box $inst $shape] pin
        }
      }
    }
  }

  # SEGMENTS
  # Each row is a wire segment between two nodes of one layer, or a via
  # between two layers, with its current in amperes.
  set source [open $file]
  set header [gets $source]
  if { $header != "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current" } {
    report 0 "$net_name currents" "unexpected header \"$header\" in $file"
    close $source
    continue
  }
  array unset worst
  array set worst {}
  set segments 0
  set unparsed {}
  set unmatched {}
  set unlimited {}
  set number 1
  while { [gets $source line] >= 0 } {
    incr number
    set fields [split $line ,]
    if { [llength $fields] != 7 } {
      lappend unparsed "$number: $line"
      continue
    }
    lassign $fields layer0 x0 y0 layer1 x1 y1 current
    if { ![string is double -strict $x0] || ![string is double -strict $y0] ||
         ![string is double -strict $x1] || ![string is double -strict $y1] ||
         ![string is double -strict $current] } {
      lappend unparsed "$number: $line"
      continue
    }
    incr segments
    set current [expr { abs($current) }]
    set px0 [expr { round($x0 * $micron) }]
    set py0 [expr { round($y0 * $micron) }]
    set px1 [expr { round($x1 * $micron) }]
    set py1 [expr { round($y1 * $micron) }]

    if { $layer0 == $layer1 } {
      set layer $layer0
      if { $py0 == $py1 } {
        set along 0
      } elseif { $px0 == $px1 } {
        set along 1
      } else {
        set along 2
      }
    } elseif { [info exists cut_between($layer0,$layer1)] } {
      set layer $cut_between($layer0,$layer1)
    } elseif { [info exists cut_between($layer1,$layer0)] } {
      set layer $cut_between($layer1,$layer0)
    } else {
      lappend unparsed "$number: $line"
      continue
    }
    if { ![info exists limit($layer)] } {
      dict incr unlimited $layer
      continue
    }
    if { $current == 0 } {
      continue
    }

    # The widest shape that holds both ends carries a wire segment. The solver
    # also joins nodes inside a pin diagonally, and such a segment is given
    # the shape's smaller side. Where the two ends lie in different shapes of
    # one pin, the smallest side of those shapes is taken. A via is the one of
    # that cut layer nearest either node, or else nearest the crossing of the
    # two nodes' lines, where the solver put its nodes on the straps' axes.
    set capacity 0.0
    if { $layer0 == $layer1 } {
      set width 0
      set narrowest {}
      set ends 0
      foreach shape [shapes_at wires $layer $px1 $py1] {
        lassign $shape left bottom right top
        if { $left <= $px1 && $right >= $px1 && $bottom <= $py1 && $top >= $py1 } {
          set ends 1
          lappend narrowest [expr { min($right - $left, $top - $bottom) }]
        }
      }
      foreach shape [shapes_at wires $layer $px0 $py0] {
        lassign $shape left bottom right top
        if { $left <= $px0 && $right >= $px0 && $bottom <= $py0 && $top >= $py0 && $ends } {
          lappend narrowest [expr { min($right - $left, $top - $bottom) }]
        }
      }
      foreach shape [shapes_at wires $layer $px0 $py0] {
        lassign $shape left bottom right top
        if { $left <= min($px0, $px1) && $right >= max($px0, $px1) &&
             $bottom <= min($py0, $py1) && $top >= max($py0, $py1) } {
          switch $along {
            0 { set across [expr { $top - $bottom }] }
            1 { set across [expr { $right - $left }] }
            2 { set across [expr { min($right - $left, $top - $bottom) }] }
          }
          if { $px0 == $px1 && $py0 == $py1 } {
            set across [expr { min($right - $left, $top - $bottom) }]
          }
          set width [expr { max($width, $across) }]
        }
      }
      if { $width == 0 && [llength $narrowest] > 0 && $ends } {
        set width [tcl::mathfunc::min {*}$narrowest]
      }
      set size [expr { double($width) / $micron }]
      set capacity [expr { $limit($layer) * $size }]
      set unit um
    } else {
      set nearest ""
      foreach points [list [list $px0 $py0 $px1 $py1] [list $px0 $py1 $px1 $py0]] {
        foreach {px py} $points {
          foreach shape [shapes_at vias $layer $px $py] {
            lassign $shape left bottom right top count
            if { $left <= $px && $right >= $px && $bottom <= $py && $top >= $py } {
              set distance [expr { abs(($left + $right) / 2 - $px) + abs(($bottom + $top) / 2 - $py) }]
              if { $nearest == "" || $distance < [lindex $nearest 0] } {
                set nearest [list $distance $count]
              }
            }
          }
        }
        if { $nearest != "" } {
          break
        }
      }
      set size [expr { $nearest == "" ? 0 : [lindex $nearest 1] }]
      set capacity [expr { $limit($layer) * $size }]
      set unit cuts
    }
    if { $capacity <= 0 } {
      lappend unmatched "$number: $line"
      continue
    }

    set ratio [expr { 1000.0 * $current / $capacity }]
    if { ![info exists worst($layer)] || $ratio > [lindex $worst($layer) 0] } {
      set worst($layer) [list $ratio $current $size $unit $x0 $y0]
    }
  }
  close $source

  # VERDICTS
  puts "$net_name: $segments segments in $file"
  if { [llength $unparsed] > 0 } {
    report 0 "$net_name lines" "[llength $unparsed] not read, first [lindex $unparsed 0]"
  }
  if { [llength $unmatched] > 0 } {
    report 0 "$net_name shapes" "[llength $unmatched] segments lie on no wire or via of the net, first [lindex $unmatched 0]"
  }
  dict for {layer count} $unlimited {
    report 0 "$net_name $layer" "$count segments on a layer with no DCCURRENTDENSITY"
  }
  if { $segments == 0 } {
    report 0 "$net_name currents" "no segment in $file"
  }
  foreach layer [$tech getLayers] {
    set name [$layer getName]
    if { ![info exists worst($name)] } {
      continue
    }
    lassign $worst($name) ratio current size unit x y
    set per [expr { $unit == "um" ? "mA/um" : "mA/cut" }]
    set shown [expr { $unit == "um" ? [format "%.2f um" $size] : "$size cuts" }]
    report [expr { $ratio <= 1.0 }] "$net_name $name" \
      [format "worst ratio %.3f, %.4f mA in %s at (%s, %s), limit %s %s" \
        $ratio [expr { 1000.0 * $current }] $shown $x $y $limit($name) $per]
  }
}

finish
