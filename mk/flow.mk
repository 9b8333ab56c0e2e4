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

# A constraint that matches nothing fails the run
place: synth
	$(ORFS) place
	@if grep -H "STA-[0-9]*\].*not found" $(FLOW_LOGS)/*.log; then \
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

cts route final:
	@echo "$@: this stage of the flow is not written yet"; exit 1

# Picture of the placed design, build/flow/placed.png
flow-picture:
	openroad -exit -no_splash flow/picture.tcl
	klayout -zz -rd boxes=$(FLOW_DIR)/placed_boxes.txt -rd out=$(FLOW_DIR)/placed.png -r flow/picture.py

clean-flow:
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/logs $(FLOW_DIR)/objects $(FLOW_DIR)/reports

.PHONY: synth floorplan place check-floorplan check-floorplan-bad early ci-flow cts route final flow-picture clean-flow
