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

# DATABASES
# Without a list, every stage of the partition's build that exists is read,
# and the floorplan and final stages must be among them.
set stage_files {
  floorplan 2_1_floorplan.odb
  place 3_place.odb
  cts 4_cts.odb
  route 5_2_route.odb
  final 6_final.odb
}
set databases {}
if { [info exists ::env(UTILIZATION_DATABASES)] && [string trim $::env(UTILIZATION_DATABASES)] != "" } {
  foreach path $::env(UTILIZATION_DATABASES) {
    set stage [file rootname [file tail $path]]
    foreach {name file} $stage_files {
      if { [string index $file 0] == [string index $stage 0] } {
        set stage $name
      }
    }
    lappend databases $stage [repository_path $path]
  }
} else {
  set build build/flambeau_core
  if { [info exists ::env(UTILIZATION_BUILD)] } {
    set build $::env(UTILIZATION_BUILD)
  }
  foreach {stage file} $stage_files {
    set path [repository_path [file join $build $file]]
    if { [file exists $path] } {
      lappend databases $stage $path
    } elseif { $stage in {floorplan final} } {
      report 0 "$stage stage" "$path does not exist"
    } else {
      puts "$stage stage: $path not built"
    }
  }
}

# AREAS
# Standard cells are every placed-row cell but fillers, decaps and taps
# (LEF classes CORE SPACER and CORE WELLTAP), so antenna diodes, tie cells and
# buffers count. Macros are the blocks' full outlines.
set figures {}
foreach {stage path} $databases {
  set database [odb::dbDatabase_create]
  if { ![file readable $path] } {
    report 0 "$stage database" "$path cannot be read"
    continue
  }
  if { [catch { odb::read_db $database $path } message] } {
    report 0 "$stage database" "$path: $message"
    continue
  }
  set chip [$database getChip]
  if { $chip == "NULL" || [$chip getBlock] == "NULL" } {
    report 0 "$stage database" "$path holds no design"
    continue
  }
  set block [$chip getBlock]
  set micron [expr { double([$block getDbUnitsPerMicron]) }]

  set standard_area 0.0
  set standard_cells 0
  set macro_area 0.0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [$master getWidth] * [$master getHeight] / ($micron * $micron) }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
      incr macros
    } elseif { [$master getType] ni {CORE_SPACER CORE_WELLTAP} } {
      set standard_area [expr { $standard_area + $area }]
      incr standard_cells
    }
  }
  set core [$block getCoreArea]
  set core_width [expr { [$core dx] / $micron }]
  set core_height [expr { [$core dy] / $micron }]
  set core_area [expr { $core_width * $core_height }]
  if { $core_area <= 0 } {
    report 0 "$stage database" "$path has no core area"
    continue
  }
  set utilization [expr { 100.0 * ($standard_area + $macro_area) / $core_area }]
  dict set figures $stage [list $utilization $standard_area $standard_cells $macro_area $macros \
    $core_width $core_height]
  odb::dbDatabase_destroy $database
}

# STAGES
puts [format "%-10s %8s %10s %14s %12s %16s" stage util% cells "cells mm2" "macros mm2" "core um"]
dict for {stage figure} $figures {
  lassign $figure utilization standard_area standard_cells macro_area macros core_width core_height
  puts [format "%-10s %8.2f %10d %14.4f %12.4f %16s" $stage $utilization $standard_cells \
    [expr { $standard_area / 1e6 }] [expr { $macro_area / 1e6 }] \
    [format "%.2f x %.2f" $core_width $core_height]]
}

# STARTING UTILIZATION
# The outline is fixed at RTL freeze from 53% at the floorplan, and later
# netlists move the figure a little, so three points either way are accepted.
set target 53.0
set tolerance 3.0
if { [dict exists $figures floorplan] } {
  set utilization [lindex [dict get $figures floorplan] 0]
  report [expr { abs($utilization - $target) <= $tolerance }] "starting utilization" \
    [format "%.2f%% at the floorplan (target %.0f%% +/- %.0f)" $utilization $target $tolerance]
}

# OUTLINE AND MACROS
# Every stage after the floorplan keeps its outline and its ten macros.
if { [dict exists $figures floorplan] } {
  lassign [dict get $figures floorplan] - - - floorplan_macro_area floorplan_macros floorplan_width \
    floorplan_height
  dict for {stage figure} $figures {
    if { $stage == "floorplan" } {
      continue
    }
    lassign $figure utilization - - macro_area macros core_width core_height
    set same [expr { $core_width == $floorplan_width && $core_height == $floorplan_height &&
      $macros == $floorplan_macros && abs($macro_area - $floorplan_macro_area) < 1e-3 }]
    report $same "$stage outline" [format "core %.2f x %.2f um, %d macros of %.4f mm2 (floorplan %.2f x %.2f um, %d macros)" \
      $core_width $core_height $macros [expr { $macro_area / 1e6 }] $floorplan_width $floorplan_height \
      $floorplan_macros]
  }
}

# FINAL UTILIZATION
if { [dict exists $figures final] } {
  set final [lindex [dict get $figures final] 0]
  set growth ""
  if { [dict exists $figures floorplan] } {
    set growth [format ", %+.2f points over the floorplan" \
      [expr { $final - [lindex [dict get $figures floorplan] 0] }]]
  }
  puts [format "Final utilization %.2f%%%s" $final $growth]
}

finish
