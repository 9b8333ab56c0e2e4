# Spacing at line ends and corners of the final GDS, over the whole die
# (scripts/metal_gaps.py), and the tests of that check and of the ECO
# route's corner check

LAYOUT_CHECK_DIR := build/layoutcheck
METAL_GAPS_GDS ?= $(FLOW_RESULTS)/6_final.gds

# A missing GDS stops the script, so the check fails
metal-gaps:
	@mkdir -p build/reports
	python3 scripts/metal_gaps.py $(METAL_GAPS_GDS) build/reports/metal_gaps.txt

# Each rule 1 nm under must fail, by name, and each rule met exactly must
# pass; a gap between two placed cells counts, one inside a cell does not
METAL_GAPS_RULES := $(foreach layer,M1 M2 M3,$(foreach rule,1 2 3 4 5 6,$(layer).S.$(rule))) M8.S.1 M8.S.2 M8.S.3
metal-gaps-bad:
	@mkdir -p $(LAYOUT_CHECK_DIR)
	python3 tests/cases/metal_gaps_case.py $(LAYOUT_CHECK_DIR)/gaps_bad.gds $(LAYOUT_CHECK_DIR)/gaps_good.gds
	@if python3 scripts/metal_gaps.py $(LAYOUT_CHECK_DIR)/gaps_bad.gds $(LAYOUT_CHECK_DIR)/gaps_bad.txt > /dev/null; then \
	  echo "metal-gaps-bad: the gaps under their rules passed"; exit 1; \
	fi
	@for rule in $(METAL_GAPS_RULES); do \
	  grep -q "^  $$rule: [0-9]* gaps under the rule" $(LAYOUT_CHECK_DIR)/gaps_bad.txt || \
	    { echo "metal-gaps-bad: $$rule was not found"; exit 1; }; \
	done
	@grep -q "^  M3.S.6: 2 gaps under the rule" $(LAYOUT_CHECK_DIR)/gaps_bad.txt || \
	  { echo "metal-gaps-bad: the two M3 corner pairs were not both found"; exit 1; }
	@grep -q "^  M1.S.2: 2 gaps under the rule.* 1 with a routing shape, 1 between the kit's cells as placed" \
	  $(LAYOUT_CHECK_DIR)/gaps_bad.txt || \
	  { echo "metal-gaps-bad: the gap between two placed cells was not told apart"; exit 1; }
	@python3 scripts/metal_gaps.py $(LAYOUT_CHECK_DIR)/gaps_good.gds $(LAYOUT_CHECK_DIR)/gaps_good.txt > /dev/null || \
	  { echo "metal-gaps-bad: the gaps at their rules failed"; exit 1; }
	@grep -q "^  M1.S.2: 2 gaps inside one cell's own layout" $(LAYOUT_CHECK_DIR)/gaps_good.txt || \
	  { echo "metal-gaps-bad: the gaps inside one cell were not told apart"; exit 1; }
	@echo "metal-gaps-bad: every gap under its rule failed by name, and the gaps at their rules passed"

# The same measurement of the flow's stock ASAP7 block, gcd, built here with
# its own settings on one core; the block has no M8. The report is kept
# whatever its verdict, and a run without one fails.
STOCK_DIR := build/stock_gcd
STOCK_RESULTS := $(STOCK_DIR)/results/asap7/gcd/base
metal-gaps-stock:
	@mkdir -p $(STOCK_DIR) build/reports
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk \
	  WORK_HOME=$(abspath $(STOCK_DIR)) NUM_CORES=1
	-python3 scripts/metal_gaps.py $(STOCK_RESULTS)/6_final.gds build/reports/metal_gaps_stock.txt M1 M2 M3
	@tail -n 1 build/reports/metal_gaps_stock.txt | grep -q "^metal_gaps: "

eco-corner-case:
	python3 tests/cases/eco_corner_case.py flow/eco_route.py

.PHONY: metal-gaps metal-gaps-bad metal-gaps-stock eco-corner-case
