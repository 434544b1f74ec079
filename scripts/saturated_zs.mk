# SATURATED ZS RUN
# The top bench with random pairs whose zs saturates at either end, at
# random pair z limits, in a top of its own. The case run applies a patch to
# a copy of the RTL and passes only when the run fails on it.
SATURATED_ZS_CMD = $(PROJECT_ROOT)/tools/saturated_zs.sh
SATURATED_ZS_DIR = $(PROJECT_ROOT)/build/saturated_zs
SATURATED_ZS_SEED ?= 1
SATURATED_ZS_CASE ?= $(PROJECT_ROOT)/tests/cases/saturated_zs_window_signed.patch

.PHONY: saturated-zs saturated-zs-case
saturated-zs:
	$(SATURATED_ZS_CMD) --seed $(SATURATED_ZS_SEED) --out $(SATURATED_ZS_DIR)/run

saturated-zs-case:
	rm -rf $(SATURATED_ZS_DIR)/case_src
	mkdir -p $(SATURATED_ZS_DIR)/case_src
	cp -r rtl $(SATURATED_ZS_DIR)/case_src/
	patch -p1 -d $(SATURATED_ZS_DIR)/case_src --batch --fuzz=0 --no-backup-if-mismatch -s < $(SATURATED_ZS_CASE)
	$(SATURATED_ZS_CMD) --seed $(SATURATED_ZS_SEED) --rtl $(SATURATED_ZS_DIR)/case_src/rtl \
	  --out $(SATURATED_ZS_DIR)/case_run; \
	status=$$?; \
	if [ $$status -eq 1 ]; then echo "saturated_zs: case caught"; \
	else echo "saturated_zs: case not caught (exit $$status)"; exit 1; fi
