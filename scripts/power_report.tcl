# INPUTS
foreach name {POWER_LEVEL POWER_CORNER POWER_LIBS POWER_SDC ODB_FILE SPEF_FILE POWER_ACTIVITY POWER_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 970 "power report: $name is not set"
  }
}
set level $::env(POWER_LEVEL)
set corner $::env(POWER_CORNER)
set corners {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
if {![dict exists $corners $corner] || $level ni {top tile}} {
  utl::error FLW 970 "power report: unknown corner $corner or level $level"
}
set corner_name [dict get $corners $corner]

proc require_file {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    utl::error FLW 971 "power report: $file is missing or empty"
  }
}
foreach file [concat $::env(POWER_LIBS) [list $::env(POWER_SDC) $::env(ODB_FILE) $::env(SPEF_FILE) $::env(POWER_ACTIVITY)]] {
  require_file $file
}

# ACTIVITY FILES
# The sign-off's workload run writes one line per pin or port of the final
# netlist, set "::so::activity(NAME)" {DENSITY DUTY}, with the density in
# transitions per second and NAME in dotted form, and ends with a loop that
# applies them. The lines are read as data and the loop is not run.
proc read_activity {file} {
  set channel [open $file r]
  set values [dict create]
  set tail 0
  while {[gets $channel line] >= 0} {
    set value_line [regexp {^set "::so::activity\(} $line]
    if {$tail && !$value_line} {
      continue
    }
    if {$value_line && !$tail} {
      if {[catch {lassign $line command key value}] || [llength $line] != 3 || [llength $value] != 2
          || ![regexp {^::so::activity\((.+)\)$} $key -> name]
          || ![string is double -strict [lindex $value 0]] || ![string is double -strict [lindex $value 1]]} {
        close $channel
        utl::error FLW 972 "power report: activity line not understood: $line"
      }
      dict set values $name $value
    } elseif {[string match "foreach *" $line] && [dict size $values] > 0} {
      set tail 1
    } else {
      close $channel
      utl::error FLW 972 "power report: activity line not understood: $line"
    }
  }
  close $channel
  if {!$tail || [dict size $values] == 0} {
    utl::error FLW 972 "power report: $file has no activity lines or no closing loop"
  }
  return $values
}

proc dotted {object} {
  string map {\\ {} / .} [get_full_name $object]
}

# Sets the activity of each pin and input port whose dotted name, after the
# prefix, is in the values. Returns the names that were set.
proc apply_activity {values prefix pins ports} {
  set used {}
  foreach {objects option} [list $pins -pins $ports -input_ports] {
    foreach object $objects {
      set name $prefix[dotted $object]
      if {[dict exists $values $name]} {
        lassign [dict get $values $name] density duty
        set_power_activity $option $object -density [expr {$density * 1e-9}] -duty $duty
        lappend used $name
      }
    }
  }
  return $used
}

# POWER FIGURES
# report_power in JSON gives watts by group or by instance.
proc power_groups {args} {
  with_output_to_variable text [list report_power -format json -digits 6 {*}$args]
  set groups [dict create]
  foreach {match name internal switching leakage total} [regexp -all -inline \
      {"([^"]+)":\s*\{\s*"internal":\s*(\S+),\s*"switching":\s*(\S+),\s*"leakage":\s*(\S+),\s*"total":\s*(\S+)\s*\}} $text] {
    dict set groups $name [list $internal $switching $leakage $total]
  }
  if {![dict exists $groups Total]} {
    utl::error FLW 973 "power report: report_power output not understood"
  }
  return $groups
}

proc instance_power {instances} {
  with_output_to_variable text [list report_power -format json -digits 6 -instances $instances]
  set found [dict create]
  foreach {match name internal switching leakage total} [regexp -all -inline \
      {"name":\s*"([^"]+)",\s*"internal":\s*(\S+),\s*"switching":\s*(\S+),\s*"leakage":\s*(\S+),\s*"total":\s*(\S+)} $text] {
    dict set found [string map {\\ {}} $name] [list $internal $switching $leakage $total]
  }
  if {[dict size $found] != [llength $instances]} {
    utl::error FLW 973 "power report: report_power -instances output not understood"
  }
  return $found
}

# Summed density of a tile's data inputs and the duty of pipe_en, from the
# activity values of one run.
proc input_summary {label values prefix data_inputs} {
  set sum 0.0
  foreach name [concat $data_inputs pipe_en] {
    if {![dict exists $values $prefix$name]} {
      utl::error FLW 976 "power report: no activity for $prefix$name"
    }
  }
  foreach name $data_inputs {
    set sum [expr {$sum + [lindex [dict get $values $prefix$name] 0]}]
  }
  format "inputs %s: %.3g transitions per ns over %d data inputs, pipe_en high %.1f%%" $label \
    [expr {$sum * 1e-9}] [llength $data_inputs] [expr {100.0 * [lindex [dict get $values ${prefix}pipe_en] 1]}]
}

proc milliwatts {watts} {
  format %.2f [expr {$watts * 1e3}]
}

# DESIGN AT ONE CORNER
define_corners $corner
foreach lib $::env(POWER_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(ODB_FILE)
read_spef -corner $corner $::env(SPEF_FILE)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

set activity [read_activity $::env(POWER_ACTIVITY)]
set report_file [file join $::env(POWER_DIR) ${corner}_$level.txt]
set report [open $report_file w]
puts $report "corner $corner_name"

if {$level eq "top"} {
  # TOP
  # Every line of the activity must name a pin or port of this layout, or it
  # belongs to another one. A pin that the simulation did not see (a tie
  # cell's, say) is left to propagation, and more than 1% of them would again
  # mean another layout.
  set pins [get_pins -hierarchical *]
  set used [apply_activity $activity "" $pins [get_ports *]]
  set stale [expr {[dict size $activity] - [llength $used]}]
  if {$stale > 0} {
    set unused [dict keys [dict remove $activity {*}$used]]
    utl::error FLW 974 "power report: $stale activity lines name no pin or port of the layout, such as [lindex $unused 0]"
  }
  set unseen 0
  foreach pin $pins {
    if {[lindex [get_property $pin activity] 2] ni {user clock}} {
      incr unseen
    }
  }
  if {$unseen > 0.01 * [llength $pins]} {
    utl::error FLW 974 "power report: $unseen of [llength $pins] pins have no activity in $::env(POWER_ACTIVITY)"
  }
  puts $report "activity $::env(POWER_ACTIVITY): [llength $used] pins and ports, $unseen pins propagated"

  # The tiles' views hold timing only, and a tile instance shows just the
  # switching power of the top's nets that it drives. A view with internal or
  # leakage power of its own would be counted again by the tile sessions, so
  # it stops the report.
  set tiles [get_cells -filter "ref_name == puffin_tile" *]
  if {[llength $tiles] == 0} {
    utl::error FLW 975 "power report: no puffin_tile instance in the top"
  }
  dict for {name figures} [instance_power $tiles] {
    if {[lindex $figures 0] != 0 || [lindex $figures 2] != 0} {
      utl::error FLW 975 "power report: the view of $name carries power, which the tile sessions would count again"
    }
    puts $report "tile_instance $name"
  }

  # The macro group holds the SRAMs and the tile instances, and so the
  # switching of the nets that the tiles drive, which is given apart.
  set groups [power_groups]
  set tile_outputs 0.0
  dict for {name figures} [instance_power $tiles] {
    set tile_outputs [expr {$tile_outputs + [lindex $figures 1]}]
  }
  lassign [dict get $groups Macro] internal switching leakage total
  dict set groups SRAMs [list $internal [expr {$switching - $tile_outputs}] $leakage [expr {$total - $tile_outputs}]]
  dict set groups Tile_outputs [list 0.0 $tile_outputs 0.0 $tile_outputs]
  foreach {group label} {Sequential registers Combinational logic Clock clock_tree SRAMs srams Tile_outputs tile_outputs
      Total total} {
    lassign [dict get $groups $group] internal switching leakage total
    puts $report "top $label [milliwatts $total] mW (internal [milliwatts $internal], switching [milliwatts $switching], leakage [milliwatts $leakage])"
  }
} else {
  # TILES
  # The tile's views hold no power, and its netlist is not in the top's run.
  # Each tile is therefore taken as the tile's routed netlist with the
  # simulated activity of the tile sign-off's own workload, which must name
  # exactly the pins and ports of this layout.
  if {![info exists ::env(POWER_TILE_ACTIVITY)] || $::env(POWER_TILE_ACTIVITY) eq ""} {
    utl::error FLW 970 "power report: POWER_TILE_ACTIVITY is not set"
  }
  require_file $::env(POWER_TILE_ACTIVITY)
  set own [read_activity $::env(POWER_TILE_ACTIVITY)]
  set inputs [get_ports -filter "direction == input" *]

  # Propagation from the inputs alone, for the record: the timer's estimate
  # inside a tile, held against the simulated activity below.
  apply_activity $own "" {} $inputs
  set propagated [lindex [dict get [power_groups] Total] 3]

  set used [apply_activity $own "" [get_pins -hierarchical *] [get_ports *]]
  if {[llength $used] != [dict size $own]} {
    utl::error FLW 974 "power report: [expr {[dict size $own] - [llength $used]}] lines of $::env(POWER_TILE_ACTIVITY) name no pin or port of the tile"
  }
  lassign [dict get [power_groups] Total] internal switching leakage tile_power
  puts $report "activity $::env(POWER_TILE_ACTIVITY): [llength $used] pins and ports"
  puts $report "tile [milliwatts $tile_power] mW (internal [milliwatts $internal], switching [milliwatts $switching], leakage [milliwatts $leakage])"
  puts $report [format "tile propagated from its inputs %s mW (%+.0f%%)" [milliwatts $propagated] \
    [expr {100.0 * ($propagated - $tile_power) / $tile_power}]]

  # WORKLOADS AT THE TILE INPUTS
  # The top session lists the tile instances. The top's run and the tile's
  # own are compared by the summed density of the tile's data inputs and by
  # the share of cycles with pipe_en high.
  set top_file [file join $::env(POWER_DIR) ${corner}_top.txt]
  require_file $top_file
  set channel [open $top_file r]
  set top_lines [split [string trim [read $channel]] \n]
  close $channel
  set tile_names [lsort [lmap line [lsearch -all -inline $top_lines "tile_instance *"] {lindex $line 1}]]
  if {[llength $tile_names] == 0} {
    utl::error FLW 976 "power report: $top_file lists no tile"
  }
  set data_inputs [lmap port $inputs {
    set name [get_full_name $port]
    if {$name in {clk rst_n scan_en test_mode} || [string match scan_in* $name]} continue
    set name
  }]
  puts $report [input_summary "tile run" $own "" $data_inputs]
  foreach name $tile_names {
    puts $report [input_summary $name $activity "$name." $data_inputs]
  }
  set tile_total [expr {[llength $tile_names] * $tile_power}]

  # CORNER TOTAL
  set top_total ""
  foreach line $top_lines {
    if {[regexp {^top total (\S+) mW} $line -> top_total]} {
      break
    }
  }
  if {$top_total eq ""} {
    utl::error FLW 976 "power report: $top_file has no total"
  }
  puts $report "tiles [milliwatts $tile_total] mW"
  puts $report "total [format %.2f [expr {$top_total + $tile_total * 1e3}]] mW"
}
close $report

set channel [open $report_file r]
puts -nonewline [read $channel]
close $channel
