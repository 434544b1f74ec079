# INPUTS
foreach name {ODB_FILE TIMING_SDC_FILE TIMING_SLOW_LIBS CLOCK_NAME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 990 "clock report: $name is not set"
  }
}
set spef_file ""
if {[info exists ::env(SPEF_FILE)]} {
  set spef_file $::env(SPEF_FILE)
}
foreach file [concat $::env(ODB_FILE) $::env(TIMING_SDC_FILE) $spef_file] {
  if {![file isfile $file] || [file size $file] == 0} {
    utl::error FLW 991 "clock report: $file is missing or empty"
  }
}
set clock_name $::env(CLOCK_NAME)

# LAYOUT AND PARASITICS
define_corners slow
foreach lib $::env(TIMING_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]

# Without a SPEF the wires are estimated from the global route where the
# database holds one, else from the placement.
set block [ord::get_db_block]
if {$spef_file ne ""} {
  read_spef -corner slow $spef_file
  set parasitics "extracted ([file tail $spef_file])"
} elseif {[$block getGCellGrid] ne "NULL"} {
  source $::env(KIT_RC)
  estimate_parasitics -global_routing
  set parasitics "estimated from the global route"
} else {
  source $::env(KIT_RC)
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

set dbu [expr {double([$block getDbUnitsPerMicron])}]
set clock [get_clocks -quiet $clock_name]
if {[llength $clock] == 0} {
  utl::error FLW 994 "clock report: the constraints define no clock $clock_name"
}
set sources [get_property $clock sources]
if {[llength $sources] != 1 || ![get_property [lindex $sources 0] is_port]} {
  utl::error FLW 994 "clock report: $clock_name is not defined on exactly one port"
}
set root_port [get_full_name [lindex $sources 0]]
set root_term [$block findBTerm $root_port]
set root_net [$root_term getNet]
set root_box [$root_term getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
set root_y [expr {([$root_box yMin] + [$root_box yMax]) / 2}]

# TREE WALK
# Buffers and inverters continue the tree, a clock gate starts a branch of
# its own, and every other load is a sink. Each node remembers its parent,
# so that a buffer can be given the branches that it serves.
proc instance_kind {inst} {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_ANTENNACELL"} {
    return diode
  }
  set cell [get_cells [$inst getName]]
  if {[get_property $cell is_clock_gate]} {
    return gate
  }
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    return buffer
  }
  if {[get_property $cell is_memory]} {
    return sram
  }
  if {[$master isBlock]} {
    return block
  }
  return other
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  return ""
}

proc instance_pins {name} {
  set inst [[ord::get_db_block] findInst $name]
  set input ""
  set output ""
  foreach term [$inst getITerms] {
    if {[$term getNet] eq "NULL" || [[$term getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$term isOutputSignal]} {
      set output "$name/[[$term getMTerm] getName]"
    } elseif {[$term isInputSignal] && $input eq ""} {
      set input "$name/[[$term getMTerm] getName]"
    }
  }
  list $input $output
}

proc display_name {name} {
  string map {\\ ""} $name
}

array set parent {}
array set level {}
array set kind {}
set order {}
set sinks {}
set strays {}
set queue [list [list $root_net root 0 ungated]]
while {[llength $queue] > 0} {
  set next {}
  foreach item $queue {
    lassign $item net driver depth branch
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set name [$inst getName]
      set node_kind [instance_kind $inst]
      switch $node_kind {
        diode {
          continue
        }
        buffer - gate {
          set parent($name) $driver
          set kind($name) $node_kind
          lappend order $name
          set out [output_net $inst]
          if {$node_kind eq "buffer"} {
            set level($name) [expr {$depth + 1}]
            if {$out ne ""} {
              lappend next [list $out $name $level($name) $branch]
            }
          } else {
            set level($name) $depth
            set key "gate $name"
            lappend sinks [list $key gate "$name/[[$term getMTerm] getName]" $driver $depth]
            if {$out ne ""} {
              lappend next [list $out $name $depth $key]
            }
          }
        }
        sram - block {
          lappend sinks [list "$node_kind $name" $node_kind "$name/[[$term getMTerm] getName]" $driver $depth]
        }
        default {
          set pin "$name/[[$term getMTerm] getName]"
          if {[get_property [get_pins $pin] is_register_clock]} {
            lappend sinks [list $branch register $pin $driver $depth]
          } else {
            lappend strays $pin
          }
        }
      }
    }
  }
  set queue $next
}

set buffer_count [llength [lsearch -all -exact [lmap name $order { set kind($name) }] buffer]]
if {[llength $strays] > 0} {
  utl::error FLW 995 "clock report: $clock_name reaches [llength $strays] pins that are neither clock\
    pins nor tree cells, such as [lindex $strays 0]"
}
if {$buffer_count == 0} {
  utl::error FLW 996 "clock report: $clock_name has no clock tree in $::env(ODB_FILE)\
    (no buffer between $root_port and its [llength $sinks] clock pins)"
}

# A SPEF of another layout leaves drivers without parasitics, which would mix
# extracted and ideal wires. Only the tree's own drivers count: unread SRAM
# outputs have no wire to extract.
if {$spef_file ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation]} {
    utl::error FLW 992 "clock report: parasitic annotation report not understood"
  }
  set tree_drivers [dict create $root_port 1]
  foreach name $order {
    dict set tree_drivers [display_name [lindex [instance_pins $name] 1]] 1
  }
  foreach line [split $annotation \n] {
    set pin [display_name [string trim $line]]
    if {[dict exists $tree_drivers $pin]} {
      utl::error FLW 993 "clock report: $pin drives a net of the tree without parasitics from $spef_file"
    }
  }
}

# BRANCHES SERVED BY EACH NODE
# A buffer that serves one branch belongs to it; one that serves several
# belongs to the shared trunk.
array set served {}
array set sink_kinds {}
foreach sink $sinks {
  lassign $sink key sink_kind pin driver
  if {$sink_kind eq "gate"} {
    set sink_kind register
  }
  dict set served($driver) $key 1
  dict set sink_kinds($driver) $sink_kind 1
}
foreach name [lreverse $order] {
  set up $parent($name)
  if {$kind($name) eq "gate"} {
    dict set served($name) "gate $name" 1
    dict set sink_kinds($name) register 1
  }
  if {![info exists served($name)]} {
    utl::error FLW 997 "clock report: $name drives no sink of $clock_name"
  }
  foreach key [dict keys $served($name)] {
    dict set served($up) $key 1
  }
  foreach sink_kind [dict keys $sink_kinds($name)] {
    dict set sink_kinds($up) $sink_kind 1
  }
}

set branch_buffers [dict create]
set kind_buffers [dict create]
foreach name $order {
  if {$kind($name) ne "buffer"} {
    continue
  }
  set keys [dict keys $served($name)]
  if {[llength $keys] == 1} {
    dict incr branch_buffers [lindex $keys 0]
  } else {
    dict incr branch_buffers shared
  }
  dict incr kind_buffers [join [lsort [dict keys $sink_kinds($name)]] " and "]
}

# LATENCY AT THE SINKS
# Late arrival of the rising edge at the slow corner, derates included.
proc arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc new_row {} {
  dict create count 0 sum 0.0 low_level 999 high_level 0 early 1e9 late -1e9 late_pin "" \
    x_min 1e9 y_min 1e9 x_max -1e9 y_max -1e9
}

proc add_sink {row time depth pin x y} {
  dict incr row count
  dict set row sum [expr {[dict get $row sum] + $time}]
  dict set row low_level [expr {min([dict get $row low_level], $depth)}]
  dict set row high_level [expr {max([dict get $row high_level], $depth)}]
  dict set row early [expr {min([dict get $row early], $time)}]
  if {$time > [dict get $row late]} {
    dict set row late $time
    dict set row late_pin $pin
  }
  foreach field {x_min y_min} value [list $x $y] {
    dict set row $field [expr {min([dict get $row $field], $value)}]
  }
  foreach field {x_max y_max} value [list $x $y] {
    dict set row $field [expr {max([dict get $row $field], $value)}]
  }
  return $row
}

proc merge_rows {row other} {
  foreach field {count sum} {
    dict set row $field [expr {[dict get $row $field] + [dict get $other $field]}]
  }
  foreach field {low_level early x_min y_min} {
    dict set row $field [expr {min([dict get $row $field], [dict get $other $field])}]
  }
  foreach field {high_level x_max y_max} {
    dict set row $field [expr {max([dict get $row $field], [dict get $other $field])}]
  }
  if {[dict get $other late] > [dict get $row late]} {
    dict set row late [dict get $other late]
    dict set row late_pin [dict get $other late_pin]
  }
  return $row
}

# Branches go in the order gates, ungated registers, SRAMs, blocks.
set groups {"registers behind gates" "ungated registers" SRAMs blocks}
set rows [dict create]
set gate_pins [dict create]
set registers [new_row]
set slew_worst 0.0
foreach sink $sinks {
  lassign $sink key sink_kind pin driver depth
  if {$sink_kind eq "gate"} {
    dict set gate_pins $key $pin
    continue
  }
  set time [arrival $pin]
  set inst [$block findInst [lindex [split $pin /] 0]]
  lassign [$inst getLocation] x y
  set x [expr {$x / $dbu}]
  set y [expr {$y / $dbu}]
  if {![dict exists $rows $key]} {
    set rank [lsearch {gate ungated sram block} [lindex $key 0]]
    dict set rows $key [dict merge [new_row] [dict create group [lindex $groups $rank]]]
  }
  dict set rows $key [add_sink [dict get $rows $key] $time $depth $pin $x $y]
  if {$sink_kind eq "register"} {
    set registers [add_sink $registers $time $depth $pin $x $y]
    set slew_worst [expr {max($slew_worst, [get_property [get_pins $pin] slew_max_rise])}]
  }
}

proc row_cells {label row buffers gate} {
  set levels [dict get $row low_level]
  if {[dict get $row high_level] != $levels} {
    append levels " to [dict get $row high_level]"
  }
  set span [expr {[dict get $row x_max] - [dict get $row x_min] + [dict get $row y_max] - [dict get $row y_min]}]
  list $label [dict get $row count] $buffers $levels [format %.0f $span] $gate [format %.3f [dict get $row early]] \
    [format %.3f [expr {[dict get $row sum] / [dict get $row count]}]] [format %.3f [dict get $row late]]
}

set header {branch sinks buffers levels "span (um)" "gate (ns)" "min (ns)" "mean (ns)" "max (ns)"}
set branch_rows {}
set totals [dict create]
foreach group $groups {
  dict set totals $group [dict create row [new_row] buffers 0 branches 0]
}
set keys [lsort [dict keys $rows]]
foreach group $groups {
  foreach key $keys {
    set row [dict get $rows $key]
    if {[dict get $row group] ne $group} {
      continue
    }
    set buffers 0
    if {[dict exists $branch_buffers $key]} {
      set buffers [dict get $branch_buffers $key]
    }
    set gate ""
    switch [lindex $key 0] {
      ungated {
        set label "ungated registers"
      }
      gate {
        set label "``[display_name [lindex $key 1]]``"
        set gate [format %.3f [arrival [dict get $gate_pins $key]]]
      }
      default {
        set label "``[display_name [lindex $key 1]]`` ([lindex $key 0])"
      }
    }
    lappend branch_rows [row_cells $label $row $buffers $gate]

    set total [dict get $totals $group]
    dict set total row [merge_rows [dict get $total row] $row]
    dict incr total buffers $buffers
    dict incr total branches
    dict set totals $group $total
  }
}

set summary_rows {}
set all [new_row]
foreach group $groups {
  set total [dict get $totals $group]
  if {[dict get $total branches] == 0} {
    continue
  }
  set label $group
  if {$group eq "registers behind gates"} {
    set label "registers behind [dict get $total branches] gates"
  }
  lappend summary_rows [row_cells $label [dict get $total row] [dict get $total buffers] ""]
  set all [merge_rows $all [dict get $total row]]
}
set shared 0
if {[dict exists $branch_buffers shared]} {
  set shared [dict get $branch_buffers shared]
}
lappend summary_rows [list "shared by several branches" "" $shared "" "" "" "" "" ""]
lappend summary_rows [row_cells "all sinks" $all $buffer_count ""]

set kind_rows {}
dict for {served_kinds count} $kind_buffers {
  lappend kind_rows [list $served_kinds $count]
}
set kind_rows [lsort -integer -decreasing -index 1 $kind_rows]

# BLOCKS
# A block's registers sit behind its own tree, which its view gives as the
# clock tree path at the pin's slew.
proc view_insertion {pin} {
  set cell [get_lib_cells -of_objects [get_cells [get_property [get_pins $pin] instance]]]
  set channel [open [get_property $cell filename] r]
  set text [read $channel]
  close $channel
  set port [lindex [split $pin /] end]
  set start [string first "pin(\"$port\")" $text]
  if {$start < 0} {
    set start [string first "pin($port)" $text]
  }
  set pattern {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}
  if {$start < 0 || ![regexp -start $start -indices $pattern $text -> template_at values_at]} {
    return ""
  }
  set template [string range $text {*}$template_at]
  set values [split [string range $text {*}$values_at] ,]
  set pattern "lu_table_template\\($template\\)"
  append pattern {\s*\{\s*variable_1 : input_net_transition;\s*index_1\("([^"]*)"\)}
  if {![regexp $pattern $text -> index]} {
    return ""
  }
  set slews [split $index ,]
  set slew [get_property [get_pins $pin] slew_max_rise]
  set last [expr {[llength $slews] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $slews [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $slews $i]
  set x1 [lindex $slews [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

set block_rows {}
foreach key $keys {
  if {[lindex $key 0] ne "block"} {
    continue
  }
  set pin [dict get $rows $key late_pin]
  set insertion [view_insertion $pin]
  if {$insertion eq ""} {
    utl::error FLW 998 "clock report: the view of [lindex $key 1] gives no clock tree path at $pin"
  }
  lappend block_rows [list "``[display_name [lindex $key 1]]``" [format %.3f [arrival $pin]] \
    [format %.3f $insertion] [format %.3f [expr {[arrival $pin] + $insertion}]]]
}

# SLOWEST PATH
# The chain from the port to the latest register, with each step's length
# and the time spent in cells and in wires.
set latest_pin [dict get $registers late_pin]
foreach sink $sinks {
  if {[lindex $sink 2] eq $latest_pin} {
    set node [lindex $sink 3]
    break
  }
}
set chain {}
while {$node ne "root"} {
  set chain [linsert $chain 0 $node]
  set node $parent($node)
}

set path_rows {}
set x $root_x
set y $root_y
set previous_out [get_property [get_ports $root_port] arrival_max_rise]
set cell_total 0.0
set wire_total 0.0
set length_total 0.0
foreach name [concat $chain [list $latest_pin]] {
  if {$name eq $latest_pin} {
    set inst [$block findInst [lindex [split $latest_pin /] 0]]
    set input $latest_pin
    set output ""
    set type sink
  } else {
    set inst [$block findInst $name]
    lassign [instance_pins $name] input output
    if {$kind($name) eq "gate"} {
      set input "$name/CLK"
    }
    set type [[$inst getMaster] getName]
  }
  lassign [$inst getLocation] inst_x inst_y
  set step [expr {(abs($inst_x - $x) + abs($inst_y - $y)) / $dbu}]
  set in_time [arrival $input]
  set wire [expr {$in_time - $previous_out}]
  set cell_delay ""
  set out_time $in_time
  if {$output ne ""} {
    set out_time [arrival $output]
    set cell_delay [format %.3f [expr {$out_time - $in_time}]]
    set cell_total [expr {$cell_total + $out_time - $in_time}]
  }
  set depth ""
  if {[info exists level($name)]} {
    set depth $level($name)
  }
  lappend path_rows [list $depth [display_name $name] $type \
    [format "%.0f, %.0f" [expr {$inst_x / $dbu}] [expr {$inst_y / $dbu}]] [format %.0f $step] \
    [format %.3f $wire] $cell_delay [format %.3f $out_time]]
  set wire_total [expr {$wire_total + $wire}]
  set length_total [expr {$length_total + $step}]
  set x $inst_x
  set y $inst_y
  set previous_out $out_time
}

set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}

# TABLES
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

# REPORT
set lines {}
lappend lines "database $::env(ODB_FILE)"
lappend lines "constraints $::env(TIMING_SDC_FILE)"
lappend lines "parasitics $parasitics"
lappend lines "clock $clock_name from port $root_port, slow corner, late arrival of the rising edge, derates included"
lappend lines ""
lappend lines [format "buffers %d, levels %d to %d, sinks %d" $buffer_count \
  [dict get $all low_level] [dict get $all high_level] [dict get $all count]]
lappend lines [format "registers %d: latency %.3f to %.3f ns, mean %.3f ns, spread %.3f ns, worst slew %.0f ps" \
  [dict get $registers count] [dict get $registers early] [dict get $registers late] \
  [expr {[dict get $registers sum] / [dict get $registers count]}] \
  [expr {[dict get $registers late] - [dict get $registers early]}] [expr {1000 * $slew_worst}]]
lappend lines "hold buffers in the design $hold_buffers"
lappend lines ""
lappend lines "Summary"
lappend lines ""
lappend lines [rst_table $header $summary_rows]
lappend lines ""
lappend lines "Buffers by the sinks that they serve"
lappend lines ""
lappend lines [rst_table {"sinks below" buffers} $kind_rows]
lappend lines ""
if {[llength $block_rows] > 0} {
  lappend lines "Blocks with the insertion delay of their views"
  lappend lines ""
  lappend lines [rst_table {block "pin (ns)" "view (ns)" "registers (ns)"} $block_rows]
  lappend lines ""
}
lappend lines "Slowest path"
lappend lines ""
lappend lines [format "%d cells, %.0f um from the port, %.3f ns in cells, %.3f ns in wires" \
  [llength $chain] $length_total $cell_total $wire_total]
lappend lines ""
lappend lines [rst_table {level cell type "x, y (um)" "step (um)" "wire (ns)" "cell (ns)" "arrival (ns)"} $path_rows]
lappend lines ""
lappend lines "Branches"
lappend lines ""
lappend lines [rst_table $header $branch_rows]
set text [join $lines \n]

puts $text
if {[info exists ::env(REPORT_FILE)] && $::env(REPORT_FILE) ne ""} {
  set report [open $::env(REPORT_FILE) w]
  puts $report $text
  close $report
}
utl::info FLW 999 [format "clock report: %s has %d buffers, %d levels at most, latency %.3f to %.3f ns at the registers" \
  $clock_name $buffer_count [dict get $all high_level] [dict get $registers early] [dict get $registers late]]
