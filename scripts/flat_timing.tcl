# INPUTS
foreach name {PROJECT_ROOT FLAT_CORNER FLAT_LIBS FLAT_SDC FLAT_DIR TOP_RESULTS TILE_RESULTS TOP_SIGNOFF_DIR TILE_SIGNOFF_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 980 "flat timing: $name is not set"
  }
}

# Sign-off names its corners by voltage and temperature, and times setup at
# the slow one and hold at the fast one.
set corners {
  slow {signoff slow_1p08V_125C delay max check setup}
  fast {signoff fast_1p32V_m40C delay min check hold}
}
set corner $::env(FLAT_CORNER)
if {![dict exists $corners $corner]} {
  utl::error FLW 980 "flat timing: unknown corner $corner (slow or fast)"
}
set signoff_corner [dict get $corners $corner signoff]
set delay [dict get $corners $corner delay]
set check [dict get $corners $corner check]

proc short_name {file} {
  string map [list $::env(PROJECT_ROOT)/ ""] $file
}

proc require_file {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    utl::error FLW 981 "flat timing: [short_name $file] is missing or empty"
  }
}

# LEVEL SOURCES
# A sign-off run's netlist and extraction are used only when its report
# lists the level's current final DEF by the same hash. Its netlist keeps the
# antenna diodes that the flow's netlist leaves out, so the two are never mixed.
proc signoff_reason {run def} {
  set report [file join $run report.json]
  if {![file isfile $report]} {
    return "no sign-off report in [short_name $run]"
  }
  set channel [open $report r]
  set text [read $channel]
  close $channel
  set listed ""
  foreach {match path hash} [regexp -all -inline {"([^"]*6_final\.def)":\s*"([0-9a-f]{64})"} $text] {
    if {[file normalize [file join $::env(PROJECT_ROOT) $path]] eq [file normalize $def]} {
      set listed $hash
    }
  }
  if {$listed eq ""} {
    return "[short_name $report] does not list [short_name $def]"
  }
  require_file $def
  if {[lindex [exec sha256sum $def] 0] ne $listed} {
    return "[short_name $def] changed after the sign-off run"
  }
  return ""
}

proc level_files {level results run signoff_corner} {
  set def [file join $results 6_final.def]
  set reason [signoff_reason $run $def]
  set netlist [file join $run layout final.v]
  set spef [file join $run parasitics $signoff_corner.spef]
  if {$reason eq "" && [file isfile $netlist] && [file isfile $spef]} {
    utl::info FLW 982 "flat timing: $level from sign-off, [short_name $netlist] and [short_name $spef]"
    return [list $netlist $spef]
  }
  if {$reason eq ""} {
    set reason "no netlist or $signoff_corner.spef in [short_name $run]"
  }
  set netlist [file join $results 6_final.v]
  set spef [file join $results 6_final.spef]
  utl::info FLW 982 "flat timing: $level from the flow, [short_name $netlist] and [short_name $spef] ($reason)"
  return [list $netlist $spef]
}

lassign [level_files top $::env(TOP_RESULTS) $::env(TOP_SIGNOFF_DIR) $signoff_corner] top_netlist top_spef
lassign [level_files tile $::env(TILE_RESULTS) $::env(TILE_SIGNOFF_DIR) $signoff_corner] tile_netlist tile_spef
foreach file [concat $::env(FLAT_LIBS) [list $top_netlist $tile_netlist $top_spef $tile_spef $::env(FLAT_SDC)]] {
  require_file $file
}

# FLAT DESIGN
# No LEF is read, so the design links from Liberty and the tile's netlist
# takes the place of its black box.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $top_netlist
read_verilog $tile_netlist
link_design puffin_dts

set tiles [get_cells -quiet -filter "ref_name == puffin_tile" *]
if {[llength $tiles] == 0} {
  utl::error FLW 983 "flat timing: no puffin_tile instance in the top"
}
set tile_names {}
foreach tile $tiles {
  set name [get_full_name $tile]
  if {[llength [get_cells -quiet $name/*]] == 0} {
    utl::error FLW 983 "flat timing: $name is linked as an empty box"
  }
  lappend tile_names $name
}
utl::info FLW 984 "flat timing: [llength $tile_names] tiles ([join $tile_names {, }]), $signoff_corner, mode func"

# PARASITICS
proc read_parasitics {top_spef tile_spef tile_names} {
  read_spef $top_spef
  foreach name $tile_names {
    read_spef -path $name $tile_spef
  }
}
read_parasitics $top_spef $tile_spef $tile_names

# A driver whose net has no load (an unused SRAM output or input bit) has
# no wire and counts as unannotated. Every other one must have parasitics.
proc has_load {name} {
  set object [get_ports -quiet $name]
  if {[llength $object] == 0} {
    set object [get_pins -quiet $name]
  }
  if {[llength $object] != 1} {
    utl::error FLW 985 "flat timing: driver $name of the annotation report not found"
  }
  set nets [get_nets -quiet -of_objects $object]
  if {[llength $nets] == 0} {
    return 0
  }
  expr {[llength [get_pins -quiet -of_objects $nets -filter "direction == input"]]
    + [llength [get_ports -quiet -of_objects $nets -filter "direction == output"]] > 0}
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unloaded 0
set bare {}
set section ""
foreach line [split $annotation \n] {
  set text [string trim $line]
  if {$text eq ""} {
    continue
  }
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $text -> count section]} {
    continue
  }
  if {$section eq ""} {
    utl::error FLW 985 "flat timing: annotation report line not understood: $text"
  }
  if {$section eq "partially unannotated" || [has_load $text]} {
    lappend bare $text
  } else {
    incr unloaded
  }
}
if {$section eq ""} {
  utl::error FLW 985 "flat timing: annotation report not understood"
}
if {[llength $bare] > 0} {
  puts [format "FAIL parasitics: %d loaded drivers without full parasitics, such as %s" \
    [llength $bare] [join [lrange $bare 0 2] {, }]]
  utl::error FLW 986 "flat timing: [short_name $top_spef] and [short_name $tile_spef] leave nets unannotated"
}
puts "PASS parasitics: every loaded driver annotated ($unloaded unloaded drivers left bare)"

# CONSTRAINTS
# The SDC places its port delays at the mean clock arrival, which needs the
# tree and the parasitics, so it is read after them. The parasitics are read
# again afterwards, as in sign-off, because a net that the timer has already
# reduced does not take a later set_load.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# Sign-off's derates, set again so that the figures never rest on the SDC's.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
read_parasitics $top_spef $tile_spef $tile_names

# SLACK
set report_file [file join $::env(FLAT_DIR) $corner.rpt]
set report [open $report_file w]
puts $report "flat timing of puffin_dts, $signoff_corner, mode func, $check"
puts $report "top: [short_name $top_netlist], [short_name $top_spef]"
puts $report "tile: [short_name $tile_netlist], [short_name $tile_spef]"
close $report

proc worst_path {delay args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc path_summary {path} {
  format "%.3f ns, %s to %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set tile_inputs {}
set tile_outputs {}
foreach name $tile_names {
  lappend tile_inputs {*}[get_pins -filter "direction == input" $name/*]
  lappend tile_outputs {*}[get_pins -filter "direction == output" $name/*]
}
set path_sets [list \
  all {} \
  "into tiles" [list -through $tile_inputs] \
  "out of tiles" [list -through $tile_outputs]]

set failed 0
foreach {label options} $path_sets {
  set path [worst_path $delay {*}$options]
  if {$path eq ""} {
    puts "FAIL $check $label: no path found"
    set failed 1
    continue
  }
  set slack [get_property $path slack]
  set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
  if {$slack < 0} {
    set failed 1
  }
  puts "$verdict $check $label: [path_summary $path]"
  set report [open $report_file a]
  puts $report "\nWORST PATH, [string toupper $label]"
  close $report
  report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 {*}$options >> $report_file
}

# Each tile on its own, for the record only.
foreach name $tile_names {
  foreach {label pins} [list into [get_pins -filter "direction == input" $name/*] \
      "out of" [get_pins -filter "direction == output" $name/*]] {
    set path [worst_path $delay -through $pins]
    if {$path ne ""} {
      utl::info FLW 987 "flat timing: $check $label $name [path_summary $path]"
    }
  }
}

# UNCONSTRAINED ENDPOINTS
# An input port without a load is listed as an endpoint and times nothing.
# Any other unconstrained endpoint fails.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_text [sta::redirect_string_end]
set endpoints {}
set listing 0
foreach line [split $setup_text \n] {
  set text [string trim $line]
  if {$text eq ""} {
    continue
  }
  if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $text -> count]} {
    set listing 1
    continue
  }
  if {!$listing} {
    utl::error FLW 988 "flat timing: check_setup line not understood: $text"
  }
  lappend endpoints $text
}
if {$listing && [llength $endpoints] != $count} {
  utl::error FLW 988 "flat timing: check_setup counted $count unconstrained endpoints and listed [llength $endpoints]"
}
set open_inputs {}
set others {}
foreach name $endpoints {
  set port [get_ports -quiet $name]
  if {[llength $port] == 1 && [get_property $port direction] eq "input" && ![has_load $name]} {
    lappend open_inputs $name
  } else {
    lappend others $name
  }
}
if {[llength $others] > 0} {
  puts [format "FAIL unconstrained endpoints: %d, of which %d not unloaded inputs, such as %s" \
    [llength $endpoints] [llength $others] [join [lrange $others 0 2] {, }]]
  set failed 1
} else {
  puts [format "PASS unconstrained endpoints: %d, all unloaded inputs%s" [llength $endpoints] \
    [expr {[llength $open_inputs] ? " ([lindex $open_inputs 0] to [lindex $open_inputs end])" : ""}]]
}

utl::info FLW 989 "flat timing: paths in [short_name $report_file]"
if {$failed} {
  exit 1
}
