# STAGE MAP
# Each register of the tile belongs to one pipeline stage, found from its
# name. The rules are tried in order and the first that matches gives the
# stage. A multiplier's partial products, in either of its forms, belong to
# the stage that its inputs feed, and its product to the next one. The reciprocal counts its own stages
# R1 to R6 from its input, which is the stage-6 variance. The next-track
# register is loaded from the port ahead of stage 0 and has a row of its own.
# A register copy for fanout stands in its original's stage.
set stage_rules {
  {^next_(track|loaded)(\[|\$|$)}                       {load}
  {^vertex_s0_copy_[xy](\[|\$|$)}                       {0}
  {^u_chi2\.g_shift_copy\.shift_y_s14_copy_low(\[|\$|$)} {14}
  {^(valid|first|last|loaded)_stage\[(\d+)\]}           {index 2}
  {^(seen|min_chi2|min_update|min_done)(\[|\$|$)}       {16}
  {^u_chi2\.chi2(\[|\$|$)}                              {15}
  {^u_chi2\.u_(ex|ey|cx|cy|square_z)\.(?:g_\w+\.)?(\w+)}            {multiplier 1}
  {^u_chi2\.u_(tzx|tzy)\.(?:g_\w+\.)?(\w+)}                         {multiplier 4}
  {^u_chi2\.u_recip_[xy]\.u_estimate\.(?:g_\w+\.)?(\w+)}            {multiplier 8}
  {^u_chi2\.u_recip_[xy]\.u_correction\.(?:g_\w+\.)?(\w+)}          {multiplier 11}
  {^u_chi2\.u_(square_x|square_y)\.(?:g_\w+\.)?(\w+)}               {multiplier 11}
  {^u_chi2\.u_(weighted_x|weighted_y)\.(?:g_\w+\.)?(\w+)}           {multiplier 13}
  {^u_chi2\.u_recip_[xy]\.[a-z]+_r(\d+)(\[|\$|$)}       {recip 1}
  {^(u_chi2\.)?[a-z_]+_s(\d+)(\[|\$|$)}                 {index 2}
}
set stages {load 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16}

proc register_stage {name rules} {
  foreach {pattern action} $rules {
    set groups [regexp -inline $pattern $name]
    if {$groups eq ""} {
      continue
    }
    switch [lindex $action 0] {
      index {
        return [expr {[lindex $groups [lindex $action 1]] + 0}]
      }
      multiplier {
        set stage [lindex $action 1]
        switch [lindex $groups end] {
          low_partial - high_partial - cross_partial { return $stage }
          product { return [expr {$stage + 1}] }
        }
        return ""
      }
      recip {
        return [expr {6 + [lindex $groups [lindex $action 1]]}]
      }
      default {
        return $action
      }
    }
  }
  return ""
}

# INPUTS
foreach name {ODB_FILE SPEF_FILE LEVEL_SDC_FILE TIMING_SLOW_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 930 "stage table: $name is not set"
  }
}
foreach file [list $::env(ODB_FILE) $::env(SPEF_FILE)] {
  if {![file isfile $file] || [file size $file] == 0} {
    utl::error FLW 931 "stage table: $file is missing or empty"
  }
}

# LAYOUT AND PARASITICS
define_corners slow
foreach lib $::env(TIMING_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
if {[file extension $::env(ODB_FILE)] eq ".def"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  read_def $::env(ODB_FILE)
} else {
  read_db $::env(ODB_FILE)
}
read_sdc $::env(LEVEL_SDC_FILE)
read_spef -corner slow $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  utl::error FLW 932 "stage table: $::env(ODB_FILE) has no routed signal net"
}

# A SPEF of another layout leaves drivers without parasitics, and the
# table would then mix extracted and ideal wires.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  utl::error FLW 933 "stage table: parasitic annotation report not understood"
}
if {$unannotated > 0 || $partial > 0} {
  utl::error FLW 934 "stage table: $unannotated drivers without parasitics and $partial partly annotated from $::env(SPEF_FILE)"
}

# REGISTERS BY STAGE
set members [dict create]
foreach stage $stages {
  dict set members $stage {}
}
set unassigned {}
set registers [all_registers -cells -edge_triggered]
foreach cell $registers {
  set name [string map {\\ ""} [get_full_name $cell]]
  set stage [register_stage $name $stage_rules]
  if {$stage eq "" || ![dict exists $members $stage]} {
    lappend unassigned $name
    continue
  }
  dict lappend members $stage $cell
}
if {[llength $unassigned] > 0} {
  foreach name [lrange $unassigned 0 19] {
    utl::warn FLW 935 "stage table: no stage for $name"
  }
  utl::error FLW 936 "stage table: [llength $unassigned] of [llength $registers] registers have no stage"
}
foreach stage $stages {
  if {[llength [dict get $members $stage]] == 0} {
    utl::error FLW 937 "stage table: stage $stage has no register"
  }
}

# Every register-to-register path must step exactly one stage, apart from
# the load register, the stage-0 position count and the minimum, which feed
# themselves. A path that skips or repeats a stage would change the latency.
set feeders [dict create load {load} 0 {load 0} 16 {15 16}]
for {set stage 1} {$stage <= 15} {incr stage} {
  dict set feeders $stage [expr {$stage - 1}]
}

proc data_pins {cells} {
  get_pins -of_objects $cells -filter "name == D"
}

foreach stage $stages {
  set others {}
  dict for {from cells} $members {
    if {$from ni [dict get $feeders $stage]} {
      lappend others {*}$cells
    }
  }
  set stray [find_timing_paths -path_delay max -from $others -to [data_pins [dict get $members $stage]] \
    -group_path_count 1]
  if {[llength $stray] > 0} {
    set path [lindex $stray 0]
    utl::error FLW 938 "stage table: [get_full_name [get_property $path startpoint]] feeds stage $stage\
      through [get_full_name [get_property $path endpoint]]"
  }
}

# WORST PATH OF EACH STAGE
# The delay is counted from the launch register's clock pin, so it holds
# the clock-to-output and the data path but not the clock tree.
proc register_name {pin} {
  string map {\\ ""} [get_full_name [get_property $pin instance]]
}

set rows {}
foreach stage $stages {
  set cells [dict get $members $stage]
  set ends [find_timing_paths -path_delay max -from $registers -to [data_pins $cells] -group_path_count 1]
  if {[llength $ends] == 0} {
    utl::error FLW 939 "stage table: no register-to-register path ends in stage $stage"
  }
  set path [lindex $ends 0]
  set start [get_property $path startpoint]
  set launch_clock [get_pins -of_objects [get_property $start instance] -filter "is_register_clock == 1"]
  set delay [expr {[get_property $path arrival] - [get_property $launch_clock arrival_max_rise]}]
  lappend rows [list $stage [llength $cells] [get_property $path slack] $delay \
    [register_name $start] [register_name [get_property $path endpoint]]]
}

# TABLE
proc rst_table {header rows} {
  set widths {}
  foreach column $header {
    lappend widths [string length $column]
  }
  foreach row $rows {
    set index 0
    foreach value $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
      incr index
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] [list {}] $rows] {
    if {$row eq ""} {
      lappend lines $rule
      continue
    }
    set cells {}
    foreach value $row width $widths {
      lappend cells [format "%-*s" $width $value]
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines $rule
  join $lines \n
}

set header {stage registers "slack (ns)" "delay (ns)" "start register" "end register"}
set table_rows {}
foreach row $rows {
  lassign $row stage count slack delay start end
  lappend table_rows [list $stage $count [format %.3f $slack] [format %.3f $delay] "``$start``" "``$end``"]
}
set table [rst_table $header $table_rows]
set worst [lindex [lsort -real -index 2 $rows] 0]

puts $table
if {[info exists ::env(REPORT_FILE)] && $::env(REPORT_FILE) ne ""} {
  set report [open $::env(REPORT_FILE) w]
  puts $report "database $::env(ODB_FILE)"
  puts $report "parasitics $::env(SPEF_FILE)"
  puts $report "corner slow, mode $::env(SDC_MODE), [llength $registers] registers in [llength $stages] rows"
  puts $report [format "worst stage %s, slack %.3f ns" [lindex $worst 0] [lindex $worst 2]]
  puts $report ""
  puts $report $table
  close $report
}
utl::info FLW 940 [format "stage table: %d registers, worst stage %s at %.3f ns" \
  [llength $registers] [lindex $worst 0] [lindex $worst 2]]
