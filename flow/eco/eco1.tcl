# INPUTS
foreach name {ECO_START_ODB ECO_START_SDC ECO_PATCH_TCL ECO_OUT TIMING_SLOW_LIBS TIMING_FAST_LIBS KIT_RC FILL_CELLS
              ECO_SCAN_ENABLE ECO_REPORT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 950 "ECO: $name is not set"
  }
}
source $::env(PROJECT_ROOT)/flow/eco/edit.tcl
source $::env(PROJECT_ROOT)/flow/eco/steps.tcl
file mkdir $::env(ECO_OUT) $::env(ECO_REPORT_DIR)

# DESIGN
define_corners slow fast
foreach lib $::env(TIMING_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TIMING_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_START_SDC)
set_propagated_clock [all_clocks]
source $::env(KIT_RC)
set eco_block [ord::get_db_block]
set eco_added {}
set eco_removed {}

# The routes of every net that the edits below touch are updated when the
# session closes, before detailed routing.
global_route -start_incremental

# FUNCTIONAL PATCH
# Fillers go first, since new cells need their sites. They are laid again
# after routing.
remove_fillers
eco_snapshot_placement $eco_block
eco_snapshot_arrivals $eco_block
source $::env(ECO_PATCH_TCL)
eco_report "patch" "[llength $eco_added] cells added, [llength $eco_removed] removed"
write_db $::env(ECO_OUT)/eco_1_patch.odb

# PLACEMENT
# Every cell of 1.0 is locked, so that legalization moves only new cells.
eco_place_near_pins $eco_added
eco_legalize $eco_block $eco_added
write_db $::env(ECO_OUT)/eco_2_place.odb

# SCAN
eco_scan_stitch $eco_block [eco_new_registers] $::env(ECO_SCAN_ENABLE)

# CLOCK
set eco_clock_report $::env(ECO_REPORT_DIR)/clock_branches.txt
eco_clock_step $eco_block [eco_new_registers] [eco_new_clock_gates] 8
eco_legalize $eco_block $eco_added
estimate_parasitics -placement
eco_report_branches $eco_block $eco_clock_report
write_db $::env(ECO_OUT)/eco_3_clock.odb

# REPAIR
# Only the nets that the ECO touched may take buffers or new sizes.
eco_touch_only $eco_block
# The margins keep the new paths at about 1.0's worst slack after routing.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.4
repair_timing -hold -hold_margin 0.1
eco_legalize $eco_block $eco_added
eco_touch_release $eco_block
write_db $::env(ECO_OUT)/eco_4_repair.odb

# ROUTING
global_route -end_incremental
detailed_route -verbose 1 -output_drc $::env(ECO_REPORT_DIR)/route_drc.rpt
write_db $::env(ECO_OUT)/eco_5_route.odb

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
eco_report_changes $eco_block $::env(ECO_REPORT_DIR)/changes.txt
write_db $::env(ECO_OUT)/6_1_fill.odb
