# Sign-off of the whole level, and the hand-off views

SIGNOFF_OUT := build/signoff/gmundena_rra
FINAL_ODB := build/flow/results/asap7/gmundena_rra/base/6_final.odb

# The whole flow from a clean checkout, the sign-off command and the
# project's own checks. Every step runs; the target fails if any failed.
# Routing goes on past a failed global-route verdict here, and the final
# stages past a failed ECO (which leaves the router's own 5_route.odb), so
# that the run always ends with a GDS to judge. The run writes runs/signoff.csv, its
# main figures, which a later run is held to.
signoff:
	$(MAKE) --no-print-directory synth floorplan place cts
	$(MAKE) --no-print-directory route FLOW_ROUTE_ANYWAY=1
	-$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory final gds
	-taskset -c 0-7 signoff run signoff/gmundena_rra.toml -j 8 --record > build/signoff.log 2>&1; tail -40 build/signoff.log
	-$(MAKE) --no-print-directory -k own-checks
	$(MAKE) --no-print-directory handoff
	@tail -1 build/signoff.log | grep -q "^SIGNOFF PASS" && [ -f build/own-checks.pass ]

own-checks:
	@rm -f build/own-checks.pass
	$(MAKE) --no-print-directory scan-shift-final reset-xcheck timing-reports
	@touch build/own-checks.pass

# Crossing table, sink latencies, timing at each corner, utilization and
# aspect at placement (the 54% is a placement target, before the tree and
# hold buffers), SLVT share and instance count. Each script ends with its
# own verdict, and every one runs before the target fails.
REPORT_RUN = taskset -c 0-7 openroad -exit -no_splash -threads 8
timing-reports:
	@mkdir -p build/reports; failed=0; \
	$(REPORT_RUN) scripts/crossing_slack.tcl > build/reports/crossing.txt 2>&1 || failed=1; \
	$(REPORT_RUN) scripts/clock_latency.tcl > build/reports/clock_latency.txt 2>&1 || failed=1; \
	TIMING_CORNER=slow $(REPORT_RUN) scripts/timing_corner.tcl > build/reports/timing_slow.txt 2>&1 || failed=1; \
	TIMING_CORNER=fast $(REPORT_RUN) scripts/timing_corner.tcl > build/reports/timing_fast.txt 2>&1 || failed=1; \
	TIMING_ODB=$(FLOW_RESULTS)/3_place.odb $(REPORT_RUN) scripts/utilization.tcl > build/reports/utilization.txt 2>&1 || failed=1; \
	$(REPORT_RUN) scripts/slvt_share.tcl > build/reports/slvt_share.txt 2>&1 || failed=1; \
	$(REPORT_RUN) scripts/instance_count.tcl > build/reports/instance_count.txt 2>&1 || failed=1; \
	for report in build/reports/*.txt; do tail -n 1 $$report; done; \
	test $$failed = 0

# GDS, LEF, Liberty at both corners, netlist, SPEF, SDC, the crossing
# report and the sink-latency report, all from the final database
handoff: $(FINAL_ODB)
	@mkdir -p build/handoff
	HANDOFF_CORNER=slow openroad -exit -no_splash -threads 8 flow/handoff.tcl
	HANDOFF_CORNER=fast openroad -exit -no_splash -threads 8 flow/handoff.tcl
	cp build/flow/results/asap7/gmundena_rra/base/6_final.gds build/handoff/gmundena_rra.gds
	cp build/flow/results/asap7/gmundena_rra/base/6_final.spef build/handoff/gmundena_rra.spef
	cp constraints/func.sdc constraints/scan_shift.sdc build/handoff/
	HANDOFF_MODE=func openroad -exit -no_splash -threads 8 flow/handoff_sdc.tcl
	HANDOFF_MODE=scan_shift openroad -exit -no_splash -threads 8 flow/handoff_sdc.tcl
	openroad -exit -no_splash -threads 8 scripts/crossing_slack.tcl > build/handoff/crossing.txt
	openroad -exit -no_splash -threads 8 scripts/clock_latency.tcl > build/handoff/clock_latency.txt

.PHONY: signoff own-checks timing-reports handoff
