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

.PHONY: synth floorplan place cts route finish def image timing versions clean

# SYNTHESIS
synth: $(NETLIST)

$(NETLIST): $(VERILOG_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk flow/$(LEVEL)/config.mk
	mkdir -p $(SYNTH_DIR)
	SDC_MODE=flow \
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
floorplan place cts route finish: $(RESULTS)/1_2_yosys.v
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

# TOOLS
versions:
	$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)

# PROJECT CHECKS
.PHONY: ci reset-x scan-shift check-floorplan equiv

ci:
	scripts/ci.sh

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
