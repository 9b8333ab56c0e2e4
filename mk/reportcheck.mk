# The report scripts on spoiled databases from tests/cases must fail

REPORT_CHECK_DIR := build/reportcheck
REPORT_CHECK_ODB ?= $(FLOW_RESULTS)/3_place.odb
REPORT_CHECK_THREADS ?= 8

# $(1) target, $(2) script, $(3) test case, $(4) start of the FAIL line that
# the case must cause. A pass, a crash or a failure without that line fails
# the target.
define report_bad
	@mkdir -p $(REPORT_CHECK_DIR)
	@log=$(REPORT_CHECK_DIR)/$(1).log; \
	TIMING_ODB=$(REPORT_CHECK_ODB) TIMING_CASE=tests/cases/$(3) \
	  openroad -exit -no_splash -threads $(REPORT_CHECK_THREADS) scripts/$(2).tcl > $$log 2>&1; \
	status=$$?; \
	grep -E "^(FAIL|$(2):|Error)" $$log; \
	if [ $$status -eq 0 ]; then \
	  echo "$(1): the spoiled database passed"; exit 1; \
	elif ! tail -n 1 $$log | grep -q "^$(2): FAIL$$" || ! grep -q "^FAIL $(4)" $$log; then \
	  echo "$(1): the run did not fail for the expected reason ($$log)"; exit 1; \
	else \
	  echo "$(1): the spoiled database failed, as it must"; \
	fi
endef

crossing-bad:
	$(call report_bad,crossing-bad,crossing_slack,divided_clock_late_bad.tcl,clk_core>clk_d2 SS hold slack -)

clock-latency-bad:
	$(call report_bad,clock-latency-bad,clock_latency,crossing_false_path_bad.tcl,no timed path clk_core>clk_d2)

# Run r11's clk_d2 figures, with its SRAM clock pins counted in the skew
clock-latency-r11:
	@mkdir -p $(REPORT_CHECK_DIR)
	@log=$(REPORT_CHECK_DIR)/clock-latency-r11.log; \
	CLOCK_LATENCY_FIGURES=tests/cases/clock_latency_r11.txt \
	  openroad -exit -no_splash -threads 1 scripts/clock_latency.tcl > $$log 2>&1; \
	status=$$?; \
	grep -E "^(FAIL|clock_latency:|Error)" $$log; \
	if [ $$status -eq 0 ] || ! tail -n 1 $$log | grep -q "^clock_latency: FAIL$$" || \
	    ! grep -q "^FAIL clk_d2 skew 80.7 ps over 80$$" $$log; then \
	  echo "clock-latency-r11: the r11 figures did not fail on clk_d2 skew ($$log)"; exit 1; \
	else \
	  echo "clock-latency-r11: the r11 figures failed on clk_d2 skew, as they must"; \
	fi

timing-corner-bad:
	$(call report_bad,timing-corner-bad,timing_corner,divided_clock_late_bad.tcl,clk_d2 hold WNS -)

utilization-bad:
	$(call report_bad,utilization-bad,utilization,utilization_bad.tcl,placed utilization)

slvt-share-bad:
	$(call report_bad,slvt-share-bad,slvt_share,slvt_share_bad.tcl,SLVT share)

instance-count-bad:
	$(call report_bad,instance-count-bad,instance_count,instance_count_bad.tcl,[0-9]* instances)

report-checks-bad: crossing-bad clock-latency-bad clock-latency-r11 timing-corner-bad utilization-bad slvt-share-bad instance-count-bad

.PHONY: crossing-bad clock-latency-bad clock-latency-r11 timing-corner-bad utilization-bad slvt-share-bad instance-count-bad report-checks-bad
