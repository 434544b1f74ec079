# Run in OpenROAD on a placed DEF, before the clock tree:
#   CHECK_LEVEL=puffin_dts openroad -no_init -exit scripts/check_floorplan.tcl
# CHECK_DEF names the DEF (default build/LEVEL/LEVEL_placed.def) and
# CHECK_SETTINGS the settings (default flow/LEVEL/config.mk).
# A layout patched after routing has no placed DEF and is checked on its
# final DEF. Its utilization then includes the clock tree, the repair buffers
# and the diodes, and its signal wires are not read.

set project [file normalize [file join [file dirname [info script]] ..]]
set level $::env(CHECK_LEVEL)
set failures 0

proc report {status name figure} {
  global failures
  if {$status ne "PASS"} {
    incr failures
  }
  puts [format "%-4s %-22s %s" $status $name $figure]
}

proc finish {} {
  global failures
  puts "floorplan check: $failures failed"
  exit [expr {$failures > 0}]
}

# TARGETS
# Every port pattern names its edge. The tile's scan chains start and end at its
# west side.
set targets {
  puffin_tile {
    utilization_pct {62.0 2.0}
    aspect {5.0 0.5}
    layers {Metal2 Metal5}
    chains_per_tile 2
    edges {
      west {clk rst_n scan_en test_mode scan_in* scan_out* pipe_en bc_* ld_*}
      east {min_*}
    }
  }
  puffin_dts {
    utilization_pct {0.0 70.0}
    aspect {1.2 0.1}
    layers {Metal2 TopMetal1}
    channel_um 40.0
    edges {
      west {trk_* vtx_*}
      east {cand_*}
      north {clk rst_n pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr
             scan_en test_mode scan_in* scan_out*}
    }
    pins_facing {
      RM_IHPSG13_1P_512x64_* south
      RM_IHPSG13_1P_512x16_* north
      RM_IHPSG13_1P_256x48_* north
      puffin_tile west
    }
  }
}
if {![dict exists $targets $level]} {
  puts "FAIL level $level has no targets"
  exit 1
}
set target [dict get $targets $level]

# SETTINGS
# The flow's own variables, as make expands them.
set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "$project/flow/$level/config.mk"}]
set names {PLATFORM TECH_LEF SC_LEF ADDITIONAL_LEFS DIE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER
           SCAN_CHAINS SCAN_SYNC_FIRST_STAGES PUFFIN_SRAM_HALO PUFFIN_TILE_HALO}
set printer "include $settings_file\nPLATFORM_DIR = \$(FLOW_HOME)/platforms/\$(PLATFORM)\n"
append printer "include \$(PLATFORM_DIR)/config.mk\nprint:\n"
foreach name $names {
  append printer "\t@echo '$name=\$($name)'\n"
}
if {![info exists ::env(FLOW_HOME)]} {
  report FAIL settings "FLOW_HOME is not set"
  finish
}
if {[catch {exec make -s -f - PROJECT_ROOT=$project FLOW_HOME=$::env(FLOW_HOME) print << $printer} text]} {
  report FAIL settings "cannot read $settings_file: $text"
  finish
}
set setting {}
foreach line [split $text "\n"] {
  if {[regexp {^([A-Z_]+)=(.*)$} $line -> name value]} {
    dict set setting $name [string trim $value]
  }
}

# DESIGN
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$project/build/$level/${level}_placed.def"}]
if {![file exists $def_file]} {
  report FAIL design "no DEF at $def_file"
  finish
}
foreach lef [concat [dict get $setting TECH_LEF] [dict get $setting SC_LEF] [dict get $setting ADDITIONAL_LEFS]] {
  if {![file exists $lef]} {
    report FAIL design "no LEF at $lef"
    finish
  }
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# OUTLINE
set width [microns [$die dx]]
set height [microns [$die dy]]
lassign [dict get $target aspect] aspect_target aspect_tolerance
set aspect [expr {$width / $height}]
set status [expr {abs($aspect - $aspect_target) <= $aspect_tolerance ? "PASS" : "FAIL"}]
report $status aspect [format "%.3f:1 (%.1f x %.1f um, planned %.1f +- %.1f)" $aspect $width $height $aspect_target $aspect_tolerance]

set planned_die [dict get $setting DIE_AREA]
set placed_die [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set status PASS
if {[llength $planned_die] != 4} {
  set status FAIL
} else {
  foreach planned $planned_die placed $placed_die {
    if {abs($planned - $placed) > 0.005} { set status FAIL }
  }
}
report $status outline "DEF die {$placed_die}, DIE_AREA {$planned_die}"

# MACROS
set macros {}
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    if {[[$inst getMaster] getName] eq "puffin_tile"} {
      lappend tiles $inst
    }
  }
}

# UTILIZATION
# Placed standard cells, scan flops, clock gates and repair buffers included.
# The tile counts its core area; the top counts only the rows that its macros
# and halos leave free.
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} { continue }
  if {![$inst isPlaced]} {
    report FAIL placement "[$inst getName] is not placed"
    finish
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr cells
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set free_area [expr {$level eq "puffin_tile" ? $core_area : $row_area}]
lassign [dict get $target utilization_pct] utilization_target utilization_tolerance
set utilization [expr {100.0 * $cell_area / $free_area}]
if {$level eq "puffin_tile"} {
  set status [expr {abs($utilization - $utilization_target) <= $utilization_tolerance ? "PASS" : "FAIL"}]
  set limit [format "planned %.1f +- %.1f" $utilization_target $utilization_tolerance]
} else {
  set status [expr {$utilization <= $utilization_tolerance ? "PASS" : "FAIL"}]
  set limit [format "at most %.1f" $utilization_tolerance]
}
report $status utilization [format "%.2f %% (%d cells, %.0f um2 over %.0f um2, %s)" \
  $utilization $cells $cell_area $free_area $limit]

# KEEP-OUTS
# Every macro needs a halo of its planned width, and no cell may stand in it.
set halo_of {}
if {[dict get $setting PUFFIN_SRAM_HALO] ne ""} {
  dict set halo_of RM_IHPSG13_* [dict get $setting PUFFIN_SRAM_HALO]
  dict set halo_of puffin_tile [dict get $setting PUFFIN_TILE_HALO]
}
set status PASS
set detail ""
set zones {}
foreach inst $macros {
  set planned ""
  dict for {pattern width} $halo_of {
    if {[string match $pattern [[$inst getMaster] getName]]} { set planned $width }
  }
  if {$planned eq ""} {
    set status FAIL
    append detail " [$inst getName] has no planned halo;"
    continue
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    set status FAIL
    append detail " [$inst getName] has no halo;"
    continue
  }
  set box [$inst getBBox]
  # A tile's halo above and below is half of the channel that the column keeps.
  set sides [list [microns [$halo xMin]] [microns [$halo xMax]]]
  if {![string match puffin_tile [[$inst getMaster] getName]]} {
    lappend sides [microns [$halo yMin]] [microns [$halo yMax]]
  }
  if {[tcl::mathfunc::min {*}$sides] < $planned - 0.005} {
    set status FAIL
    append detail " [$inst getName] halo {$sides} um under $planned;"
  }
  lappend zones [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}] [$inst getName]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  foreach zone $zones {
    lassign $zone x0 y0 x1 y1 owner
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
      if {$intruders <= 3} { append detail " [$inst getName] inside the halo of $owner;" }
    }
  }
}
if {$intruders > 0} { set status FAIL }
report $status keep_outs "[llength $macros] macros, $intruders cells in halos;$detail"

# PIN SIDES
proc edge_of {box} {
  global die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
set misplaced {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  incr ports
  set name [$bterm getName]
  set base [regsub {\[[0-9]+\]$} $name ""]
  set planned ""
  dict for {edge patterns} [dict get $target edges] {
    foreach pattern $patterns {
      if {[string match $pattern $base]} { set planned $edge }
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set edge [edge_of [[lindex $pins 0] getBBox]]
  if {$planned eq "" || $edge ne $planned} {
    lappend misplaced "$name on $edge (planned [expr {$planned eq "" ? "none" : $planned}])"
  }
}
set status [expr {[llength $misplaced] == 0 && $ports > 0 ? "PASS" : "FAIL"}]
report $status pin_sides "$ports ports, [llength $misplaced] off their edge [lrange $misplaced 0 4]"

# MACRO ORIENTATION
# The side that a macro's signal pins face, from their placed shapes. The cut
# macros stand upright with their pins toward the cut and pair logic between
# them: the one beside the tiles faces east, the two at the east edge face west.
proc pins_face {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} { continue }
    set pin [$iterm getBBox]
    if {[$pin xMin] <= [$box xMin]} { dict incr sides west }
    if {[$pin xMax] >= [$box xMax]} { dict incr sides east }
    if {[$pin yMin] <= [$box yMin]} { dict incr sides south }
    if {[$pin yMax] >= [$box yMax]} { dict incr sides north }
  }
  set best none
  set most 0
  dict for {side count} $sides {
    if {$count > $most} { set best $side; set most $count }
  }
  return $best
}
if {$level eq "puffin_dts"} {
  set wrong {}
  set cut_macros {}
  set east_limit [expr {[$core xMax] - 100 * $dbu}]
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    set face [pins_face $inst]
    if {[string match RM_IHPSG13_1P_64x64_* $master]} {
      lappend cut_macros $inst
      set planned [expr {[[$inst getBBox] xMax] > $east_limit ? "west" : "east"}]
      set upright [expr {[[$inst getBBox] getDY] > [[$inst getBBox] getDX]}]
      if {!$upright} { lappend wrong "[$inst getName] lies flat" }
    } else {
      set planned ""
      dict for {pattern side} [dict get $target pins_facing] {
        if {[string match $pattern $master]} { set planned $side }
      }
    }
    if {$face ne $planned} {
      lappend wrong "[$inst getName] faces $face, planned $planned"
    }
  }
  set east_cuts 0
  foreach inst $cut_macros {
    if {[pins_face $inst] eq "west"} { incr east_cuts }
  }
  if {[llength $cut_macros] != 3 || $east_cuts != 2} {
    lappend wrong "[llength $cut_macros] cut macros, $east_cuts at the east edge"
  }
  set status [expr {[llength $wrong] == 0 && [llength $macros] > 0 ? "PASS" : "FAIL"}]
  report $status macro_orientation "[llength $macros] macros [join $wrong {; }]"
} else {
  set status [expr {[llength $macros] == 0 ? "PASS" : "FAIL"}]
  report $status macro_orientation "[llength $macros] macros in a logic-only tile"
}

# CHANNELS
if {$level eq "puffin_dts"} {
  set column [lsort -integer -index 1 [lmap inst $tiles { list $inst [[$inst getBBox] yMin] }]]
  set widths {}
  set status [expr {[llength $tiles] >= 4 ? "PASS" : "FAIL"}]
  for {set index 1} {$index < [llength $column]} {incr index} {
    set below [[lindex $column [expr {$index - 1}] 0] getBBox]
    set above [[lindex $column $index 0] getBBox]
    set gap [microns [expr {[$above yMin] - [$below yMax]}]]
    lappend widths [format %.2f $gap]
    if {$gap <= 0 || $gap > [dict get $target channel_um] || [$above xMin] != [$below xMin]} {
      set status FAIL
    }
  }
  report $status channels "[llength $tiles] tiles in one column, gaps {$widths} um, at most [dict get $target channel_um]"
}

# ROUTING LAYERS
# The flow's layer range, and every wire, via and pin in the DEF, stay inside the level's range.
lassign [dict get $target layers] bottom_layer top_layer
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set status PASS
set detail "settings [dict get $setting MIN_ROUTING_LAYER]-[dict get $setting MAX_ROUTING_LAYER]"
if {[dict get $setting MIN_ROUTING_LAYER] ne $bottom_layer || [dict get $setting MAX_ROUTING_LAYER] ne $top_layer} {
  set status FAIL
}
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layers {}
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layers [list [$via getTopLayer]]
      } else {
        set layers [list [$box getTechLayer]]
      }
      foreach layer $layers {
        if {[$layer getRoutingLevel] > $top_level} { incr above }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr above }
    }
  }
}
if {$above > 0} { set status FAIL }
report $status routing_layers "$detail, planned $bottom_layer-$top_layer, $above shapes above $top_layer"

# SCAN CHAINS
# Chains are traced from each scan_in port through buffers, scan flops (SCD to
# Q) and tile chains to a scan_out port.
proc is_repeater {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
}
proc clock_root {net} {
  global root_of
  if {[dict exists $root_of $net]} { return [dict get $root_of $net] }
  set root unknown
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set input ""
    if {[is_repeater $master]} {
      set input [$inst findITerm A]
    } elseif {[string match sg13g2_slgcp* [$master getName]]} {
      set input [$inst findITerm CLK]
    }
    if {$input ne "" && [$input getNet] ne "NULL"} {
      set root [clock_root [$input getNet]]
    }
  }
  dict set root_of $net $root
  return $root
}
proc scan_sinks {net} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend sinks [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdf* [$master getName]] && $pin eq "SCD"} {
      lappend sinks [list flop $inst]
    } elseif {[$master getName] eq "puffin_tile" && [string match scan_in* $pin]} {
      lappend sinks [list tile $inst [string map {scan_in scan_out} $pin]]
    } elseif {[is_repeater $master]} {
      set output [lindex [lmap it [$inst getITerms] { if {[$it isOutputSignal]} { set it } else continue }] 0]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        set sinks [concat $sinks [scan_sinks [$output getNet]]]
      }
    }
  }
  return $sinks
}

set root_of {}
set sync_patterns [dict get $setting SCAN_SYNC_FIRST_STAGES]
set scan_flops 0
set plain_flops 0
set sync_stages 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    incr scan_flops
    foreach pattern $sync_patterns {
      if {[string match $pattern [$inst getName]]} { incr sync_stages; break }
    }
  } elseif {[regexp {^sg13g2_(df|ed|sdl)} $name]} {
    incr plain_flops
  }
}

set chains 0
set on_chains 0
set faults {}
set lengths {}
foreach bterm [lsort -dictionary [lmap b [$block getBTerms] { if {[string match scan_in* [$b getName]]} { set b } else continue }]] {
  set net [$bterm getNet]
  set domains {}
  set length 0
  set last ""
  set visited {}
  while {1} {
    if {$net eq "NULL"} { lappend faults "[$bterm getName] open"; break }
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      lappend faults "[$bterm getName] has [llength $sinks] scan loads after $length flops"
      break
    }
    lassign [lindex $sinks 0] kind item pin
    if {$kind eq "port"} {
      incr chains
      lappend lengths $length
      incr on_chains $length
      if {"unknown" in $domains} {
        lappend faults "[$bterm getName] has a flop with no clock port"
      }
      if {[llength [lsort -unique $domains]] > 1} {
        lappend faults "[$bterm getName] mixes [lsort -unique $domains]"
      }
      if {$last ne ""} {
        foreach pattern $sync_patterns {
          if {[string match $pattern [$last getName]]} {
            lappend faults "[$bterm getName] ends on the synchronizer stage [$last getName]"
          }
        }
      }
      break
    }
    if {[dict exists $visited $item]} { lappend faults "[$bterm getName] loops"; break }
    dict set visited $item 1
    if {$kind eq "tile"} {
      lappend domains [clock_root [[$item findITerm clk] getNet]]
      set net [[$item findITerm $pin] getNet]
      set last ""
    } else {
      lappend domains [clock_root [[$item findITerm CLK] getNet]]
      set net [[$item findITerm Q] getNet]
      set last $item
      incr length
    }
  }
}
set num_tiles [llength $tiles]
set planned_chains [expr {$level eq "puffin_tile" ? 2 : 2 * $num_tiles + 5}]
set status PASS
if {$chains != $planned_chains || $on_chains != $scan_flops || $plain_flops > 0 || [llength $faults] > 0} {
  set status FAIL
}
if {$level eq "puffin_dts" && $sync_stages == 0} {
  set status FAIL
  lappend faults "SCAN_SYNC_FIRST_STAGES matches no flop"
}
set own_chains [expr {[llength [dict get $setting SCAN_CHAINS]] / 2}]
set own_planned [expr {$level eq "puffin_tile" ? 2 : 5}]
if {$own_chains != $own_planned} {
  set status FAIL
  lappend faults "SCAN_CHAINS lists $own_chains chains, planned $own_planned"
}
set domain_counts {}
dict for {net root} $root_of { dict incr domain_counts $root }
set range [expr {[llength $lengths] ? "[tcl::mathfunc::min {*}$lengths]-[tcl::mathfunc::max {*}$lengths]" : "none"}]
report $status scan_chains "$chains chains (planned $planned_chains), $on_chains of $scan_flops scan flops on them,\
 $plain_flops plain flops, top flops per chain $range, clock roots {[dict keys $domain_counts]}, $sync_stages synchronizer first stages [lrange $faults 0 4]"

finish
