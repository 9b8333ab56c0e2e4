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
# them can be run again on its own. The runs are pinned to fourteen cores
# at fourteen threads (NUM_CORES in flow/config.mk), which leaves one core of
# the machine's fifteen free; detailed routing at eight threads took 3 h 35 min
# in run r17.
PINNED := taskset -c 0-13
REPORT = $(PINNED) openroad -exit -no_splash -threads 14

# The sink latencies after the tree are on placement estimates, which read
# above the extracted figures that the targets hold to, so this report does
# not stop the flow; the own checks judge the final database.
cts:
	$(PINNED) $(ORFS) do-cts
	-TIMING_ODB=$(FLOW_RESULTS)/4_cts.odb $(REPORT) scripts/clock_latency.tcl

# Detailed routing starts only when global routing has no overflow and the
# verdict of flow/global_route_check.tcl is pass. FLOW_ROUTE_ANYWAY=1 skips
# the timing part of it.
route: grt droute

grt:
	$(PINNED) $(ORFS) do-grt
	cp $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt_func.odb
	@verdict=$$(cat $(FLOW_DIR)/reports/asap7/gmundena_rra/base/5_1_grt_verdict.txt); \
	echo "route: global route verdict: $$verdict"; \
	case "$$verdict" in pass*) ;; *) [ "$(FLOW_ROUTE_ANYWAY)" = 1 ] || exit 1 ;; esac
	$(MAKE) --no-print-directory shift-hold

droute:
	$(PINNED) $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Hold repair in scan shift mode on the global-route database
# (flow/shift_hold.tcl), from the functional repair's result, which the
# route target keeps as 5_1_grt_func.odb
SHIFT_HOLD_MARGIN := 2
shift-hold:
	$(PINNED) $(ORFS) run RUN_SCRIPT=flow/shift_hold.tcl RUN_LOG_NAME_STEM=5_1_shift_hold SHIFT_HOLD_MARGIN=$(SHIFT_HOLD_MARGIN)

# Last repair on the routed database, written as 5_route.odb. The router's
# result (5_3_fillcell.odb) is first judged in each mode at each corner, in
# a session of its own (flow/eco_judge.tcl); the hold judges plan a fix for
# each endpoint under the ECO hold margin, threshold-voltage swaps first and
# delay cells only where swaps are not enough. Only when a judge fails does
# flow/eco.tcl repair, in one slow-corner session: with swaps alone it keeps
# the wires, with delay cells it routes them. The result is judged again.
# Those last verdicts are reported, not enforced: sign-off's timing judges
# the final database.
ECO_REPORTS := $(FLOW_DIR)/reports/asap7/gmundena_rra/base
# The judges equal sign-off's timing to a tenth of a picosecond (run r09:
# -25.7, -5.3 and -44.5 ps both ways), so the hold plan keeps only half a
# picosecond in hand; at 2 ps, six shift-mode endpoints of run r10 within
# 2 ps of zero needed delay cells and so a new detailed route.
ECO_HOLD_MARGIN := 0.5
ECO_JUDGE = $(PINNED) $(ORFS) run RUN_SCRIPT=flow/eco_judge.tcl
ECO_CASES := func:slow func:fast scan_shift:fast scan_shift:slow
define eco_judges
	for case in $(ECO_CASES); do \
	  mode=$${case%:*}; corner=$${case#*:}; \
	  $(ECO_JUDGE) RUN_LOG_NAME_STEM=5_4_eco_$(1)_$${mode}_$${corner} ECO_MODE=$$mode CORNERS=$$corner $(2) || exit 1; \
	done
endef
eco:
	@rm -f $(ECO_REPORTS)/5_4_eco_*.txt $(FLOW_RESULTS)/5_4_eco_hold_plan.tcl $(FLOW_RESULTS)/5_4_eco_*.spef
	$(call eco_judges,judge,ECO_HOLD_PLAN=1 HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN))
	@cat $(ECO_REPORTS)/5_4_eco_judge_*.txt
	@if ! grep -q '^fail' $(ECO_REPORTS)/5_4_eco_judge_*.txt; then \
	  echo "eco: met in both modes at both corners, 5_route.odb stays as routed"; \
	  cp $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.odb; \
	else \
	  $(PINNED) $(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco CORNERS=slow $(ECO_ARGS); \
	fi
	$(call eco_judges,result,ECO_ODB=5_route.odb ECO_TAG=result)
	@cat $(ECO_REPORTS)/5_4_eco_result_*.txt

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

.PHONY: synth floorplan place check-floorplan check-floorplan-bad early ci-flow cts route grt droute shift-hold eco final gds flow-picture routed-picture clean-flow

# The whole flow, stage by stage, each only where its inputs changed
# A stage's key is the SHA-256 of the key of the stage before it, the tool
# versions, the files that every stage reads (FLOW_COMMON), its own scripts
# and its make settings. A stage whose key equals the one stored in
# build/stamps and whose database exists is kept, and its results are
# touched so that the flow's own date rules do not rebuild them; every later
# stage then chains on that key. A checkout laid anew thus restarts at the
# first stage whose inputs' content differ, not at the first with a new date.
# A failed stage leaves no key. The ECO may fail: the router's own
# 5_route.odb then stands, and the stages after it chain on a missing key.
STAMPS := build/stamps
FLOW_COMMON := flow/config.mk mk/flow.mk constraints/func.sdc constraints/scan_shift.sdc \
	flow/parasitics.tcl flow/timing_summary.tcl flow/mode_sdc.tcl flow/test_inputs.tcl
STAGE_FILES_synth = $(FLOW_RTL) flow/scan_replace.tcl
STAGE_FILES_floorplan := flow/floorplan.tcl flow/macros.tcl flow/macro_check.tcl flow/pdn.tcl \
	flow/supply_pins.tcl
STAGE_FILES_place := flow/pins.tcl flow/scan_stitch.tcl flow/resize_prepare.tcl \
	flow/resize_finish.tcl flow/strips.tcl flow/place_repair.tcl flow/constrained_check.tcl
STAGE_FILES_cts := flow/cts_prepare.tcl flow/clock_tree.tcl
STAGE_FILES_grt := flow/global_route_check.tcl flow/global_route_repair.tcl flow/shift_hold.tcl
STAGE_FILES_droute := flow/route_finish.tcl
STAGE_FILES_eco := flow/eco.tcl flow/eco_hold.tcl flow/eco_judge.tcl
STAGE_FILES_final := flow/final_prepare.tcl
STAGE_FILES_gds :=
STAGE_ARGS_grt = SHIFT_HOLD_MARGIN=$(SHIFT_HOLD_MARGIN)
STAGE_ARGS_eco = ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ARGS=$(ECO_ARGS)
STAGE_OUT_synth := 1_synth.odb
STAGE_OUT_floorplan := 2_floorplan.odb
STAGE_OUT_place := 3_place.odb
STAGE_OUT_cts := 4_cts.odb
STAGE_OUT_grt := 5_1_grt.odb
STAGE_OUT_droute := 5_3_fillcell.odb
STAGE_OUT_eco := 5_route.odb
STAGE_OUT_final := 6_final.odb
STAGE_OUT_gds := 6_final.gds
STAGE_TOUCH_synth := 1_*
STAGE_TOUCH_floorplan := 2_*
STAGE_TOUCH_place := 3_*
STAGE_TOUCH_cts := 4_*
STAGE_TOUCH_grt := 5_1_*
STAGE_TOUCH_droute := 5_2_* 5_3_* 5_route.sdc
STAGE_TOUCH_eco := 5_4_* 5_route.odb
STAGE_TOUCH_final := 6_1_* 6_final.odb 6_final.v 6_final.sdc 6_final.spef
STAGE_TOUCH_gds := 6_final.gds
TOOL_VERSIONS = openroad -version 2>&1; yosys -V 2>&1; echo "$(FLOW_HOME)"
# $(call flow_stage,STAGE,PREVIOUS,may-fail)
define flow_stage
	@sha256sum $(FLOW_COMMON) $(STAGE_FILES_$(1)) > $(STAMPS)/$(1).files
	@{ cat $(STAMPS)/$(2).key 2>/dev/null || echo "no $(2) key"; echo "$(1) $(STAGE_ARGS_$(1))"; \
	  $(TOOL_VERSIONS); cat $(STAMPS)/$(1).files; } | sha256sum | cut -c 1-64 > $(STAMPS)/$(1).want
	@if [ -f $(FLOW_RESULTS)/$(STAGE_OUT_$(1)) ] && cmp -s $(STAMPS)/$(1).want $(STAMPS)/$(1).key; then \
	  echo "flow: $(1) kept, its inputs are unchanged (key $$(cut -c 1-12 $(STAMPS)/$(1).key))"; \
	  for file in $(addprefix $(FLOW_RESULTS)/,$(STAGE_TOUCH_$(1))); do \
	    if [ -e "$$file" ]; then touch "$$file"; fi; \
	  done; \
	else \
	  rm -f $(STAMPS)/$(1).key; \
	  echo "flow: $(1) runs (key $$(cut -c 1-12 $(STAMPS)/$(1).want))"; \
	  if $(MAKE) --no-print-directory $(1); then mv $(STAMPS)/$(1).want $(STAMPS)/$(1).key; \
	  elif [ "$(3)" = may-fail ]; then echo "flow: $(1) failed, the stages after it go on"; \
	  else exit 1; fi; \
	fi
endef
flow:
	@mkdir -p $(STAMPS)
	$(call flow_stage,synth,none)
	$(call flow_stage,floorplan,synth)
	$(call flow_stage,place,floorplan)
	$(call flow_stage,cts,place)
	$(call flow_stage,grt,cts)
	$(call flow_stage,droute,grt)
	$(call flow_stage,eco,droute,may-fail)
	$(call flow_stage,final,eco)
	$(call flow_stage,gds,final)

.PHONY: flow
