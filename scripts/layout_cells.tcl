# INPUTS
foreach variable {ODB_FILE NETLIST_FILE REPORT_FILE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    utl::error FLW 953 "layout cells: $variable is not set"
  }
}
set odb_file $::env(ODB_FILE)
set netlist_file $::env(NETLIST_FILE)
if {![file isfile $odb_file] || ![file readable $odb_file]} {
  utl::error FLW 953 "layout cells: cannot read the database $odb_file"
}
if {![file isfile $netlist_file] || ![file readable $netlist_file]} {
  utl::error FLW 954 "layout cells: cannot read the netlist $netlist_file"
}
set start [clock milliseconds]
read_db $odb_file
set db [ord::get_db]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  utl::error FLW 953 "layout cells: $odb_file holds no design"
}
set dbu [$block getDbUnitsPerMicron]

# SETTINGS
# Cells that the flow adds are told apart by the names its steps give them,
# tried in order, after fill, diodes and ties, which go by their masters.
set name_causes {
  clkbuf_*          clock
  clkinv_*          clock
  clkload*          clock
  hold*             hold
  input[0-9]*       port
  output[0-9]*      port
  scan_in_*_buffer  scan_buffer
  scan_out_*_buffer scan_buffer
  rebuffer*         repair_buffer
  fanout*           repair_buffer
  max_cap*          repair_buffer
  load_slew*        repair_buffer
  wire[0-9]*        repair_buffer
  split*            repair_buffer
  place*            repair_buffer
  gain*             repair_buffer
  remap*            repair_logic
}
set sram_masters RM_IHPSG13_*
set group_rows 30
set clock_rows 10
set remainder_limit 0.005
set logic_depth 12

# Each cause has its family, which the totals line adds up and by which
# the group tables split their area.
set causes {
  scan_swap       scan      "flops swapped in (dfrbp to sdfrbp)"
  scan_buffer     scan      "chain buffers at the scan ports"
  port            ports     "port buffers"
  repair_buffer   repair    "buffers and inverters added"
  repair_logic    repair    "logic rebuilt (remap)"
  repair_resize   repair    "synthesized cells resized"
  repair_unbuffer repair    "synthesized buffers and inverters removed"
  repair_unlogic  repair    "synthesized logic removed"
  clock           clock     "clock tree buffers and inverters"
  hold            hold      "hold buffers and delay cells"
  sram_hold       "SRAM hold" "SRAM hold delays"
  tie_added       ties      "tie cells added"
  tie_removed     ties      "synthesized tie cells removed"
  antenna         diodes    "antenna diodes"
  unexplained     unknown   "cells of no known cause"
}
set families {}
foreach {cause family label} $causes {
  set cause_count($cause) 0
  set cause_area($cause) 0
  dict lappend families $family $cause
}

# The group tables take these causes, each into one column.
set group_columns {
  scan_buffer port port port repair_buffer repair repair_logic repair repair_resize repair
  repair_unbuffer repair repair_unlogic repair hold hold sram_hold hold clock clock
}

# CELL MASTERS
# Areas are kept in database units squared, so that the causes add up to
# the difference exactly.
proc plain {name} {
  string map {\\ ""} $name
}

proc master_kind {name} {
  if {[info exists ::master_kinds($name)]} {
    return $::master_kinds($name)
  }
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 956 "layout cells: the database has no cell $name"
  }
  set ::cell_area($name) [expr {wide([$master getWidth]) * [$master getHeight]}]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind [expr {[string match $::sram_masters $name] ? "sram" : "block"}]
  } elseif {$type eq "CORE_SPACER" || [string match CORE_WELLTAP* $type] || [string match ENDCAP* $type]
            || [regexp {^sg13g2_(fill|decap)} $name]} {
    set kind fill
  } elseif {$type eq "CORE_ANTENNACELL" || [string match sg13g2_antenna* $name]} {
    set kind antenna
  } elseif {[string match sg13g2_tie* $name]} {
    set kind tie
  } elseif {[regexp {^sg13g2_s?lgcp} $name]} {
    set kind clock_gate
  } elseif {[regexp {^sg13g2_(s?df|dl[hl]|sdl)} $name]} {
    set kind register
  } elseif {[regexp {^sg13g2_(buf|inv|dlygate|dlyb|clkbuf|clkinv)} $name]} {
    set kind tree
  } else {
    set kind logic
  }
  set ::master_kinds($name) $kind
}

proc area_of {name} {
  master_kind $name
  return $::cell_area($name)
}

proc um2 {area} {
  expr {double($area) / $::dbu / $::dbu}
}

# SYNTHESIZED NETLIST
# The netlist must be flat, with one module of cell instances and named pin
# connections. Any other statement stops the report.
proc netlist_error {message} {
  utl::error FLW 955 "layout cells: $::netlist_file: $message"
}

proc net_bits {expression} {
  if {[regexp {^\{(.*)\}$} $expression -> inner]} {
    set items [split $inner ,]
  } else {
    set items [list $expression]
  }
  set bits {}
  foreach item $items {
    set item [string trim $item]
    if {$item eq ""} {
      lappend bits ""
    } elseif {[regexp {^(\d*)'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+$} $item -> width]} {
      lappend bits {*}[lrepeat [expr {$width eq "" ? 1 : $width}] ""]
    } elseif {[regexp {^\\(\S+)\s*(\[\d+\])?$} $item -> name index]} {
      lappend bits $name$index
    } elseif {[regexp {^([A-Za-z_][\w$]*)\[(\d+)\]$} $item -> name index]} {
      lappend bits "$name\[$index\]"
    } elseif {[regexp {^([A-Za-z_][\w$]*)(?:\[(\d+):(\d+)\])?$} $item -> name high low]} {
      if {$high eq "" && [info exists ::vector($name)]} {
        lassign $::vector($name) high low
      }
      if {$high eq ""} {
        lappend bits $name
      } else {
        set step [expr {$high >= $low ? -1 : 1}]
        for {set bit $high} {$bit != $low + $step} {incr bit $step} {
          lappend bits "$name\[$bit\]"
        }
      }
    } else {
      netlist_error "cannot parse the connection $item"
    }
  }
  return $bits
}

proc pin_direction {master pin} {
  if {[info exists ::pin_io($master,$pin)]} {
    return $::pin_io($master,$pin)
  }
  set term [[$::db findMaster $master] findMTerm $pin]
  if {$term eq "NULL"} {
    netlist_error "cell $master has no pin $pin"
  }
  set direction [$term getIoType]
  if {[$term getSigType] in {POWER GROUND}} {
    set direction SUPPLY
  }
  set ::pin_io($master,$pin) $direction
}

set handle [open $netlist_file]
set text [read $handle]
close $handle
regsub -all {/\*.*?\*/} $text " " text
regsub -all {//[^\n]*} $text " " text

set module ""
set module_ended 0
set ports {}
set synthesized_names {}
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^endmodule\M\s*(.*)$} $statement -> statement]} {
    set module_ended 1
    set statement [string trim $statement]
  }
  if {$statement eq ""} {
    continue
  }
  if {[regexp {^module\s+\\?([^\s(]+)} $statement -> name]} {
    if {[regexp {\m(input|output|inout)\M} $statement]} {
      netlist_error "declares the ports of $name in its header, which this report does not read"
    }
    if {$module ne ""} {
      netlist_error "holds more than one module ($module and $name), so it is not flat"
    }
    set module $name
    continue
  }
  if {$module eq "" || $module_ended} {
    netlist_error "statement outside a module: [string range $statement 0 80]"
  }
  if {[regexp {^(input|output|inout|wire)\s+(?:(?:reg|wire)\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$} $statement \
        -> direction high low names]} {
    foreach name [split $names ,] {
      set name [string trim [string trimleft [string trim $name] \\]]
      if {$high ne ""} {
        set vector($name) [list $high $low]
      }
      if {$direction in {input output}} {
        lappend ports $direction $name
      }
    }
    continue
  }
  if {![regexp {^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> master name body]} {
    netlist_error "cannot parse the statement [string range $statement 0 80]"
  }
  set name [plain $name]
  if {[info exists master_of(S,$name)]} {
    netlist_error "holds the instance $name twice"
  }
  master_kind $master
  set master_of(S,$name) $master
  lappend synthesized_names $name
  set pattern {\.([A-Za-z_]\w*)\s*\(\s*([^()]*?)\s*\)}
  regsub -all $pattern $body "" rest
  if {![regexp {^[\s,]*$} $rest]} {
    netlist_error "cannot parse the connections of $name: [string range [string trim $rest] 0 80]"
  }
  foreach {- pin expression} [regexp -all -inline $pattern $body] {
    set bits [net_bits $expression]
    set width [llength $bits]
    set index $width
    foreach net $bits {
      incr index -1
      set pin_name [expr {$width == 1 ? $pin : "$pin\[$index\]"}]
      if {$net eq ""} {
        continue
      }
      switch [pin_direction $master $pin_name] {
        OUTPUT {
          set driver(S,$net) [list cell $name $pin_name]
          lappend outputs(S,$name) $net
        }
        INPUT {
          lappend loads(S,$net) [list cell $name $pin_name]
          lappend inputs(S,$name) $net
        }
      }
    }
  }
}
if {$module eq ""} {
  netlist_error "holds no module"
}
if {!$module_ended} {
  netlist_error "ends inside the module $module"
}
if {[llength $synthesized_names] == 0} {
  netlist_error "holds no cell"
}
if {$module ne [$block getName]} {
  utl::error FLW 957 "layout cells: the netlist is of $module, the database of [$block getName]"
}
foreach {direction name} $ports {
  set bits [expr {[info exists vector($name)] ? [net_bits $name] : [list $name]}]
  foreach bit $bits {
    if {$direction eq "input"} {
      set driver(S,$bit) [list port $bit]
    } else {
      lappend loads(S,$bit) [list port $bit]
    }
  }
}
unset text

# LAYOUT
set fill_count 0
set fill_area 0
set layout_names {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[master_kind $master] eq "fill"} {
    incr fill_count
    incr fill_area $cell_area($master)
    continue
  }
  set name [plain [$inst getName]]
  set master_of(L,$name) $master
  lappend layout_names $name
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set net_name [plain [$net getName]]
    set pin_name [[$pin getMTerm] getName]
    if {[$pin isOutputSignal]} {
      set driver(L,$net_name) [list cell $name $pin_name]
      lappend outputs(L,$name) $net_name
    } elseif {[$pin isInputSignal]} {
      lappend loads(L,$net_name) [list cell $name $pin_name]
      lappend inputs(L,$name) $net_name
    }
  }
}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set net_name [plain [$net getName]]
  set port_name [plain [$port getName]]
  switch [$port getIoType] {
    INPUT { set driver(L,$net_name) [list port $port_name] }
    OUTPUT { lappend loads(L,$net_name) [list port $port_name] }
  }
}

# BUFFER TREES
# A cell's group is named after the driver of its buffer tree: a register,
# a port or a block pin, with indices folded into [*]. A tree that starts at
# logic is named after the registers, ports or block pins that the logic
# feeds first, within logic_depth levels.
proc bus_name {name} {
  regsub {\$.*$} [plain $name] "" name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

proc tree_root {view inst} {
  for {set step 0} {$step < 10000} {incr step} {
    if {![info exists ::inputs($view,$inst)]} {
      return [list undriven $inst]
    }
    set net [lindex $::inputs($view,$inst) 0]
    if {![info exists ::driver($view,$net)]} {
      return [list undriven $net]
    }
    set root $::driver($view,$net)
    if {[lindex $root 0] eq "port"} {
      return $root
    }
    set inst [lindex $root 1]
    if {[master_kind $::master_of($view,$inst)] ne "tree"} {
      return $root
    }
  }
  return $root
}

proc load_name {view load} {
  lassign $load type inst pin
  if {$type eq "port"} {
    return [bus_name $inst]
  }
  switch [master_kind $::master_of($view,$inst)] {
    register - clock_gate { return "[bus_name $inst]/$pin" }
    sram - block { return "[bus_name $inst]/[bus_name $pin]" }
  }
  return ""
}

# Buffer trees count as one level of logic, so that the loads at the leaves
# of a tree are counted together.
proc logic_target {view inst} {
  set frontier [expr {[info exists ::outputs($view,$inst)] ? $::outputs($view,$inst) : {}}]
  set seen [dict create]
  for {set depth 0} {$depth < $::logic_depth && [llength $frontier] > 0} {incr depth} {
    set found [dict create]
    set next {}
    while {[llength $frontier] > 0} {
      set net [lindex $frontier end]
      set frontier [lrange $frontier 0 end-1]
      if {[dict exists $seen $net] || ![info exists ::loads($view,$net)]} {
        continue
      }
      dict set seen $net 1
      foreach load $::loads($view,$net) {
        lassign $load type load_inst
        set name [load_name $view $load]
        if {$name ne ""} {
          dict incr found $name
        } elseif {$type eq "cell" && [info exists ::outputs($view,$load_inst)]} {
          if {[master_kind $::master_of($view,$load_inst)] eq "tree"} {
            lappend frontier {*}$::outputs($view,$load_inst)
          } else {
            lappend next {*}$::outputs($view,$load_inst)
          }
        }
      }
    }
    if {[dict size $found] > 0} {
      set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $found]]
      return "logic to [lindex $ranked 0]"
    }
    set frontier $next
  }
  return "logic to no register within $::logic_depth levels"
}

proc root_group {view root} {
  if {[info exists ::root_groups($view,$root)]} {
    return $::root_groups($view,$root)
  }
  lassign $root type inst pin
  if {$type eq "port"} {
    set group [bus_name $inst]
  } elseif {$type eq "undriven"} {
    set group "undriven nets"
  } else {
    switch [master_kind $::master_of($view,$inst)] {
      register - clock_gate - tree { set group [bus_name $inst] }
      sram - block { set group "[bus_name $inst]/[bus_name $pin]" }
      tie { set group "tie cells" }
      default { set group [logic_target $view $inst] }
    }
  }
  set ::root_groups($view,$root) $group
}

proc cell_group {view inst} {
  if {[master_kind $::master_of($view,$inst)] eq "tree"} {
    return [root_group $view [tree_root $view $inst]]
  }
  root_group $view [list cell $inst ""]
}

# A hold cell counts as an SRAM hold delay when its output reaches an SRAM
# pin through buffers and delay cells alone.
proc reaches_sram {inst} {
  set frontier $::outputs(L,$inst)
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen $net] || ![info exists ::loads(L,$net)]} {
        continue
      }
      dict set seen $net 1
      foreach load $::loads(L,$net) {
        lassign $load type load_inst
        if {$type ne "cell"} {
          continue
        }
        set kind [master_kind $::master_of(L,$load_inst)]
        if {$kind eq "sram"} {
          return 1
        }
        if {$kind eq "tree" && [info exists ::outputs(L,$load_inst)]} {
          lappend next {*}$::outputs(L,$load_inst)
        }
      }
    }
    set frontier $next
  }
  return 0
}

proc count_cause {cause cells area} {
  incr ::cause_count($cause) $cells
  incr ::cause_area($cause) $area
}

proc count_group {view inst cause column amount} {
  if {![dict exists $::group_columns $cause]} {
    return
  }
  set table [expr {$cause eq "clock" ? "::clock_groups" : "::groups"}]
  set group [cell_group $view $inst]
  if {![dict exists [set $table] $group]} {
    dict set $table $group {added 0 removed 0 resized 0 area 0 repair 0 hold 0 clock 0 port 0}
  }
  dict with $table $group {
    incr $column
    incr area $amount
    incr [dict get $::group_columns $cause] $amount
  }
}

# CELLS BY CAUSE
set groups [dict create]
set clock_groups [dict create]
set synthesized_area 0
set synthesized_block_area 0
foreach name $synthesized_names {
  set area [area_of $master_of(S,$name)]
  incr synthesized_area $area
  if {[master_kind $master_of(S,$name)] in {sram block}} {
    incr synthesized_block_area $area
  }
}

set layout_area 0
set layout_block_area 0
set kept 0
set unexplained_names {}
foreach name $layout_names {
  set master $master_of(L,$name)
  set kind [master_kind $master]
  set area [area_of $master]
  incr layout_area $area
  if {$kind in {sram block}} {
    incr layout_block_area $area
  }

  # Kept synthesized cells
  if {[info exists master_of(S,$name)]} {
    incr kept
    set original $master_of(S,$name)
    if {$original eq $master} {
      continue
    }
    set resize [expr {$area - [area_of $original]}]
    if {[regexp {^sg13g2_(df.*)$} $original -> twin] && [string match sg13g2_sdf* $master]} {
      set twin sg13g2_s$twin
      set swap [expr {[area_of $twin] - [area_of $original]}]
      count_cause scan_swap 1 $swap
      set resize [expr {$area - [area_of $twin]}]
      if {$twin eq $master} {
        continue
      }
    }
    count_cause repair_resize 1 $resize
    count_group L $name repair_resize resized $resize
    continue
  }

  # Added cells
  set cause unexplained
  switch $kind {
    antenna { set cause antenna }
    tie { set cause tie_added }
    default {
      foreach {pattern name_cause} $name_causes {
        if {[string match $pattern $name]} {
          set cause $name_cause
          break
        }
      }
    }
  }
  if {$cause eq "repair_buffer" && $kind ne "tree"} {
    set cause repair_logic
  }
  if {$cause eq "hold" && [reaches_sram $name]} {
    set cause sram_hold
  }
  if {$cause eq "unexplained"} {
    lappend unexplained_names "$name ($master)"
  }
  count_cause $cause 1 $area
  count_group L $name $cause added $area
}
if {$kept < [llength $synthesized_names] / 2} {
  utl::error FLW 957 "layout cells: only $kept of [llength $synthesized_names] synthesized cells are in the\
    database, so the netlist is not the one that it was built from"
}

# Removed synthesized cells
foreach name $synthesized_names {
  if {[info exists master_of(L,$name)]} {
    continue
  }
  set master $master_of(S,$name)
  set area [expr {-[area_of $master]}]
  switch [master_kind $master] {
    tree { set cause repair_unbuffer }
    logic { set cause repair_unlogic }
    tie { set cause tie_removed }
    default {
      set cause unexplained
      lappend unexplained_names "$name ($master, removed)"
    }
  }
  count_cause $cause -1 $area
  count_group S $name $cause removed $area
}

# REPORT
set difference [expr {$layout_area - $synthesized_area}]
set explained 0
foreach {cause family label} $causes {
  if {$cause ne "unexplained"} {
    incr explained $cause_area($cause)
  }
}
set remainder [expr {$difference - $explained}]
if {$remainder != $cause_area(unexplained)} {
  utl::error FLW 958 "layout cells: the causes miss [um2 [expr {$remainder - $cause_area(unexplained)}]] um2\
    that no cell accounts for"
}
set remainder_share [expr {$difference == 0 ? ($remainder == 0 ? 0.0 : 1.0) : abs(double($remainder) / $difference)}]

proc ranked_rows {table} {
  set rows {}
  dict for {group values} $table {
    lappend rows [list $group $values [dict get $values area]]
  }
  lsort -integer -decreasing -index 2 [lsort -index 0 $rows]
}

proc name_width {rows} {
  set width 20
  foreach row $rows {
    set width [expr {max($width, [string length [lindex $row 0]])}]
  }
  return $width
}

set report [open $::env(REPORT_FILE) w]
puts $report "Layout cells of [$block getName] by cause"
puts $report "database $odb_file"
puts $report "netlist  $netlist_file"
puts $report "$kept of [llength $synthesized_names] synthesized cells kept their names in the layout."
puts $report ""
puts $report "CAUSES"
puts $report [format "%-10s %-42s %8s %14s" family cause cells "area (um2)"]
foreach {cause family label} $causes {
  puts $report [format "%-10s %-42s %8d %+14.2f" $family $label $cause_count($cause) [um2 $cause_area($cause)]]
}
puts $report [format "%-10s %-42s %8d %14.2f" fill "fill, tap and decap (not logic)" $fill_count [um2 $fill_area]]
if {[llength $unexplained_names] > 0} {
  puts $report "cells of no known cause, first [expr {min(20, [llength $unexplained_names])}]:"
  foreach name [lrange $unexplained_names 0 19] {
    puts $report "  $name"
  }
}
puts $report ""

puts $report "TOTALS"
puts $report [format "%-53s %8d %14.2f   blocks %.2f, standard cells %.2f" "synthesized cell area" \
  [llength $synthesized_names] [um2 $synthesized_area] [um2 $synthesized_block_area] \
  [um2 [expr {$synthesized_area - $synthesized_block_area}]]]
puts $report [format "%-53s %8d %14.2f   blocks %.2f, standard cells %.2f" "layout cell area without fill" \
  [llength $layout_names] [um2 $layout_area] [um2 $layout_block_area] [um2 [expr {$layout_area - $layout_block_area}]]]
puts $report [format "%-53s %8s %+14.2f" "difference" "" [um2 $difference]]
puts $report [format "%-53s %8s %+14.2f" "explained by the causes above" "" [um2 $explained]]
puts $report [format "%-53s %8s %+14.2f   %.3f%% of the difference, limit %.1f%%" "unexplained remainder" "" \
  [um2 $remainder] [expr {100 * $remainder_share}] [expr {100 * $remainder_limit}]]
set shares {}
dict for {family members} $families {
  set sum 0
  foreach member $members {
    incr sum $cause_area($member)
  }
  lappend shares [format "%s %+.2f" $family [um2 $sum]]
}
puts $report [format "totals: synthesized %.2f um2, layout %.2f um2 without fill, difference %+.2f um2 = %s" \
  [um2 $synthesized_area] [um2 $layout_area] [um2 $difference] [join $shares ", "]]
puts $report ""

set rows [ranked_rows $groups]
set width [name_width [lrange $rows 0 [expr {$group_rows - 1}]]]
puts $report "GROUPS BY THE DRIVER OF THEIR BUFFER TREE ([llength $rows] groups, top $group_rows by area)"
puts $report "Repair, hold and port cells, less the synthesized cells that repair removed, in um2. Port counts the"
puts $report "scan chain buffers too. Resized counts the synthesized cells that changed size."
puts $report [format "%-*s %6s %7s %7s %11s %10s %10s %10s" $width group added removed resized area repair hold port]
set total 0
foreach row $rows {
  incr total [lindex $row 2]
}
foreach row [lrange $rows 0 [expr {$group_rows - 1}]] {
  lassign $row group values
  dict with values {
    puts $report [format "%-*s %6d %7d %7d %+11.2f %+10.2f %+10.2f %+10.2f" $width $group $added $removed \
      $resized [um2 $area] [um2 $repair] [um2 $hold] [um2 $port]]
  }
}
puts $report [format "%-*s %6s %7s %7s %+11.2f" $width "all [llength $rows] groups" "" "" "" [um2 $total]]
puts $report ""

set rows [ranked_rows $clock_groups]
set width [name_width [lrange $rows 0 [expr {$clock_rows - 1}]]]
puts $report "CLOCK TREE BY ROOT ([llength $rows] roots, top $clock_rows by area)"
puts $report [format "%-*s %6s %11s" $width root cells area]
set total 0
foreach row $rows {
  incr total [lindex $row 2]
}
foreach row [lrange $rows 0 [expr {$clock_rows - 1}]] {
  lassign $row group values
  puts $report [format "%-*s %6d %+11.2f" $width $group [dict get $values added] [um2 [dict get $values area]]]
}
puts $report [format "%-*s %6s %+11.2f" $width "all [llength $rows] roots" "" [um2 $total]]
close $report

utl::info FLW 959 "layout cells: [$block getName], difference [format %+.2f [um2 $difference]] um2,\
  remainder [format %+.2f [um2 $remainder]] um2, [expr {([clock milliseconds] - $start) / 1000.0}] s,\
  report in $::env(REPORT_FILE)"
if {$remainder_share > $remainder_limit} {
  utl::error FLW 958 "layout cells: [format %+.2f [um2 $remainder]] um2 of the difference has no known cause,\
    [format %.2f [expr {100 * $remainder_share}]]% against the limit of [expr {100 * $remainder_limit}]%"
}
