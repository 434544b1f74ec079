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

$(NETLIST): $(VERILOG_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk flow/$(LEVEL)/config.mk $(SYNTH_PARAMETER_FILE)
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
ifeq ($(VIEW_STAGE),place)
VIEW_ODB = $(RESULTS)/3_place.odb
VIEW_SPEF =
VIEW_FILES = $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib)
else
VIEW_ODB = $(RESULTS)/6_final.odb
VIEW_SPEF = $(RESULTS)/6_final.spef
VIEW_FILES = $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).gds \
  $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib)
endif

views: $(VIEW_FILES)

$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(VIEW_ODB) $(LEVEL_SDC_FILE) flow/common/write_views.tcl
	mkdir -p $(VIEWS_DIR)/logs
	SDC_MODE=views VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" \
	ODB_FILE=$(VIEW_ODB) SPEF_FILE=$(VIEW_SPEF) VIEW_LIB_FILE=$@ \
	$(LAYOUT_CMD) $(PROJECT_ROOT)/flow/common/write_views.tcl > $(VIEWS_DIR)/logs/$*.log 2>&1 \
	  || (tail -20 $(VIEWS_DIR)/logs/$*.log; exit 1)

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
.PHONY: signoff reset-x scan-shift check-floorplan equiv

# Every level from its sources to GDS, the sign-off command on each, and the
# project's own checks. The script starts each level in a make of its own with
# a clean environment, because the level settings above are exported.
signoff:
	env -i PATH="$$PATH" HOME="$$HOME" PDK_ROOT="$$PDK_ROOT" PYTHON_EXE="$$PYTHON_EXE" \
	FLOW_HOME=$(FLOW_HOME) scripts/signoff_all.sh

reset-x:
	$(RESET_X_CMD) puffin_tile
	$(RESET_X_CMD) puffin_tile --netlist build/puffin_tile/synth/puffin_tile.v
	$(RESET_X_CMD) puffin_dts
	$(RESET_X_CMD) puffin_dts --num-tiles 5
	$(RESET_X_CMD) puffin_dts --num-tiles 6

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
# What chip integration receives: the top's GDS, abstract, Liberty views per
# corner, netlist, parasitics and constraints, with the tile's abstract and
# views. Build the tile's views and the top's views first.
HANDOFF_DIR ?= $(PROJECT_ROOT)/build/handoff
.PHONY: handoff
handoff:
	test "$(LEVEL)" = puffin_dts || (echo "handoff: run with LEVEL=puffin_dts"; exit 1)
	mkdir -p $(HANDOFF_DIR)/tile
	cp $(VIEWS_DIR)/$(DESIGN_NAME).gds $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME)_*.lib $(HANDOFF_DIR)/
	cp $(RESULTS)/6_final.v $(HANDOFF_DIR)/$(DESIGN_NAME).v
	cp $(RESULTS)/6_final.spef $(HANDOFF_DIR)/$(DESIGN_NAME).spef
	cp $(PROJECT_ROOT)/constraints/$(DESIGN_NAME).sdc $(HANDOFF_DIR)/
	cp $(TILE_VIEWS)/puffin_tile.lef $(TILE_VIEWS)/puffin_tile_*.lib $(HANDOFF_DIR)/tile/
	ls -l $(HANDOFF_DIR) $(HANDOFF_DIR)/tile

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
