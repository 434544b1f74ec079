LEVEL ?= puffin_tile
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow

export PROJECT_ROOT := $(CURDIR)
export FLOW_HOME
export NUM_CORES

include tools/tools.mk
include flow/$(LEVEL)/config.mk

BUILD = $(PROJECT_ROOT)/build/$(LEVEL)
SYNTH_DIR = $(BUILD)/synth
NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
RESULTS = $(BUILD)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
PLACED_DEF = $(BUILD)/$(DESIGN_NAME)_placed.def

# The flow takes the netlist as made here. Naming its synthesis results as
# old (-o) keeps it from synthesizing again.
FLOW_MAKE = $(MAKE) --no-print-directory -C $(BUILD) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(LEVEL)/config.mk \
  WORK_HOME=$(BUILD) \
  OPENROAD_EXE=$(LAYOUT_EXE) \
  NUM_CORES=$(NUM_CORES) \
  SYNTH_NETLIST_FILES=$(NETLIST) \
  SDC_MODE=flow \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place cts grt route finish def image timing views versions clean

# SYNTHESIS
synth: $(NETLIST)

# The parameters are kept in a file that changes only with them, so that a
# new NUM_TILES makes the netlist stale.
SYNTH_PARAMETER_FILE = $(SYNTH_DIR)/parameters

$(SYNTH_PARAMETER_FILE): FORCE
	mkdir -p $(SYNTH_DIR)
	echo '$(SYNTH_PARAMETERS)' | cmp -s - $@ || echo '$(SYNTH_PARAMETERS)' > $@

FORCE:

# The register clone list changes the placement, so it counts with the
# level's settings.
$(NETLIST): $(VERILOG_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk flow/$(LEVEL)/config.mk $(SYNTH_PARAMETER_FILE) \
  $(CLONE_REGISTER_FILE)
	mkdir -p $(SYNTH_DIR)
	SDC_MODE=flow \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	SYNTH_DIR=$(SYNTH_DIR) \
	SYNTH_LIB_FILES="$(TIMING_SLOW_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	TECH_LEF=$(KIT_DIR)/lef/sg13g2_tech.lef \
	SC_LEF=$(KIT_DIR)/lef/sg13g2_stdcell.lef \
	$(SYNTHESIS_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	tail -5 $(SYNTH_DIR)/synth.log

# A new netlist makes every later stage of the flow stale.
$(RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/[2-6]_*
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc

# LAYOUT STAGES
floorplan place cts grt route finish: $(RESULTS)/1_2_yosys.v
	$(FLOW_MAKE) $@

# PLACED VIEWS
def: place
	ODB_FILE=$(RESULTS)/3_place.odb DEF_FILE=$(PLACED_DEF) \
	$(LAYOUT_CMD) $(PROJECT_ROOT)/flow/common/write_def.tcl

image: def
	DEF_FILE=$(PLACED_DEF) IMAGE_FILE=$(BUILD)/$(DESIGN_NAME)_placed.png \
	TECH_LEF=$(KIT_DIR)/lef/sg13g2_tech.lef SC_LEF=$(KIT_DIR)/lef/sg13g2_stdcell.lef \
	$(PICTURE_CMD) $(PROJECT_ROOT)/flow/common/picture.tcl

timing: place
	SDC_MODE=func ODB_FILE=$(RESULTS)/3_place.odb REPORT_FILE=$(BUILD)/place_timing.txt \
	$(LAYOUT_CMD) $(PROJECT_ROOT)/flow/common/report_place.tcl
	head -17 $(BUILD)/place_timing.txt

# FANOUT REPORT
# Registers with FANOUT_MIN_LEAVES loads or more at the leaves of their
# buffer trees, with the setup slack at Q, from the placed database. The
# register copies of the level's flow are chosen from it.
FANOUT_MIN_LEAVES ?= 16
FANOUT_ODB ?= $(RESULTS)/3_place.odb

.PHONY: fanout-report
fanout-report:
	SDC_MODE=func ODB_FILE=$(FANOUT_ODB) REPORT_FILE=$(BUILD)/fanout_report.txt FANOUT_MIN_LEAVES=$(FANOUT_MIN_LEAVES) \
	$(LAYOUT_CMD) $(PROJECT_ROOT)/flow/common/fanout_report.tcl
	head -40 $(BUILD)/fanout_report.txt

# REGISTER COPIES
# The registers that the RTL copies, found by the copies' names, with the
# loads and slack at Q of each original and copy at the slow corner, from the
# routed level and its extraction. CLONE_BEFORE is the results folder of the
# same level routed without the copies, whose originals give the figures
# before. At the top, CLONE_BEFORE_TILE_VIEWS names the tile's views that
# that build used. CLONE_TABLE_FORMAT=rst prints the table for a run record.
CLONE_TABLE_ODB ?= $(RESULTS)/6_final.odb
CLONE_TABLE_SPEF ?= $(RESULTS)/6_final.spef
CLONE_TABLE_FORMAT ?= text
CLONE_TABLE_FILE ?= $(BUILD)/clone_table.txt
CLONE_BEFORE ?=
CLONE_BEFORE_TILE_VIEWS ?=
CLONE_BEFORE_SLOW_LIBS = $(if $(CLONE_BEFORE_TILE_VIEWS),$(filter-out $(TILE_SLOW_LIB),$(TIMING_SLOW_LIBS)) \
  $(CLONE_BEFORE_TILE_VIEWS)/puffin_tile_slow.lib,$(TIMING_SLOW_LIBS))
CLONE_BEFORE_FAST_LIBS = $(if $(CLONE_BEFORE_TILE_VIEWS),$(filter-out $(TILE_FAST_LIB),$(TIMING_FAST_LIBS)) \
  $(CLONE_BEFORE_TILE_VIEWS)/puffin_tile_fast.lib,$(TIMING_FAST_LIBS))

.PHONY: clone-table
clone-table:
	$(if $(CLONE_BEFORE),,$(error clone-table needs CLONE_BEFORE, the results of a routed build without the copies))
	SDC_MODE=func ODB_FILE=$(CLONE_TABLE_ODB) SPEF_FILE=$(CLONE_TABLE_SPEF) REPORT_FILE=$(BUILD)/clone_copies.txt \
	FANOUT_MIN_LEAVES=0 FANOUT_COPIES=1 \
	$(LAYOUT_CMD) $(PROJECT_ROOT)/flow/common/fanout_report.tcl
	awk '/^worst setup slack/ { exit } NR > 1 && NF == 4 && $$4 == "-" { print $$1 }' \
	  $(BUILD)/clone_copies.txt > $(BUILD)/clone_originals.txt
	SDC_MODE=func ODB_FILE=$(CLONE_BEFORE)/6_final.odb SPEF_FILE=$(CLONE_BEFORE)/6_final.spef \
	TIMING_SLOW_LIBS="$(CLONE_BEFORE_SLOW_LIBS)" TIMING_FAST_LIBS="$(CLONE_BEFORE_FAST_LIBS)" \
	REPORT_FILE=$(BUILD)/clone_before.txt FANOUT_MIN_LEAVES=0 FANOUT_REGISTER_FILE=$(BUILD)/clone_originals.txt \
	$(LAYOUT_CMD) $(PROJECT_ROOT)/flow/common/fanout_report.tcl
	python3 scripts/clone_table.py --before $(BUILD)/clone_before.txt --after $(BUILD)/clone_copies.txt \
	  --format $(CLONE_TABLE_FORMAT) > $(CLONE_TABLE_FILE)
	cat $(CLONE_TABLE_FILE)

# BLOCK VIEWS
# The abstract, the GDS and a Liberty view per corner, for the level above.
# Each corner is written in a session of its own. VIEW_STAGE=place writes the
# abstract and the timing views from the placed block instead, with estimated
# wires and ideal clocks, for checks that run before the block is routed.
VIEW_STAGE ?= final
VIEWS_DIR ?= $(BUILD)/views
VIEW_CORNERS = slow fast typical
VIEW_LIBS_slow = $(TIMING_SLOW_LIBS)
VIEW_LIBS_fast = $(TIMING_FAST_LIBS)
VIEW_LIBS_typical = $(TIMING_TYPICAL_LIBS)

# Sign-off extracts with the flow's rules and times the slow corner with 12%
# more capacitance than nominal and the fast corner with 12% less, resistance
# unchanged. Each timing view is written with the parasitics of its corner.
RC_CORNERS = max nominal min
RC_SCALE_max = 1.12
RC_SCALE_nominal = 1
RC_SCALE_min = 0.88
VIEW_RC_slow = max
VIEW_RC_fast = min
VIEW_RC_typical = nominal

ifeq ($(VIEW_STAGE),place)
VIEW_ODB = $(RESULTS)/3_place.odb
view_spef =
VIEW_FILES = $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib)
else
VIEW_ODB = $(RESULTS)/6_final.odb
view_spef = $(VIEWS_DIR)/$(DESIGN_NAME)_rc$(VIEW_RC_$(1)).spef
VIEW_FILES = $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).gds \
  $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib) \
  $(RC_CORNERS:%=$(VIEWS_DIR)/$(DESIGN_NAME)_rc%.spef)
endif

views: $(VIEW_FILES)

.SECONDEXPANSION:
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(VIEW_ODB) $(LEVEL_SDC_FILE) flow/common/write_views.tcl $$(call view_spef,$$*)
	mkdir -p $(VIEWS_DIR)/logs
	SDC_MODE=views VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" \
	ODB_FILE=$(VIEW_ODB) SPEF_FILE=$(call view_spef,$*) VIEW_LIB_FILE=$@ \
	$(LAYOUT_CMD) $(PROJECT_ROOT)/flow/common/write_views.tcl > $(VIEWS_DIR)/logs/$*.log 2>&1 \
	  || (tail -20 $(VIEWS_DIR)/logs/$*.log; exit 1)

$(VIEWS_DIR)/$(DESIGN_NAME)_rc%.spef: $(RESULTS)/6_final.spef scripts/scale_spef.py
	mkdir -p $(VIEWS_DIR)
	python3 scripts/scale_spef.py --scale $(RC_SCALE_$*) $< $@

$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(VIEW_ODB) flow/common/write_abstract.tcl
	mkdir -p $(VIEWS_DIR)/logs
	ODB_FILE=$(VIEW_ODB) VIEW_LEF_FILE=$@ \
	$(LAYOUT_CMD) $(PROJECT_ROOT)/flow/common/write_abstract.tcl > $(VIEWS_DIR)/logs/abstract.log 2>&1 \
	  || (tail -20 $(VIEWS_DIR)/logs/abstract.log; exit 1)

$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(RESULTS)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# STAGE TABLE
# Worst register-to-register path of each tile stage, from a routed layout
# and its SPEF at the slow corner in func mode.
STAGE_TABLE_ODB ?= $(RESULTS)/6_final.odb
STAGE_TABLE_SPEF ?= $(RESULTS)/6_final.spef
STAGE_TABLE_FILE ?= $(BUILD)/stage_table.rst

.PHONY: stage-table
stage-table:
	mkdir -p $(dir $(STAGE_TABLE_FILE))
	SDC_MODE=func ODB_FILE=$(STAGE_TABLE_ODB) SPEF_FILE=$(STAGE_TABLE_SPEF) REPORT_FILE=$(STAGE_TABLE_FILE) \
	TECH_LEF=$(KIT_DIR)/lef/sg13g2_tech.lef SC_LEF=$(KIT_DIR)/lef/sg13g2_stdcell.lef \
	$(LAYOUT_CMD) $(PROJECT_ROOT)/scripts/stage_table.tcl

# CLOCK TREE REPORT
# The tree of one clock by branch: buffers, levels and latency at the slow
# corner. With an empty CLOCK_REPORT_SPEF the wires of a layout before
# detailed routing are estimated, from its global route if it has one.
CLOCK_REPORT_NAME ?= clk
CLOCK_REPORT_ODB ?= $(RESULTS)/6_final.odb
CLOCK_REPORT_SDC ?= $(RESULTS)/6_final.sdc
CLOCK_REPORT_SPEF ?= $(RESULTS)/6_final.spef
CLOCK_REPORT_FILE ?= $(BUILD)/clock_report.rst

.PHONY: clock-report
clock-report:
	mkdir -p $(dir $(CLOCK_REPORT_FILE))
	CLOCK_NAME=$(CLOCK_REPORT_NAME) ODB_FILE=$(CLOCK_REPORT_ODB) TIMING_SDC_FILE=$(CLOCK_REPORT_SDC) \
	SPEF_FILE=$(CLOCK_REPORT_SPEF) REPORT_FILE=$(CLOCK_REPORT_FILE) \
	$(LAYOUT_CMD) $(PROJECT_ROOT)/flow/common/clock_report.tcl

# SIZE TABLE
# Cells, flops, clock gates and area per unit of the synthesized level, what
# drives them, and the placed cells that the level's measured ratio of placed
# to synthesized cells gives (Puffin-DTS specification, section Size and
# NUM_TILES). SIZE_FORMAT=rst prints the table for the specification.
SIZE_RATIO_puffin_tile = 22141/20880
SIZE_RATIO_puffin_dts = 54628/47171
SIZE_NETLIST ?= $(NETLIST)
SIZE_FORMAT ?= text

.PHONY: size-table
size-table: $(SIZE_NETLIST)
	python3 $(PROJECT_ROOT)/scripts/size_table.py --level $(DESIGN_NAME) --netlist $(SIZE_NETLIST) \
	  --liberty $(firstword $(TIMING_SLOW_LIBS)) $(addprefix --macro-liberty ,$(ADDITIONAL_SLOW_LIBS)) \
	  --rtl $(VERILOG_FILES) --ratio $(SIZE_RATIO_$(DESIGN_NAME)) --format $(SIZE_FORMAT)

# TOOLS
versions:
	$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)

# PROJECT CHECKS
.PHONY: signoff reset-x reset-x-cases scan-shift check-floorplan equiv

# Every level from its sources to GDS, the sign-off command on each, and the
# project's own checks. The script starts each level in a make of its own with
# a clean environment, because the level settings above are exported.
signoff:
	env -i PATH="$$PATH" HOME="$$HOME" PDK_ROOT="$$PDK_ROOT" PYTHON_EXE="$$PYTHON_EXE" \
	FLOW_HOME=$(FLOW_HOME) scripts/signoff_all.sh

# Four-state reset simulation of both levels on RTL and on the synthesized
# netlists. The access bench also makes APB accesses and offers beats after
# the release, since an unknown reset shows only at a register whose next
# value differs from its reset value. reset-x-cases passes only when each bad
# case fails.
RESET_X_NETLISTS = --netlist build/puffin_dts/synth/puffin_dts.v --netlist build/puffin_tile/synth/puffin_tile.v

reset-x:
	$(RESET_X_CMD) puffin_tile
	$(RESET_X_CMD) puffin_tile --netlist build/puffin_tile/synth/puffin_tile.v
	$(RESET_X_CMD) puffin_dts
	$(RESET_X_CMD) puffin_dts --num-tiles 5
	$(RESET_X_CMD) puffin_dts --num-tiles 6
	$(RESET_X_CMD) puffin_dts $(RESET_X_NETLISTS)
	$(RESET_X_CMD) puffin_dts --bench access
	$(RESET_X_CMD) puffin_dts --bench access $(RESET_X_NETLISTS)

reset-x-cases:
	RESET_X_CMD=$(RESET_X_CMD) scripts/reset_x_cases.sh

scan-shift:
	$(SCAN_SHIFT_CMD) $(LEVEL)

check-floorplan:
	CHECK_LEVEL=$(LEVEL) CHECK_DEF=$(PLACED_DEF) \
	$(PICTURE_CMD) $(PROJECT_ROOT)/scripts/check_floorplan.tcl

equiv:
	$(EQUIVALENCE_CMD) $(LEVEL)

# FLAT TIMING
# The routed top with each tile's routed netlist and parasitics in place of
# its view, one corner a session: setup at slow, hold at fast. Sign-off's
# netlist and extraction of a level are taken where its run matches the
# layout, else the flow's. Needs LEVEL=puffin_dts.
FLAT_DIR = $(PROJECT_ROOT)/build/flat
TILE_RESULTS ?= $(PROJECT_ROOT)/build/puffin_tile/results/$(PLATFORM)/puffin_tile/base
TOP_SIGNOFF_DIR ?= $(PROJECT_ROOT)/build/signoff/puffin_dts
TILE_SIGNOFF_DIR ?= $(PROJECT_ROOT)/build/signoff/puffin_tile
FLAT_LIBS_slow = $(filter-out $(TILE_SLOW_LIB),$(TIMING_SLOW_LIBS))
FLAT_LIBS_fast = $(filter-out $(TILE_FAST_LIB),$(TIMING_FAST_LIBS))
flat_corner = (FLAT_CORNER=$(1) FLAT_LIBS="$(FLAT_LIBS_$(1))" FLAT_SDC=$(SDC_FILE) FLAT_DIR=$(FLAT_DIR) \
  TOP_RESULTS=$(RESULTS) TILE_RESULTS=$(TILE_RESULTS) \
  TOP_SIGNOFF_DIR=$(TOP_SIGNOFF_DIR) TILE_SIGNOFF_DIR=$(TILE_SIGNOFF_DIR) \
  $(LAYOUT_CMD) $(PROJECT_ROOT)/scripts/flat_timing.tcl > $(FLAT_DIR)/$(1).log 2>&1; \
  code=$$?; grep -E '^(PASS|FAIL)|FLW-098[2479]|ERROR|^Error' $(FLAT_DIR)/$(1).log; exit $$code)

.PHONY: flat-timing
flat-timing:
	$(if $(filter puffin_dts,$(DESIGN_NAME)),,$(error flat-timing needs LEVEL=puffin_dts))
	mkdir -p $(FLAT_DIR)
	$(call flat_corner,slow); slow=$$?; $(call flat_corner,fast) && [ $$slow -eq 0 ]

# HAND-OFF
# What chip integration receives, collected in HANDOFF_DIR with a manifest of
# sizes, checksums, the commit and the layout it came from: the top's views
# (make views), its netlists with and without supplies, the constraints of
# each sign-off mode and the tile's views that the top was built on. Build the
# tile's views and the top first.
HANDOFF_DIR ?= $(PROJECT_ROOT)/build/handoff
HANDOFF_WORK = $(BUILD)/handoff
HANDOFF_MODES = func shift
HANDOFF_NETLISTS = $(HANDOFF_WORK)/$(DESIGN_NAME).v $(HANDOFF_WORK)/$(DESIGN_NAME)_power.v
HANDOFF_SDC = $(HANDOFF_MODES:%=$(HANDOFF_WORK)/$(DESIGN_NAME)_%.sdc)
HANDOFF_SPEF = $(RC_CORNERS:%=$(VIEWS_DIR)/$(DESIGN_NAME)_rc%.spef)

$(HANDOFF_NETLISTS) &: $(RESULTS)/6_final.odb flow/common/write_netlists.tcl
	mkdir -p $(HANDOFF_WORK)/logs
	ODB_FILE=$< NETLIST_FILE=$(HANDOFF_WORK)/$(DESIGN_NAME).v \
	POWER_NETLIST_FILE=$(HANDOFF_WORK)/$(DESIGN_NAME)_power.v \
	$(LAYOUT_CMD) $(PROJECT_ROOT)/flow/common/write_netlists.tcl > $(HANDOFF_WORK)/logs/netlists.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/logs/netlists.log; exit 1)

$(HANDOFF_WORK)/$(DESIGN_NAME)_%.sdc: $(RESULTS)/6_final.odb $(LEVEL_SDC_FILE) flow/common/write_mode_sdc.tcl $(HANDOFF_SPEF)
	mkdir -p $(HANDOFF_WORK)/logs
	SDC_MODE=$* ODB_FILE=$(RESULTS)/6_final.odb MODE_SDC_FILE=$@ \
	MODE_LIBS_slow="$(VIEW_LIBS_slow)" MODE_LIBS_typical="$(VIEW_LIBS_typical)" MODE_LIBS_fast="$(VIEW_LIBS_fast)" \
	MODE_SPEF_slow=$(call view_spef,slow) MODE_SPEF_typical=$(call view_spef,typical) MODE_SPEF_fast=$(call view_spef,fast) \
	$(LAYOUT_CMD) $(PROJECT_ROOT)/flow/common/write_mode_sdc.tcl > $(HANDOFF_WORK)/logs/$*_sdc.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/logs/$*_sdc.log; exit 1)

.PHONY: handoff
handoff: $(VIEW_FILES) $(HANDOFF_NETLISTS) $(HANDOFF_SDC)
	test "$(LEVEL)" = puffin_dts || (echo "handoff: run with LEVEL=puffin_dts"; exit 1)
	test "$(VIEW_STAGE)" = final || (echo "handoff: views must come from the routed top"; exit 1)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/tile
	cp $(VIEW_FILES) $(HANDOFF_NETLISTS) $(HANDOFF_SDC) $(HANDOFF_DIR)/
	cp $(TILE_LEF) $(TILE_SLOW_LIB) $(TILE_FAST_LIB) $(TILE_TYPICAL_LIB) $(HANDOFF_DIR)/tile/
	python3 scripts/handoff_manifest.py --root $(PROJECT_ROOT) --design $(DESIGN_NAME) \
	  --layout $(RESULTS) --tile-views $(TILE_VIEWS) $(HANDOFF_DIR)

# VIEW CHECK
# The hand-off's manifest, the abstract against the final DEF and the
# netlist, and each timing view against the routed top timed from its
# netlist and parasitics at the view's corner. check-views-cases runs the
# bad inputs of tests/cases, each of which must fail its part.
CHECK_VIEWS_DIR = $(BUILD)/check_views
CHECK_BLOCKED_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
CHECK_VIEWS = python3 scripts/check_views.py --handoff $(HANDOFF_DIR) --design $(DESIGN_NAME) --tile puffin_tile \
  --def $(RESULTS)/6_final.def --sdc $(LEVEL_SDC_FILE) --work $(CHECK_VIEWS_DIR) \
  --layout-cmd "$(LAYOUT_CMD)" --blocked-layers "$(CHECK_BLOCKED_LAYERS)" \
  --libs-slow "$(filter-out $(TILE_SLOW_LIB),$(TIMING_SLOW_LIBS))" \
  --libs-fast "$(filter-out $(TILE_FAST_LIB),$(TIMING_FAST_LIBS))" \
  --libs-typical "$(filter-out $(TILE_TYPICAL_LIB),$(TIMING_TYPICAL_LIBS))"

.PHONY: check-views check-views-cases
check-views:
	$(if $(filter puffin_dts,$(DESIGN_NAME)),,$(error check-views needs LEVEL=puffin_dts))
	$(CHECK_VIEWS)

check-views-cases:
	$(if $(filter puffin_dts,$(DESIGN_NAME)),,$(error check-views-cases needs LEVEL=puffin_dts))
	$(CHECK_VIEWS) $(foreach case,$(sort $(wildcard tests/cases/views_*.sed)),--case $(case))

# README PICTURE
# A small picture of a finished level at 4 um a pixel, committed as
# doc/images/LEVEL.png.
README_IMAGE_DEF ?= $(RESULTS)/6_final.def
.PHONY: readme-image
readme-image:
	mkdir -p doc/images
	DEF_FILE=$(README_IMAGE_DEF) IMAGE_FILE=$(PROJECT_ROOT)/doc/images/$(DESIGN_NAME).png IMAGE_RESOLUTION=4 \
	TECH_LEF=$(KIT_DIR)/lef/sg13g2_tech.lef SC_LEF=$(KIT_DIR)/lef/sg13g2_stdcell.lef \
	$(PICTURE_CMD) $(PROJECT_ROOT)/flow/common/picture.tcl

# PIN TABLE
# The signal pins of a routed level by edge, with layer, span and pitch, and
# its supply straps, as tables for the integration notes, from its final DEF.
PIN_TABLE_DEF ?= $(RESULTS)/6_final.def

.PHONY: pin-table
pin-table:
	python3 scripts/pin_table.py --def $(PIN_TABLE_DEF)

# CHIP GRID FEED POINTS
# Writes the sign-off's power sources for a chip grid at FEED_PITCH and checks
# the static drop of the routed top with them. The pitch is derived in the
# integration notes.
FEED_PITCH ?= 100
.PHONY: feed-points
feed-points:
	mkdir -p $(BUILD)/feed_points
	FEED_PITCH=$(FEED_PITCH) FEED_DIR=$(BUILD)/feed_points \
	SIGNOFF_CONFIG=$(PROJECT_ROOT)/signoff/$(DESIGN_NAME).toml \
	ODB_FILE=$(RESULTS)/6_final.odb FINAL_SDC_FILE=$(RESULTS)/6_final.sdc SPEF_FILE=$(RESULTS)/6_final.spef \
	TILE_REPORT=$(PROJECT_ROOT)/build/puffin_tile/logs/$(PLATFORM)/puffin_tile/base/6_report.json \
	$(LAYOUT_CMD) $(PROJECT_ROOT)/scripts/feed_points.tcl

# POWER REPORT
# Total power of the routed top at the slow, typical and fast corners, on the
# activity of the top bench's workload run that the top's sign-off writes,
# with each corner in a session of its own. The tile's views hold no power and
# its cells are not in that run, so each tile is counted as the tile's routed
# netlist, in a second session at the same corner, on the simulated activity
# of the tile's own sign-off run. The parasitics are scaled to each corner as
# for the views. The report fails without both activity files, or on one that
# names a pin the layout does not have (tests/cases/power_activity_stale.tcl).
POWER_DIR ?= $(BUILD)/power
POWER_LAYOUT ?= $(RESULTS)
POWER_TILE_LAYOUT ?= $(TILE_RESULTS)
POWER_ACTIVITY ?= $(TOP_SIGNOFF_DIR)/activity/activity.tcl
POWER_TILE_ACTIVITY ?= $(TILE_SIGNOFF_DIR)/activity/activity.tcl
POWER_CORNERS = slow typical fast
POWER_SDC_top = $(SDC_FILE)
POWER_SDC_tile = $(PROJECT_ROOT)/constraints/puffin_tile.sdc
POWER_LIBS_top = $(VIEW_LIBS_$(1))
POWER_LIBS_tile = $(firstword $(VIEW_LIBS_$(1)))
POWER_ODB_top = $(POWER_LAYOUT)/6_final.odb
POWER_ODB_tile = $(POWER_TILE_LAYOUT)/6_final.odb
POWER_SPEF_top = $(POWER_LAYOUT)/6_final.spef
POWER_SPEF_tile = $(POWER_TILE_LAYOUT)/6_final.spef

power_scale = python3 scripts/scale_spef.py --scale $(RC_SCALE_$(2)) $(POWER_SPEF_$(1)) $(POWER_DIR)/$(1)_rc$(2).spef

power_session = POWER_LEVEL=$(1) POWER_CORNER=$(2) POWER_DIR=$(POWER_DIR) POWER_ACTIVITY=$(POWER_ACTIVITY) \
  POWER_TILE_ACTIVITY=$(if $(filter tile,$(1)),$(POWER_TILE_ACTIVITY)) \
  POWER_LIBS="$(call POWER_LIBS_$(1),$(2))" POWER_SDC=$(POWER_SDC_$(1)) \
  ODB_FILE=$(POWER_ODB_$(1)) SPEF_FILE=$(POWER_DIR)/$(1)_rc$(VIEW_RC_$(2)).spef \
  $(LAYOUT_CMD) $(PROJECT_ROOT)/scripts/power_report.tcl > $(POWER_DIR)/$(2)_$(1).log 2>&1 \
  || (tail -20 $(POWER_DIR)/$(2)_$(1).log; exit 1)

.PHONY: power-report
power-report:
	$(if $(filter puffin_dts,$(DESIGN_NAME)),,$(error power-report needs LEVEL=puffin_dts))
	test -s $(POWER_ACTIVITY) || (echo "power-report: no activity file $(POWER_ACTIVITY)"; exit 1)
	test -s $(POWER_TILE_ACTIVITY) || (echo "power-report: no activity file $(POWER_TILE_ACTIVITY)"; exit 1)
	rm -rf $(POWER_DIR)
	mkdir -p $(POWER_DIR)
	$(foreach level,top tile,$(foreach rc,$(RC_CORNERS),$(call power_scale,$(level),$(rc)) && )) true
	$(foreach corner,$(POWER_CORNERS),($(call power_session,top,$(corner))) && ($(call power_session,tile,$(corner))) && ) true
	cat $(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/$(corner)_top.txt $(POWER_DIR)/$(corner)_tile.txt)

# SIX-TILE RUN
# The top bench's stall run at NUM_TILES = 6, the only tile count at which
# the loop holds in phase 15 for cut room. A monitor counts these holds and
# checks that the loop waits in each. The mutant run applies
# tests/cases/stall_room_stuck_low.patch to a copy of the RTL and must fail
# the same run. A build error, a crash or a time-out is no catch.
SIX_TILES_CMD = $(PROJECT_ROOT)/tools/six_tiles.sh
SIX_TILES_DIR = $(PROJECT_ROOT)/build/six_tiles
SIX_TILES_MUTANT = $(PROJECT_ROOT)/tests/cases/stall_room_stuck_low.patch

.PHONY: six-tiles six-tiles-mutant
six-tiles:
	$(SIX_TILES_CMD) --out $(SIX_TILES_DIR)/run

six-tiles-mutant:
	rm -rf $(SIX_TILES_DIR)/mutant_src
	mkdir -p $(SIX_TILES_DIR)/mutant_src
	cp -r rtl $(SIX_TILES_DIR)/mutant_src/
	patch -p1 -d $(SIX_TILES_DIR)/mutant_src --batch --fuzz=0 --no-backup-if-mismatch -s < $(SIX_TILES_MUTANT)
	$(SIX_TILES_CMD) --rtl $(SIX_TILES_DIR)/mutant_src/rtl --out $(SIX_TILES_DIR)/mutant_run; \
	status=$$?; \
	if [ $$status -eq 1 ]; then echo "six_tiles: mutant caught"; \
	else echo "six_tiles: mutant not caught (exit $$status)"; exit 1; fi

# WINDOW MUTANTS
# Each deliberate RTL mutant of the pair z window in
# tests/cases/window_mutant_*.patch is applied to a copy of the RTL and must
# fail a run of the top bench, and the copy without a mutant must pass. The
# bench runs through the sign-off's bench check.
WINDOW_MUTANTS_DIR ?= build/window_mutants

.PHONY: window-mutants
window-mutants:
	WINDOW_MUTANTS_DIR=$(WINDOW_MUTANTS_DIR) LANES=$(NUM_CORES) scripts/window_mutants.sh
include scripts/layout_cells.mk
include scripts/compare.mk
include scripts/saturated_zs.mk
include scripts/units.mk
