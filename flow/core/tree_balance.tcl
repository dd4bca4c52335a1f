# Balance of the flow's own clock trees on the wires of the session. At every
# branch point, from the top down, a branch whose registers arrive on average
# more than 0.03 ns before those of its latest sibling gets its first buffer
# one size weaker, or, after a head buffer or a clock gate, its leaf buffer.
# On the routed wires, a branch more than 0.03 ns after the mean of its
# siblings also gets a buffer that an earlier pass had weakened one size
# stronger again. Buffers with
# more than one load stay at sg13g2_buf_8 or stronger, single loads at
# sg13g2_buf_4.
set weaker {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4}
set stronger {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}

proc tree_output { inst } {
  set output [$inst findITerm X]
  if { $output == "NULL" } {
    set output [$inst findITerm GCLK]
  }
  return $output
}

proc tree_loads { inst } {
  set loads {}
  set output [tree_output $inst]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    return {}
  }
  foreach iterm [[$output getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# Sum and count of the register arrivals below a tree cell, kept by name
proc subtree_arrivals { inst } {
  global subtree
  set sum 0.0
  set count 0
  if { [string match *_leaf_* [$inst getName]] } {
    foreach pin [get_pins -of_objects [get_nets [$inst getName]_net] -filter "direction==input"] {
      set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
      incr count
    }
  } elseif { [[$inst getMaster] isBlock] == 0 } {
    foreach load [tree_loads $inst] {
      lassign [subtree_arrivals $load] load_sum load_count
      set sum [expr { $sum + $load_sum }]
      incr count $load_count
    }
  }
  if { $count > 0 } {
    set subtree([$inst getName]) [expr { $sum / $count }]
  }
  return [list $sum $count]
}

# One size step of the branch's first buffer, or of its leaf buffer
proc resize_branch { inst table } {
  set candidates [list $inst]
  if { [llength [tree_loads $inst]] == 1 } {
    lappend candidates [lindex [tree_loads $inst] 0]
  }
  foreach cell $candidates {
    set master [[$cell getMaster] getName]
    set floor [expr { [llength [tree_loads $cell]] > 1 ? "sg13g2_buf_8" : "sg13g2_buf_4" }]
    if { ![string match sg13g2_buf_* $master] || ![dict exists $table $master] ||
         [dict get $table $master] == $master || [string match *_pad_* [$cell getName]] } {
      continue
    }
    if { [dict get $table $master] == "sg13g2_buf_4" && $floor == "sg13g2_buf_8" } {
      continue
    }
    lappend ::resize_log [list [$cell getName] $master]
    replace_cell [$cell getName] [dict get $table $master]
    return 1
  }
  return 0
}

proc balance { inst strengthen } {
  global subtree weaker stronger
  if { [string match *_leaf_* [$inst getName]] } {
    return 0
  }
  set loads {}
  foreach load [tree_loads $inst] {
    if { [info exists subtree([$load getName])] } {
      lappend loads $load
    }
  }
  set changed 0
  if { [llength $loads] > 1 } {
    set means [lmap load $loads { set subtree([$load getName]) }]
    set latest [tcl::mathfunc::max {*}$means]
    set mean [expr { [tcl::mathop::+ {*}$means] / [llength $means] }]
    foreach load $loads arrival $means {
      if { $arrival < $latest - 0.03 } {
        incr changed [resize_branch $load $weaker]
      } elseif { $strengthen && $arrival > $mean + 0.03 } {
        incr changed [resize_branch $load $stronger]
      }
    }
  }
  foreach load $loads {
    incr changed [balance $load $strengthen]
  }
  return $changed
}

proc balance_pass { top strengthen } {
  global subtree
  set ::resize_log {}
  array unset subtree
  subtree_arrivals $top
  return [balance $top $strengthen]
}

# TRIM OF THE EXTREMES
# The balance works on branch means, and on the routed wires of one build it
# widened the spread of the whole tree from 0.354 to 0.380 ns. The spread is
# set by the latest and the earliest leaf alone, so each trim step tries one
# size step on a cell above one of them, keeps it only if the spread shrinks
# on the wires as they are, and takes it back otherwise. The size floors of
# the balance are replaced here by the clock slew target itself: no clock pin
# below the cell may end above 0.19 ns at the slow corner, or above its slew
# before the step where it was already higher.
set trim_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set trim_slew_limit 0.19

proc tree_leaves {} {
  global leaf_pins
  array unset leaf_pins
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match u_clock_leaf_* [$inst getName]] } {
      set leaf_pins([$inst getName]) [get_pins -of_objects [get_nets [$inst getName]_net] -filter "direction==input"]
    }
  }
}

# Spread of the register arrivals, the mean distance between the 40 latest
# and the 40 earliest, and the leaves in order of their latest and of their
# earliest register
proc tree_spread {} {
  global leaf_pins
  set arrivals {}
  set leaf_late {}
  set leaf_early {}
  foreach leaf [array names leaf_pins] {
    set values [lmap pin $leaf_pins($leaf) { get_property $pin arrival_max_rise }]
    lappend arrivals {*}$values
    lappend leaf_late [list $leaf [tcl::mathfunc::max {*}$values]]
    lappend leaf_early [list $leaf [tcl::mathfunc::min {*}$values]]
  }
  set arrivals [lsort -real $arrivals]
  set spread [expr { [lindex $arrivals end] - [lindex $arrivals 0] }]
  set band [expr { ([tcl::mathop::+ {*}[lrange $arrivals end-39 end]] -
                    [tcl::mathop::+ {*}[lrange $arrivals 0 39]]) / 40.0 }]
  set late [lmap entry [lsort -real -decreasing -index 1 $leaf_late] { lindex $entry 0 }]
  set early [lmap entry [lsort -real -increasing -index 1 $leaf_early] { lindex $entry 0 }]
  return [list $spread $band $late $early]
}

proc tree_input { inst } {
  set input [$inst findITerm A]
  if { $input == "NULL" } {
    set input [$inst findITerm CLK]
  }
  return $input
}

# The leaf and the tree cells above it, up to three levels
proc tree_chain { leaf } {
  set chain {}
  set inst [[ord::get_db_block] findInst $leaf]
  while { $inst != "NULL" && [llength $chain] < 4 } {
    lappend chain $inst
    set input [tree_input $inst]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      break
    }
    set driver "NULL"
    foreach iterm [[$input getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    set inst $driver
  }
  return $chain
}

# Clock pins whose slew a size step on the cell can move: the inputs it
# drives and the register pins of every leaf below it
proc trim_pins { inst } {
  global leaf_pins
  set pins {}
  set output [tree_output $inst]
  if { $output != "NULL" && [$output getNet] != "NULL" } {
    set pins [get_pins -of_objects [get_nets [[$output getNet] getName]] -filter "direction==input"]
  }
  if { [info exists leaf_pins([$inst getName])] } {
    return [concat $pins $leaf_pins([$inst getName])]
  }
  foreach load [tree_loads $inst] {
    if { [[$load getMaster] isBlock] == 0 } {
      set pins [concat $pins [trim_pins $load]]
    }
  }
  return $pins
}

proc trim_size { inst direction } {
  global trim_sizes
  set index [lsearch -exact $trim_sizes [[$inst getMaster] getName]]
  if { $index < 0 || [string match *_pad_* [$inst getName]] } {
    return ""
  }
  return [lindex $trim_sizes [expr { $index + $direction }]]
}

# A step is kept when it narrows the spread, or when it keeps the spread and
# narrows the band of the 40 latest and earliest registers, since several
# leaves often share an end of the spread.
proc trim_pass { steps } {
  global trim_slew_limit
  tree_leaves
  lassign [tree_spread] spread band late early
  puts [format "Trim start: spread %.3f ns, band %.3f ns, earliest under %s, latest under %s" \
    $spread $band [lindex $early 0] [lindex $late 0]]
  set kept 0
  for { set step 0 } { $step < $steps } { incr step } {
    set improved 0
    set candidates {}
    foreach leaf [concat [lrange $late 0 9] [lrange $early 0 9]] {
      foreach inst [tree_chain $leaf] {
        if { [lsearch -exact $candidates $inst] < 0 } {
          lappend candidates $inst
        }
      }
    }
    foreach inst $candidates {
      foreach direction {1 -1} {
        set size [trim_size $inst $direction]
        if { $size == "" } {
          continue
        }
        set master [[$inst getMaster] getName]
        set pins [trim_pins $inst]
        set slews_before [lmap pin $pins { get_property $pin slew_max }]
        replace_cell [$inst getName] $size
        lassign [tree_spread] trial trial_band trial_late trial_early
        set slew_held 1
        foreach pin $pins before $slews_before {
          set after [get_property $pin slew_max]
          if { $after > $trim_slew_limit && $after > $before + 0.001 } {
            set slew_held 0
          }
        }
        if { $slew_held && ($trial < $spread - 0.001 || ($trial <= $spread + 0.0005 && $trial_band < $band - 0.001)) } {
          puts [format "Trim: %s %s to %s, spread %.3f ns, band %.3f ns" [$inst getName] $master $size $trial $trial_band]
          lassign [list $trial $trial_band $trial_late $trial_early] spread band late early
          incr kept
          set improved 1
          break
        }
        replace_cell [$inst getName] $master
      }
      if { $improved } {
        break
      }
    }
    if { !$improved } {
      break
    }
  }
  puts [format "Trim: %d cells sized, spread %.3f ns" $kept $spread]
  return $kept
}
