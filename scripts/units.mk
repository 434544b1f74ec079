# UNIT PROOFS
# Each unit of scripts/unit_proofs.txt is proved equal to its release 1.1
# version by the equivalence checker, once its pipeline has flushed. A
# multiplier that the checker leaves undecided passes only by its unit run.
# The case targets pass only when the bad square of their patch fails.
UNIT_EQUIV_CMD = $(PROJECT_ROOT)/tools/unit_equiv.sh
UNIT_RUN_CMD = $(PROJECT_ROOT)/tools/unit_run.sh
UNIT_DIR = $(PROJECT_ROOT)/build/units
UNIT_CASE = $(PROJECT_ROOT)/tests/cases/unit_multiplier_square_cross.patch
UNIT_CASE_UNITS = square_z square_xy
UNIT_WALL ?= 600
UNIT_SEED ?= 1

# Two lanes of two threads.
UNIT_PROOFS = SYNTH_DONT_USE="$(SYNTH_DONT_USE)" python3 scripts/unit_proofs.py \
  --equiv-cmd $(UNIT_EQUIV_CMD) --run-cmd $(UNIT_RUN_CMD) --lanes 2 --threads 2 --wall $(UNIT_WALL) --seed $(UNIT_SEED)

.PHONY: unit-proofs unit-proofs-case unit-runs unit-runs-case
unit-proofs:
	$(UNIT_PROOFS) --out $(UNIT_DIR)/proofs

unit-runs:
	$(UNIT_PROOFS) --runs --out $(UNIT_DIR)/runs

unit-proofs-case:
	mkdir -p $(UNIT_DIR)
	if $(UNIT_PROOFS) --case $(UNIT_CASE) --out $(UNIT_DIR)/proofs_case > $(UNIT_DIR)/proofs_case.log 2>&1; then \
	  cat $(UNIT_DIR)/proofs_case.log; echo "unit-proofs-case: FAIL, the proofs passed the bad square"; exit 1; \
	fi
	cat $(UNIT_DIR)/proofs_case.log
	for unit in $(UNIT_CASE_UNITS); do \
	  grep -q "^$$unit  *not equal (FAIL" $(UNIT_DIR)/proofs_case.log \
	    || { echo "unit-proofs-case: FAIL, $$unit was not found unequal"; exit 1; }; \
	done
	echo "unit-proofs-case: PASS, the proofs caught the bad square"

unit-runs-case:
	mkdir -p $(UNIT_DIR)
	if $(UNIT_PROOFS) --runs --case $(UNIT_CASE) --out $(UNIT_DIR)/runs_case > $(UNIT_DIR)/runs_case.log 2>&1; then \
	  cat $(UNIT_DIR)/runs_case.log; echo "unit-runs-case: FAIL, the unit runs passed the bad square"; exit 1; \
	fi
	cat $(UNIT_DIR)/runs_case.log
	for unit in $(UNIT_CASE_UNITS); do \
	  grep -q "^$$unit  *unit run failed (FAIL" $(UNIT_DIR)/runs_case.log \
	    || { echo "unit-runs-case: FAIL, the unit run of $$unit did not fail"; exit 1; }; \
	done
	echo "unit-runs-case: PASS, the unit runs caught the bad square"

# PAIR ARITHMETIC AGAINST RELEASE 1.1
# The pair arithmetic builds its slope squares from half squares in its own
# stage 2, where the equivalence checker found no answer, so it is run
# beside its release 1.1 version with the current units below it, every
# slope difference and 100,000 random pairs, output by output in every
# cycle. The case doubles the cross product wrongly and must fail.
UNIT_COMPARE_CMD = $(PROJECT_ROOT)/tools/unit_compare.sh
UNIT_COMPARE_CASE = $(PROJECT_ROOT)/tests/cases/unit_pair_math_cross.patch

.PHONY: unit-pair-math unit-pair-math-case
unit-pair-math:
	rm -rf $(UNIT_DIR)/pair_math
	mkdir -p $(UNIT_DIR)/pair_math
	git archive --format=tar d515000 rtl eco/eco1/rtl.patch | tar -x -C $(UNIT_DIR)/pair_math
	patch -p1 -d $(UNIT_DIR)/pair_math --batch --fuzz=0 --no-backup-if-mismatch -s < $(UNIT_DIR)/pair_math/eco/eco1/rtl.patch
	$(UNIT_COMPARE_CMD) --release $(UNIT_DIR)/pair_math/rtl --out $(UNIT_DIR)/pair_math/run --seed $(UNIT_SEED)

unit-pair-math-case: unit-pair-math
	rm -rf $(UNIT_DIR)/pair_math_case
	mkdir -p $(UNIT_DIR)/pair_math_case
	cp -r rtl $(UNIT_DIR)/pair_math_case/
	patch -p1 -d $(UNIT_DIR)/pair_math_case --batch --fuzz=0 --no-backup-if-mismatch -s < $(UNIT_COMPARE_CASE)
	$(UNIT_COMPARE_CMD) --release $(UNIT_DIR)/pair_math/rtl --rtl $(UNIT_DIR)/pair_math_case/rtl \
	  --out $(UNIT_DIR)/pair_math_case/run --seed $(UNIT_SEED); \
	status=$$?; \
	if [ $$status -eq 1 ]; then echo "unit-pair-math-case: PASS, the difference was caught"; \
	else echo "unit-pair-math-case: FAIL, exit $$status"; exit 1; fi
