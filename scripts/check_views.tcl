# INPUTS
foreach name {CHECK_SIDE CHECK_CORNER CHECK_LIBS CHECK_DESIGN CHECK_NETLIST CHECK_SDC CHECK_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 991 "check views: $name is not set"
  }
}
set side $::env(CHECK_SIDE)
if {$side ni {reference model}} {
  utl::error FLW 991 "check views: unknown side $side"
}
set corner $::env(CHECK_CORNER)
set design $::env(CHECK_DESIGN)

# DESIGN
# The reference is the routed top from its netlist and the parasitics of
# the corner. The model side is a wrapper whose ports connect one to one to
# the view's cell.
define_corners $corner
foreach lib $::env(CHECK_LIBS) {
  read_liberty -corner $corner $lib
}
read_verilog $::env(CHECK_NETLIST)
if {$side eq "reference"} {
  link_design $design
  read_spef -corner $corner $::env(CHECK_SPEF)
} else {
  link_design ${design}_wrapper
}

set table [open $::env(CHECK_TABLE) w]

# PORTS
if {$side eq "reference"} {
  foreach port [get_ports *] {
    puts $table "port [get_full_name $port] [get_property $port direction]"
  }
} else {
  set cells [get_lib_cells -quiet */$design]
  if {[llength $cells] != 1} {
    utl::error FLW 992 "check views: [llength $cells] library cells named $design"
  }
  puts $table "library [get_full_name $cells]"
  foreach pin [get_lib_pins -of_objects $cells] {
    puts $table "port [get_name $pin] [get_property $pin direction]"
  }
}

# CONSTRAINTS
# The mode the views were written in, with the clocks undriven. A view folds
# the block's clock latency into its arcs, so a set_max_delay that ignores
# clock latency cannot be applied to it. Both sides take those bounds with the
# latency counted, and each one is listed.
set ::env(SDC_MODE) views

proc object_names {word} {
  set names {}
  foreach object $word {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type]} {
      return $word
    }
    lappend names [expr {$type eq "Clock" ? [get_name $object] : [get_full_name $object]}]
  }
  join $names ,
}

proc bound_with_latency {args} {
  set kept [lsearch -all -inline -not -exact $args -ignore_clock_latency]
  if {[llength $kept] != [llength $args]} {
    puts $::check_views_table "exception set_max_delay [join [lmap word $kept {object_names $word}]]"
  }
  ::check_views_set_max_delay {*}$kept
}

set ::check_views_table $table
rename set_max_delay ::check_views_set_max_delay
interp alias {} set_max_delay {} bound_with_latency
read_sdc $::env(CHECK_SDC)
interp alias {} set_max_delay {}
rename ::check_views_set_max_delay set_max_delay
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# PORT TIMING
# For each port and clock, the worst path at both ends of the window, with
# its slack, the arrival at the port and the delay of the wire next to it.
foreach port [all_inputs] {
  foreach clock [all_clocks] {
    foreach delay {max min} {
      foreach path [find_timing_paths -from $port -to $clock -path_delay $delay -group_path_count 1] {
        set points [get_property $path points]
        set edge [get_property [lindex $points 0] arrival]
        set wire [expr {[llength $points] > 1 ? [get_property [lindex $points 1] arrival] - $edge : 0.0}]
        puts $table [format "timing in %s %s %s %.6f %.6f %.6f" [get_full_name $port] \
          [get_name $clock] $delay [get_property $path slack] $edge $wire]
      }
    }
  }
}
foreach port [all_outputs] {
  foreach clock [all_clocks] {
    foreach delay {max min} {
      foreach path [find_timing_paths -from $clock -to $port -path_delay $delay -group_path_count 1] {
        set points [get_property $path points]
        set edge [get_property [lindex $points end] arrival]
        set wire [expr {[llength $points] > 1 ? $edge - [get_property [lindex $points end-1] arrival] : 0.0}]
        puts $table [format "timing out %s %s %s %.6f %.6f %.6f" [get_full_name $port] \
          [get_name $clock] $delay [get_property $path slack] $edge $wire]
      }
    }
  }
}
puts $table "end"
close $table
