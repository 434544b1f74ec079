define_corners slow fast
foreach lib $::env(TIMING_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TIMING_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_FILE)
source $::env(KIT_RC)

# A routed database is timed with its extraction and its clock tree. The SDC
# then puts its port delays at the mean clock arrival, so it is read after
# the parasitics.
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef -corner slow $::env(SPEF_FILE)
  read_spef -corner fast $::env(SPEF_FILE)
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC_FILE)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(LEVEL_SDC_FILE)
  estimate_parasitics -placement
}

# LEAVES
# Synthesis and repair put trees of buffers and inverters on wide nets, so
# a register's fanout is counted at the leaves of its tree.
proc tree_output {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
    return 0
  }
  set output [tree_output $inst]
  expr {$output ne "NULL" && [$output getNet] ne "NULL"}
}

proc leaf_count {net} {
  set count 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[is_tree_cell $inst]} {
      incr count [leaf_count [[tree_output $inst] getNet]]
    } else {
      incr count
    }
  }
  incr count [llength [$net getBTerms]]
  return $count
}

# REGISTERS BY FANOUT
# With FANOUT_REGISTER_FILE, only the listed registers and their copies are
# reported, whatever their fanout.
set minimum_leaves $::env(FANOUT_MIN_LEAVES)
set listed {}

# RTL REGISTER COPIES
# With FANOUT_COPIES=1, only the RTL's register copies and their originals are
# reported, and each copy names its original. A copy is named after its
# original with _copy_ and a word for its loads, and keeps the original's
# indices: vertex_s0_copy_x[32] is a copy of vertex_s0[32]. The original
# stands in the copy's scope or in one that holds it, as a copy may have a
# generate block of its own.
set copies_only [expr {[info exists ::env(FANOUT_COPIES)] && $::env(FANOUT_COPIES) eq "1"}]
set originals [dict create]
if {$copies_only} {
  set by_stem [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
      set plain [string map {"\\" ""} [$inst getName]]
      dict set by_stem [regsub {\$.*$} $plain ""] $plain
    }
  }
  dict for {stem plain} $by_stem {
    if {[regexp {^(.*)_copy_[a-z]+((?:\[[0-9]+\])+)$} $stem -> base index]} {
      set scopes [lrange [split $base .] 0 end-1]
      set name [lindex [split $base .] end]
      set original ""
      for {set depth [llength $scopes]} {$depth >= 0 && $original eq ""} {incr depth -1} {
        set candidate [join [concat [lrange $scopes 0 [expr {$depth - 1}]] [list $name]] .]$index
        if {[dict exists $by_stem $candidate]} {
          set original [dict get $by_stem $candidate]
        }
      }
      if {$original eq ""} {
        utl::error FLW 927 "fanout report: no original $base$index of the copy $plain"
      }
      dict set originals $plain $original
    }
  }
  if {[dict size $originals] == 0} {
    utl::error FLW 926 "fanout report: no register copy found"
  }
  set listed [lsort -unique [concat [dict keys $originals] [dict values $originals]]]
  set minimum_leaves 0
}

if {[info exists ::env(FANOUT_REGISTER_FILE)] && $::env(FANOUT_REGISTER_FILE) ne ""} {
  set list_file [open $::env(FANOUT_REGISTER_FILE)]
  foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend listed [string map {"\\" ""} $line] [string map {"\\" ""} ${line}_clone]
    }
  }
  close $list_file
  set minimum_leaves 0
}
set rows {}
set found {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_*df* [$master getName]]} {
    continue
  }
  if {$listed ne ""} {
    set plain [string map {"\\" ""} [$inst getName]]
    if {$plain ni $listed} {
      continue
    }
    lappend found $plain
  }
  set q [$inst findITerm Q]
  if {$q eq "NULL" || [$q getNet] eq "NULL"} {
    continue
  }
  set leaves [leaf_count [$q getNet]]
  if {$leaves < $minimum_leaves} {
    continue
  }
  set pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "name == Q"]
  set plain [string map {"\\" ""} [$inst getName]]
  set copy_of [expr {[dict exists $originals $plain] ? [dict get $originals $plain] : "-"}]
  lappend rows [list $plain $leaves [get_property $pin slack_max] $copy_of]
}

set report [open $::env(REPORT_FILE) w]
foreach name $listed {
  if {$name ni $found && ![string match *_clone $name]} {
    close $report
    utl::error FLW 925 "fanout report: no register $name"
  }
}
set order [expr {$listed ne "" ? "-ascii -index 0" : "-real -index 2"}]
if {$copies_only} {
  puts $report [format "%-70s %7s %10s  %s" register leaves "Q slack" "copy of"]
  foreach row [lsort {*}$order $rows] {
    puts $report [format "%-70s %7d %10.3f  %s" {*}$row]
  }
} else {
  puts $report [format "%-70s %7s %10s" register leaves "Q slack"]
  foreach row [lsort {*}$order $rows] {
    puts $report [format "%-70s %7d %10.3f" {*}[lrange $row 0 2]]
  }
}
puts $report [format "worst setup slack, slow: %.3f ns" [sta::worst_slack -max -corner slow]]
close $report
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3 >> $::env(REPORT_FILE)
