# CORNERS
# The port budgets count from a register clock pin near the mean arrival of
# its clock. With every corner loaded, one pin is chosen that serves all three.
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(MODE_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB_FILE)
foreach corner $corners {
  read_spef -corner $corner $::env(MODE_SPEF_$corner)
}

# CONSTRAINTS OF ONE MODE
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
set written $::env(MODE_SDC_FILE).part
write_sdc -digits 4 $written

# The writer names the slow library in every set_driving_cell, which would
# hold the fast corner to the slow driver. Without -library each corner takes
# the cell from its own library.
set channel [open $written r]
set text [read $channel]
close $channel
set count [regsub -all -- {-library \S+ } $text {} text]
if {$count == 0} {
  utl::error FLW 990 "mode constraints: no set_driving_cell with -library in $written"
}
set channel [open $::env(MODE_SDC_FILE) w]
puts -nonewline $channel $text
close $channel
file delete $written
