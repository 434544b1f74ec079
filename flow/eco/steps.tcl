# REPORT
proc eco_report {step text} {
  set line "eco $step: $text"
  utl::info FLW 951 $line
  set file [open $::env(ECO_REPORT_DIR)/steps.txt a]
  puts $file $line
  close $file
}

proc eco_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc eco_is_new {inst} {
  global eco_added eco_new_index
  if {![info exists eco_new_index] || [dict size $eco_new_index] != [llength $eco_added]} {
    set eco_new_index [dict create]
    foreach added $eco_added {
      dict set eco_new_index $added 1
    }
  }
  dict exists $eco_new_index $inst
}

proc eco_new_registers {} {
  global eco_added
  set registers {}
  foreach inst $eco_added {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
  }
  return $registers
}

proc eco_new_clock_gates {} {
  global eco_added
  set gates {}
  foreach inst $eco_added {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

# The placement of 1.0, to count moved cells at the end.
proc eco_snapshot_placement {block} {
  global eco_start_places
  array unset eco_start_places
  foreach inst [$block getInsts] {
    set eco_start_places([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient]]
  }
}

# PLACEMENT
# A new cell starts at the centre of the placed pins on its nets. Cells that
# reach only other new cells take their places from them in later passes.
# A new register on a gated branch of 1.0 is drawn towards the branch's
# registers, so that its leaf stays short. Branches over 200 registers
# spread too far for that.
proc eco_branch_anchor {inst} {
  global eco_anchors
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  set driver [eco_driver [$clock getNet]]
  if {$driver eq "" || [eco_is_new [$driver getInst]]
      || ![string match sg13g2_*lgcp* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  set gate [$driver getInst]
  if {![info exists eco_anchors($gate)]} {
    set xs {}
    set ys {}
    foreach leaf [eco_leaf_nets [$clock getNet]] {
      foreach pin [eco_sinks $leaf] {
        set sink [$pin getInst]
        if {![eco_is_new $sink] && ![eco_is_buffer $sink]} {
          lassign [eco_center $sink] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    set eco_anchors($gate) ""
    if {[llength $xs] > 0 && [llength $xs] <= 200} {
      set eco_anchors($gate) [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  return $eco_anchors($gate)
}

proc eco_place_near_pins {insts} {
  set placed {}
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $insts {
      if {[lsearch -exact $placed $inst] >= 0} {
        continue
      }
      set xs {}
      set ys {}
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          if {[eco_is_new $other_inst] && [lsearch -exact $placed $other_inst] < 0} {
            continue
          }
          lassign [eco_center $other_inst] x y
          lappend xs $x
          lappend ys $y
        }
        foreach port [$net getBTerms] {
          set box [$port getBBox]
          lappend xs [$box xMin]
          lappend ys [$box yMin]
        }
      }
      set anchor [eco_branch_anchor $inst]
      if {$anchor ne ""} {
        for {set weight 0} {$weight < 4} {incr weight} {
          lappend xs [lindex $anchor 0]
          lappend ys [lindex $anchor 1]
        }
      }
      if {[llength $xs] == 0} {
        continue
      }
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend placed $inst
    }
  }
  if {[llength $placed] != [llength $insts]} {
    utl::error FLW 952 "ECO: [expr {[llength $insts] - [llength $placed]}] new cells reach no placed pin"
  }

  # A chain of new cells would otherwise bunch at its first cell. Moving each
  # to the centre of all its neighbours, new ones where they stand, spreads it
  # along the way between its ends.
  for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $insts {
      set xs {}
      set ys {}
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
          continue
        }
        if {[llength [$net getITerms]] > 16} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst} {
            lassign [eco_center [$other getInst]] x y
            lappend xs $x
            lappend ys $y
          }
        }
        foreach port [$net getBTerms] {
          set box [$port getBBox]
          lappend xs [$box xMin]
          lappend ys [$box yMin]
        }
      }
      set anchor [eco_branch_anchor $inst]
      if {$anchor ne ""} {
        for {set weight 0} {$weight < 4} {incr weight} {
          lappend xs [lindex $anchor 0]
          lappend ys [lindex $anchor 1]
        }
      }
      if {[llength $xs] > 0} {
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
          [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      }
    }
  }
}

# Cells of 1.0 are locked while the new ones are legalized, and get their
# own status back after.
proc eco_legalize {block added} {
  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED" || $status eq "FIRM"} {
      lappend held $inst $status
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
}

# SCAN
# Each new scan flop goes into the chain just ahead of the nearest flop of
# its own clock, which then shifts from the new flop.
proc eco_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc eco_scan_stitch {block registers scan_enable} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {[eco_is_new $inst] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    if {[[$inst findITerm SCD] getNet] eq "NULL"} {
      continue
    }
    lappend candidates $inst [eco_clock_root [[$inst findITerm CLK] getNet]] [eco_center $inst]
  }
  set stitched 0
  foreach register $registers {
    set root [eco_clock_root [[$register findITerm CLK] getNet]]
    set place [eco_center $register]
    set best ""
    foreach {inst inst_root inst_place} $candidates {
      if {$inst_root ne $root} {
        continue
      }
      set distance [eco_distance $place $inst_place]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 953 "ECO: no scan flop on clock $root for [$register getName]"
    }
    set next_in [$best findITerm SCD]
    set shift_net [$next_in getNet]
    set enable_net [[$best findITerm SCE] getNet]
    foreach pin {SCD SCE} {
      set new_pin [$register findITerm $pin]
      if {[$new_pin getNet] ne "NULL"} {
        $new_pin disconnect
      }
    }
    [$register findITerm SCD] connect $shift_net
    [$register findITerm SCE] connect $enable_net
    $next_in disconnect
    $next_in connect [[$register findITerm Q] getNet]
    eco_report "scan" "[$register getName] on $root shifts into [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
    incr stitched
    # The new flop may take the next new one of the same place.
    lappend candidates $register $root $place
  }
  eco_report "scan" "$stitched new flops stitched"
}

# CLOCK
# The sinks of a clock net: register and gate clock pins and buffer inputs.
proc eco_sinks {net} {
  set sinks {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] || [[$pin getMTerm] getSigType] eq "CLOCK"} {
      if {![$pin isOutputSignal]} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

proc eco_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

proc eco_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]}
}

# The leaf nets of a clock branch: nets below buffers from the root net that
# reach register clock pins.
proc eco_leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach pin [eco_sinks $net] {
      set inst [$pin getInst]
      if {[eco_is_new $inst]} {
        continue
      }
      if {[eco_is_buffer $inst]} {
        lappend queue [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc eco_new_leaf_buffer {block master input place name} {
  global eco_added eco_leaf_count
  incr eco_leaf_count
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco1_clock_leaf_$eco_leaf_count]
  set net [odb::dbNet_create $block eco1_clock_leaf_net_$eco_leaf_count]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  lappend eco_added $inst
  eco_report "clock" "leaf buffer [$inst getName] ($master) on [$input getName] for $name"
  return $net
}

proc eco_west_first {a b} {
  lassign [eco_center $a] ax ay
  lassign [eco_center $b] bx by
  expr {$ax == $bx ? $ay - $by : $ax - $bx}
}

proc eco_centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [eco_center $inst] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# Nets of a branch by depth below its root, with a buffer master of each
# depth, for eco_feed.
proc eco_tree_levels {root} {
  global eco_levels eco_level_of eco_level_master
  array unset eco_levels
  array unset eco_level_of
  array unset eco_level_master
  set queue [list $root 0]
  while {[llength $queue] > 0} {
    lassign $queue net depth
    set queue [lrange $queue 2 end]
    lappend eco_levels($depth) $net
    set eco_level_of($net) $depth
    foreach pin [eco_sinks $net] {
      set inst [$pin getInst]
      if {[eco_is_buffer $inst] && ![eco_is_new $inst]} {
        set master [[$inst getMaster] getName]
        set level [expr {$depth + 1}]
        if {![info exists eco_level_master($level)]
            || [eco_drive $master] > [eco_drive $eco_level_master($level)]} {
          set eco_level_master($level) $master
        }
        lappend queue [[$inst findITerm X] getNet] $level
      }
    }
  }
}

proc eco_drive {master} {
  if {[regexp {_(\d+)$} $master -> drive]} {
    return $drive
  }
  return 0
}

proc eco_level {net} {
  global eco_level_of
  return $eco_level_of($net)
}

# A net at the given depth with a free place, nearest to place; new buffers
# from the level above where every one is full.
proc eco_feed {block depth place max_fanout source {master ""} {leaf 1}} {
  global eco_levels eco_level_of eco_level_master
  if {$depth == 0} {
    set root [lindex $eco_levels(0) 0]
    if {[llength [eco_sinks $root]] + 1 > $max_fanout} {
      utl::error FLW 955 "ECO: the root of $source has no free place"
    }
    return $root
  }
  # A parent below the root must be near and driven by a buffer of size 4
  # or more, so that the new leaf neither slows the leaves beside it nor
  # hangs on a long wire.
  set reach [expr {300 * [$block getDbUnitsPerMicron]}]
  set best ""
  foreach net $eco_levels([expr {$depth - 1}]) {
    if {[llength [eco_sinks $net]] + 1 > $max_fanout} {
      continue
    }
    set driver [eco_driver $net]
    set distance [expr {$driver eq "" ? 0 : [eco_distance $place [eco_center [$driver getInst]]]}]
    if {$depth > 1 && ($distance > $reach || [eco_drive [[[$driver getInst] getMaster] getName]] < 4)} {
      continue
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best [eco_feed $block [expr {$depth - 1}] $place $max_fanout $source "" 0]
  }
  if {$master eq ""} {
    set master $eco_level_master($depth)
  }

  # A buffer that feeds the level below sits beside its own driver, so that
  # the long wire hangs on the new buffer and not on the net of 1.0's leaves.
  if {!$leaf && [eco_driver $best] ne ""} {
    set place [eco_center [[eco_driver $best] getInst]]
  }
  set net [eco_new_leaf_buffer $block $master $best $place $source]
  lappend eco_levels($depth) $net
  set eco_level_of($net) $depth
  return $net
}

proc eco_clock_step {block registers gates max_fanout} {
  global eco_branches
  set reach [expr {100 * [$block getDbUnitsPerMicron]}]
  set eco_branches {}

  # A new gate hangs from the net of its nearest peer gate on the same clock.
  foreach gate $gates {
    set root [eco_clock_root [[$gate findITerm CLK] getNet]]
    set place [eco_center $gate]
    set best ""
    foreach inst [$block getInsts] {
      if {[eco_is_new $inst] || ![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        continue
      }
      if {[eco_clock_root [[$inst findITerm CLK] getNet]] ne $root} {
        continue
      }
      set distance [eco_distance $place [eco_center $inst]]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 954 "ECO: no clock gate on $root beside [$gate getName]"
    }
    set tap [[$best findITerm CLK] getNet]
    if {[llength [eco_sinks $tap]] + 1 > $max_fanout} {
      set driver [[eco_driver $tap] getInst]
      set tap [eco_new_leaf_buffer $block [[$driver getMaster] getName] [[$driver findITerm A] getNet] \
        $place [$gate getName]]
    }
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $tap
    eco_report "clock" "[$gate getName] tapped beside [$best getName] on [$tap getName]"
    lappend eco_branches [$gate getName]
  }

  # New registers by the net that the patch put their clock on.
  set by_root [dict create]
  foreach register $registers {
    dict lappend by_root [[$register findITerm CLK] getNet] $register
  }
  dict for {root members} $by_root {
    set driver [eco_driver $root]
    set source [expr {$driver eq "" ? [$root getName] : [[$driver getInst] getName]}]
    lappend eco_branches $source
    set leaves [eco_leaf_nets $root]

    # The new registers leave the root first, so that they take no place
    # there while they wait for their leaf.
    foreach register $members {
      [$register findITerm CLK] disconnect
    }
    if {[llength $leaves] == 0} {
      # A branch of new registers alone gets one leaf buffer for each group
      # of up to max_fanout registers, in order of place.
      set members [lsort -command eco_west_first $members]
      for {set start 0} {$start < [llength $members]} {incr start $max_fanout} {
        set group [lrange $members $start [expr {$start + $max_fanout - 1}]]
        set net [eco_new_leaf_buffer $block sg13g2_buf_8 $root [eco_centroid $group] $source]
        foreach register $group {
          [$register findITerm CLK] connect $net
        }
      }
      continue
    }

    # Otherwise a register joins the nearest leaf with room within reach.
    set rest {}
    foreach register $members {
      set place [eco_center $register]
      set target ""
      set target_distance 0
      foreach leaf $leaves {
        set distance [eco_distance $place [eco_center [[eco_driver $leaf] getInst]]]
        if {$distance <= $reach && [llength [eco_sinks $leaf]] + 1 <= $max_fanout
            && ($target eq "" || $distance < $target_distance)} {
          set target $leaf
          set target_distance $distance
        }
      }
      if {$target eq ""} {
        lappend rest $register
        continue
      }
      [$register findITerm CLK] connect $target
    }

    # The others go in groups of neighbours to new leaf buffers, at the depth
    # of the nearest leaf. Where no net one level up has a free place, a new
    # buffer is added there from the level above, so that depth stays.
    eco_tree_levels $root
    while {[llength $rest] > 0} {
      set seed [lindex [lsort -command eco_west_first $rest] 0]
      set ranked {}
      foreach register $rest {
        lappend ranked [list [eco_distance [eco_center $seed] [eco_center $register]] $register]
      }
      set group {}
      foreach item [lrange [lsort -integer -index 0 $ranked] 0 [expr {$max_fanout - 1}]] {
        lappend group [lindex $item 1]
      }
      set left {}
      foreach register $rest {
        if {[lsearch -exact $group $register] < 0} {
          lappend left $register
        }
      }
      set rest $left
      set place [eco_centroid $group]
      set nearest ""
      foreach leaf $leaves {
        set distance [eco_distance $place [eco_center [[eco_driver $leaf] getInst]]]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $leaf
          set nearest_distance $distance
        }
      }
      set net [eco_feed $block [eco_level $nearest] $place $max_fanout $source \
        [[[[eco_driver $nearest] getInst] getMaster] getName]]
      foreach register $group {
        [$register findITerm CLK] connect $net
      }
    }
  }

  # No clock net may pass the fanout limit.
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [eco_sinks $net]] > $max_fanout} {
      utl::warn FLW 956 "ECO: clock net [$net getName] has [llength [eco_sinks $net]] sinks"
    }
  }
}

# Clock arrivals of 1.0's registers before the ECO, estimated from the
# placement as after the clock step, so that the two compare.
proc eco_snapshot_arrivals {block} {
  global eco_start_arrival
  estimate_parasitics -placement
  foreach inst [$block getInsts] {
    if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
      set eco_start_arrival([$inst getName]) [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
  }
}

# Arrivals of each changed branch at the slow corner against the clock's
# registers of 1.0: their spread, and the window about their mean that
# registers on port paths must keep.
proc eco_report_branches {block file_name} {
  global eco_branches
  set file [open $file_name w]
  foreach clock {clk pclk} {
    set period [get_property [get_clocks $clock] period]
    set window [expr {max(0.02 * $period, 0.3)}]
    set times {}
    foreach inst [$block getInsts] {
      if {[eco_is_new $inst] || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
        continue
      }
      if {[eco_clock_root [[$inst findITerm CLK] getNet]] ne $clock} {
        continue
      }
      lappend times [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set clock_mean($clock) $mean
    global eco_start_arrival
    set start_times {}
    foreach inst [$block getInsts] {
      if {![eco_is_new $inst] && [info exists eco_start_arrival([$inst getName])]
          && [eco_clock_root [[$inst findITerm CLK] getNet]] eq $clock} {
        lappend start_times $eco_start_arrival([$inst getName])
      }
    }
    puts $file [format "clock %s before the ECO: arrival %.3f to %.3f ns, spread %.3f ns" $clock \
      [tcl::mathfunc::min {*}$start_times] [tcl::mathfunc::max {*}$start_times] \
      [expr {[tcl::mathfunc::max {*}$start_times] - [tcl::mathfunc::min {*}$start_times]}]]
    set clock_window($clock) $window
    puts $file [format "clock %s: %d registers of 1.0, arrival %.3f to %.3f ns, spread %.3f ns, mean %.3f ns, port window %.3f ns" \
      $clock [llength $times] $low $high [expr {$high - $low}] $mean $window]
  }
  foreach branch [lsort -unique $eco_branches] {
    set inst [$block findInst $branch]
    set root ""
    if {$inst ne "NULL"} {
      set root [[$inst findITerm GCLK] getNet]
    }
    set old {}
    set before {}
    set new {}
    foreach register [$block getInsts] {
      if {![string match sg13g2_*df* [[$register getMaster] getName]]} {
        continue
      }
      set net [[$register findITerm CLK] getNet]
      set walk $net
      set on_branch 0
      for {set depth 0} {$depth < 16 && $walk ne "NULL"} {incr depth} {
        if {$walk eq $root} {
          set on_branch 1
          break
        }
        set driver [eco_driver $walk]
        if {$driver eq "" || ![eco_is_buffer [$driver getInst]]} {
          break
        }
        set walk [[[$driver getInst] findITerm A] getNet]
      }
      if {!$on_branch} {
        continue
      }
      set time [get_property [get_pins [$register getName]/CLK] arrival_max_rise]
      if {[eco_is_new $register]} {
        lappend new $time
      } else {
        lappend old $time
        global eco_start_arrival
        lappend before $eco_start_arrival([$register getName])
      }
    }
    if {[llength $new] == 0} {
      continue
    }
    set clock [eco_clock_root $root]
    set line [format "branch %s (%s): %d registers of 1.0" $branch $clock [llength $old]]
    if {[llength $old] > 0} {
      append line [format " at %.3f to %.3f ns (%.3f to %.3f before)" [tcl::mathfunc::min {*}$old] \
        [tcl::mathfunc::max {*}$old] [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before]]
    }
    set new_low [tcl::mathfunc::min {*}$new]
    set new_high [tcl::mathfunc::max {*}$new]
    append line [format ", %d new at %.3f to %.3f ns; from the mean %+.3f to %+.3f ns, window %.3f ns" \
      [llength $new] $new_low $new_high [expr {$new_low - $clock_mean($clock)}] \
      [expr {$new_high - $clock_mean($clock)}] $clock_window($clock)]
    puts $file $line
  }
  close $file
  foreach line [split [string trim [exec cat $file_name]] \n] {
    eco_report "clock" $line
  }
}

# REPAIR
# dont_touch on every cell and net of 1.0 that the ECO did not touch.
proc eco_touch_only {block} {
  global eco_added eco_touch_held
  set touched [dict create]
  foreach inst $eco_added {
    dict set touched $inst 1
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL"} {
        dict set touched $net 1
      }
    }
  }
  # Repair legalizes its own buffers and would push 1.0 cells aside, so
  # those are locked as well.
  global eco_lock_held
  set eco_touch_held {}
  set eco_lock_held {}
  foreach inst [$block getInsts] {
    if {[dict exists $touched $inst]} {
      continue
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend eco_touch_held $inst
    }
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED" || $status eq "FIRM"} {
      $inst setPlacementStatus LOCKED
      lappend eco_lock_held $inst $status
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $touched $net] && ![$net isDoNotTouch] && ![$net isSpecial]} {
      $net setDoNotTouch 1
      lappend eco_touch_held $net
    }
  }
  eco_report "repair" "[expr {[dict size $touched]}] cells and nets open to repair"
}

proc eco_touch_release {block} {
  global eco_touch_held eco_lock_held eco_added eco_start_places
  foreach object $eco_touch_held {
    $object setDoNotTouch 0
  }
  foreach {inst status} $eco_lock_held {
    $inst setPlacementStatus $status
  }

  # Repair may remove new cells as well as add its own, so the new cells are
  # counted again against the start.
  set before [llength $eco_added]
  set eco_added {}
  foreach inst [$block getInsts] {
    if {![info exists eco_start_places([$inst getName])]} {
      lappend eco_added $inst
    }
  }
  eco_report "repair" "new cells $before before repair, [llength $eco_added] after"
}

# CHANGES
proc eco_report_changes {block file_name} {
  global eco_start_places eco_removed
  set added 0
  set moved 0
  set file [open $file_name w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* $name] || [string match sg13g2_fill* [[$inst getMaster] getName]]} {
      continue
    }
    if {![info exists eco_start_places($name)]} {
      incr added
      puts $file "added $name [[$inst getMaster] getName] [eco_center $inst]"
    } elseif {[lrange $eco_start_places($name) 0 1] ne [$inst getLocation]} {
      incr moved
      puts $file "moved $name from [lrange $eco_start_places($name) 0 1] to [$inst getLocation]"
    }
  }
  foreach name $eco_removed {
    puts $file "removed $name"
  }
  close $file
  eco_report "changes" "$added cells added, [llength $eco_removed] removed, $moved moved"
}
