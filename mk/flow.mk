# Physical flow through OpenROAD-flow-scripts, output under build/flow

FLOW_DIR := build/flow
FLOW_RESULTS := $(FLOW_DIR)/results/asap7/gmundena_rra/base
FLOW_LOGS := $(FLOW_DIR)/logs/asap7/gmundena_rra/base
FLOW_RTL ?= rtl/rra_pkg.sv $(filter-out rtl/rra_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# The platform sets its own list, so this one goes on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_DIR) \
	FLOW_RTL="$(FLOW_RTL)" DONT_USE_CELLS="$(FLOW_DONT_USE)"

synth:
	$(ORFS) synth
	openroad -exit -no_splash -threads 8 flow/scan_replace.tcl

floorplan: synth
	$(ORFS) floorplan

# A constraint that matches nothing fails the run. STA-1111 is left out: it
# names the kit's fast RVT cells whose arcs differ from the slow ones.
place: synth
	$(ORFS) place
	@if grep -H "STA-[0-9]*\].*not found" $(FLOW_LOGS)/*.log | grep -v "STA-1111"; then \
	  echo "place: the constraints name objects that do not exist"; exit 1; \
	fi

# Placed design against the floorplan and scan targets
check-floorplan:
	openroad -exit -no_splash -threads 8 scripts/check_floorplan.tcl

# The same check on a placed design spoiled by tests/cases/floorplan_bad.tcl must fail
check-floorplan-bad:
	@if FLOORPLAN_CASE=tests/cases/floorplan_bad.tcl openroad -exit -no_splash -threads 8 \
	    scripts/check_floorplan.tcl; then \
	  echo "check-floorplan-bad: the spoiled floorplan passed"; exit 1; \
	else \
	  echo "check-floorplan-bad: the spoiled floorplan failed, as it must"; \
	fi

early:
	signoff run signoff/gmundena_rra.toml --early $(FLOW_RESULTS)/3_place.odb

ci-flow:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory early

# Stages after placement
# Each starts from the database that the stage before it saved, so any of
# them can be run again on its own. The runs are pinned to eight cores.
PINNED := taskset -c 0-7
REPORT = $(PINNED) openroad -exit -no_splash -threads 8

cts:
	$(PINNED) $(ORFS) do-cts
	TIMING_ODB=$(FLOW_RESULTS)/4_cts.odb $(REPORT) scripts/clock_latency.tcl

# Detailed routing starts only when global routing has no overflow and the
# verdict of flow/global_route_check.tcl is pass. FLOW_ROUTE_ANYWAY=1 skips
# the timing part of it.
route:
	$(PINNED) $(ORFS) do-grt
	@verdict=$$(cat $(FLOW_DIR)/reports/asap7/gmundena_rra/base/5_1_grt_verdict.txt); \
	echo "route: global route verdict: $$verdict"; \
	case "$$verdict" in pass*) ;; *) [ "$(FLOW_ROUTE_ANYWAY)" = 1 ] || exit 1 ;; esac
	$(PINNED) $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Last repair on the routed database, written back as 5_route.odb. The
# routed database is first judged at each corner in a session of its own,
# and the repair runs only when one of them misses.
ECO_REPORTS := $(FLOW_DIR)/reports/asap7/gmundena_rra/base
eco:
	@rm -f $(ECO_REPORTS)/5_4_eco_judge_slow.txt $(ECO_REPORTS)/5_4_eco_judge_fast.txt
	$(PINNED) $(ORFS) run RUN_SCRIPT=flow/eco_judge.tcl RUN_LOG_NAME_STEM=5_4_eco_judge_slow CORNERS=slow
	$(PINNED) $(ORFS) run RUN_SCRIPT=flow/eco_judge.tcl RUN_LOG_NAME_STEM=5_4_eco_judge_fast CORNERS=fast
	@cat $(ECO_REPORTS)/5_4_eco_judge_slow.txt $(ECO_REPORTS)/5_4_eco_judge_fast.txt
	@if [ "$$(cat $(ECO_REPORTS)/5_4_eco_judge_slow.txt $(ECO_REPORTS)/5_4_eco_judge_fast.txt | grep -c '^pass')" = 2 ]; then \
	  echo "eco: met at both corners, 5_route.odb stays as routed"; \
	else \
	  $(PINNED) $(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco; \
	fi

final:
	$(PINNED) $(ORFS) do-finish

gds:
	$(PINNED) $(ORFS) do-gds

# Picture of the placed design, build/flow/placed.png
flow-picture:
	openroad -exit -no_splash flow/picture.tcl
	klayout -zz -rd boxes=$(FLOW_DIR)/placed_boxes.txt -rd out=$(FLOW_DIR)/placed.png -r flow/picture.py

# Picture of the routed design, build/flow/routed.png
routed-picture:
	PICTURE_ODB=$(FLOW_RESULTS)/6_final.odb PICTURE_BOXES=$(FLOW_DIR)/routed_boxes.txt \
	  openroad -exit -no_splash flow/picture.tcl
	klayout -zz -rd boxes=$(FLOW_DIR)/routed_boxes.txt -rd out=$(FLOW_DIR)/routed.png -r flow/picture.py

clean-flow:
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/logs $(FLOW_DIR)/objects $(FLOW_DIR)/reports

.PHONY: synth floorplan place check-floorplan check-floorplan-bad early ci-flow cts route eco final gds flow-picture routed-picture clean-flow
