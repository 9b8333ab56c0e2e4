# The project's own checks: scan shift through every chain, four-state reset

OWNCHECK_DIR := build/owncheck
SCAN_ODB ?= $(FLOW_RESULTS)/3_place.odb
SCAN_FINAL_ODB ?= $(FLOW_RESULTS)/6_final.odb
SCAN_STITCH_LOG ?= $(FLOW_LOGS)/3_1_place_gp_skip_io.log

# Netlists written from the flow databases
$(OWNCHECK_DIR)/%.v: $(FLOW_RESULTS)/%.odb scripts/scan_netlist.tcl
	@mkdir -p $(OWNCHECK_DIR)
	SCAN_ODB=$< SCAN_NETLIST=$@ openroad -exit -no_splash -threads 4 scripts/scan_netlist.tcl

# A missing database stops the rule above, so the check fails.
scan-shift: $(OWNCHECK_DIR)/$(basename $(notdir $(SCAN_ODB))).v
	python3 scripts/scan_shift_sim.py --netlist $< --stitch-report $(SCAN_STITCH_LOG) \
	  --work $(OWNCHECK_DIR)/scan_$(basename $(notdir $(SCAN_ODB)))

scan-shift-final:
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(SCAN_FINAL_ODB)

# The placed netlist with one chain cut must fail
scan-shift-bad: $(OWNCHECK_DIR)/$(basename $(notdir $(SCAN_ODB))).v
	python3 tests/cases/scan_chain_cut.py $< $(OWNCHECK_DIR)/scan_cut.v
	@if python3 scripts/scan_shift_sim.py --netlist $(OWNCHECK_DIR)/scan_cut.v \
	    --stitch-report $(SCAN_STITCH_LOG) --work $(OWNCHECK_DIR)/scan_cut; then \
	  echo "scan-shift-bad: the cut chain passed"; exit 1; \
	else \
	  echo "scan-shift-bad: the cut chain failed, as it must"; \
	fi

.PHONY: scan-shift scan-shift-final scan-shift-bad

# Four-state reset run of the RTL in Icarus
reset-xcheck:
	python3 scripts/reset_xcheck.py --work $(OWNCHECK_DIR)/xcheck

# The same run with scan_out left undriven must fail on scan_out
reset-xcheck-bad:
	@python3 scripts/reset_xcheck.py --work $(OWNCHECK_DIR)/xcheck_bad \
	  --patch tests/cases/reset_xcheck_undriven.patch | tee $(OWNCHECK_DIR)/xcheck_bad.log; \
	if grep -q "reset xcheck: PASS" $(OWNCHECK_DIR)/xcheck_bad.log; then \
	  echo "reset-xcheck-bad: the undriven scan_out passed"; exit 1; \
	elif ! grep -q "reset xcheck: scan_out *unknown" $(OWNCHECK_DIR)/xcheck_bad.log; then \
	  echo "reset-xcheck-bad: the run did not find the undriven scan_out"; exit 1; \
	else \
	  echo "reset-xcheck-bad: the undriven scan_out failed, as it must"; \
	fi

.PHONY: reset-xcheck reset-xcheck-bad
