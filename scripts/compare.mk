# RELEASE 1.1 COMPARISON
# Every locked bench run of the tile and of the top, on release 1.1's RTL and
# on the current RTL, compared at every port in every cycle. The case target
# passes only when the comparison reports a difference under the one-cycle
# shift of its patch. It keeps its copies apart, so that both targets can
# run at once.
COMPARE_CASE = tests/cases/compare_shift_cycle.patch
COMPARE_CASE_OUT = build/compare/case
COMPARE_CASE_LOG = $(COMPARE_CASE_OUT)/compare_shift_cycle.log

.PHONY: compare-1-1 compare-1-1-case
compare-1-1:
	python3 scripts/compare_1_1.py --jobs $(NUM_CORES)

compare-1-1-case:
	mkdir -p $(COMPARE_CASE_OUT)
	if python3 scripts/compare_1_1.py --jobs $(NUM_CORES) --case $(COMPARE_CASE) --out $(COMPARE_CASE_OUT) \
	  > $(COMPARE_CASE_LOG) 2>&1; then \
	  cat $(COMPARE_CASE_LOG); echo "compare-1-1-case: FAIL, the comparison passed the shifted RTL"; exit 1; \
	fi
	cat $(COMPARE_CASE_LOG)
	grep -q '^compare: FAIL .*: first difference at time .* port ' $(COMPARE_CASE_LOG) \
	  || (echo "compare-1-1-case: FAIL, the comparison failed without a difference"; exit 1)
	echo "compare-1-1-case: PASS, the comparison caught the shift"
