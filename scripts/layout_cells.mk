# LAYOUT CELLS BY CAUSE
# The cells that layout added to the level's synthesized netlist, by cause
# and by the driver of the buffer tree that they serve, with their area from
# the cell sizes. LAYOUT_CELLS_STAGE names the saved stage (3_place, 4_cts,
# 5_route or 6_final). The report stops if a cause is missing for more than
# 0.5% of the difference in area.
LAYOUT_CELLS_STAGE ?= 6_final
LAYOUT_CELLS_ODB ?= $(RESULTS)/$(LAYOUT_CELLS_STAGE).odb
LAYOUT_CELLS_NETLIST ?= $(NETLIST)
LAYOUT_CELLS_DIR = $(PROJECT_ROOT)/build/layout_cells
LAYOUT_CELLS_FILE ?= $(LAYOUT_CELLS_DIR)/$(DESIGN_NAME)_$(LAYOUT_CELLS_STAGE).txt

.PHONY: layout-cells layout-cells-case
layout-cells:
	mkdir -p $(dir $(LAYOUT_CELLS_FILE))
	rm -f $(LAYOUT_CELLS_FILE)
	ODB_FILE=$(LAYOUT_CELLS_ODB) NETLIST_FILE=$(LAYOUT_CELLS_NETLIST) REPORT_FILE=$(LAYOUT_CELLS_FILE) \
	$(LAYOUT_CMD) $(PROJECT_ROOT)/scripts/layout_cells.tcl || { test ! -f $(LAYOUT_CELLS_FILE) || cat $(LAYOUT_CELLS_FILE); exit 1; }
	cat $(LAYOUT_CELLS_FILE)

# A netlist cut off inside an instance must stop the report (FLW-0955)
# rather than leave the cells after the cut out of it.
LAYOUT_CELLS_CASE = $(PROJECT_ROOT)/tests/cases/layout_cells_truncated.v
LAYOUT_CELLS_CASE_LOG = $(LAYOUT_CELLS_DIR)/$(DESIGN_NAME)_case_truncated.log

layout-cells-case:
	mkdir -p $(LAYOUT_CELLS_DIR)
	if ODB_FILE=$(LAYOUT_CELLS_ODB) NETLIST_FILE=$(LAYOUT_CELLS_CASE) \
	  REPORT_FILE=$(LAYOUT_CELLS_DIR)/$(DESIGN_NAME)_case_truncated.txt \
	  $(LAYOUT_CMD) $(PROJECT_ROOT)/scripts/layout_cells.tcl > $(LAYOUT_CELLS_CASE_LOG) 2>&1; then \
	  cat $(LAYOUT_CELLS_CASE_LOG); echo "layout cells: the report took a truncated netlist"; exit 1; \
	fi
	cat $(LAYOUT_CELLS_CASE_LOG)
	grep -q "FLW-0955" $(LAYOUT_CELLS_CASE_LOG)
