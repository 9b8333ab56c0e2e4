# Sign-off of the whole level, and the hand-off views

SIGNOFF_OUT := build/signoff/gmundena_rra
FINAL_ODB := build/flow/results/asap7/gmundena_rra/base/6_final.odb

# The whole flow from a clean checkout, the sign-off command and the
# project's own checks. Every step runs; the target fails if any failed.
# Routing goes on past a failed global-route verdict here, so that the run
# always ends with a GDS to judge.
signoff:
	$(MAKE) --no-print-directory synth floorplan place cts
	$(MAKE) --no-print-directory route FLOW_ROUTE_ANYWAY=1
	$(MAKE) --no-print-directory eco final gds
	-taskset -c 0-7 signoff run signoff/gmundena_rra.toml -j 8 > build/signoff.log 2>&1; tail -40 build/signoff.log
	-$(MAKE) --no-print-directory -k own-checks
	@tail -1 build/signoff.log | grep -q "^SIGNOFF PASS" && [ -f build/own-checks.pass ]

own-checks:
	@rm -f build/own-checks.pass
	$(MAKE) --no-print-directory scan-shift-final reset-xcheck timing-reports
	@touch build/own-checks.pass

# Crossing table, sink latencies, utilization, SLVT share and instance count
timing-reports:
	@mkdir -p build/reports
	openroad -exit -no_splash -threads 8 scripts/crossing_slack.tcl > build/reports/crossing.txt
	openroad -exit -no_splash -threads 8 scripts/clock_latency.tcl > build/reports/clock_latency.txt
	openroad -exit -no_splash -threads 8 scripts/utilization.tcl > build/reports/utilization.txt
	openroad -exit -no_splash -threads 8 scripts/slvt_share.tcl > build/reports/slvt_share.txt
	openroad -exit -no_splash -threads 8 scripts/instance_count.tcl > build/reports/instance_count.txt

# GDS, LEF, Liberty at both corners, netlist, SPEF, SDC and crossing report
handoff: $(FINAL_ODB)
	@mkdir -p build/handoff
	HANDOFF_CORNER=slow openroad -exit -no_splash -threads 8 flow/handoff.tcl
	HANDOFF_CORNER=fast openroad -exit -no_splash -threads 8 flow/handoff.tcl
	cp build/flow/results/asap7/gmundena_rra/base/6_final.gds build/handoff/gmundena_rra.gds
	cp constraints/func.sdc constraints/scan_shift.sdc build/handoff/
	openroad -exit -no_splash -threads 8 scripts/crossing_slack.tcl > build/handoff/crossing.txt

.PHONY: signoff own-checks timing-reports handoff
