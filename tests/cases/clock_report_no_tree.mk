# The placed top, which has no clock tree yet: the clock report must stop on it.
CLOCK_REPORT_ODB = $(RESULTS)/3_place.odb
CLOCK_REPORT_SDC = $(RESULTS)/3_place.sdc
CLOCK_REPORT_SPEF =
CLOCK_REPORT_FILE = $(BUILD)/clock_report_no_tree.rst
