# Spacing at line ends and corners of the final GDS, over the whole die
# (scripts/metal_gaps.py), the tests of that check and of the ECO route's
# corner check, and the technology LEF of the tip-rule trials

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

# The kit's technology LEF with the design rule manual's tip rule on M1 to
# M3 (flow/tech_lef.py), for routing trials: the flow itself routes with the
# kit's LEF. A trial passes TECH_LEF=$(abspath $(TIP_RULE_LEF)) on make's
# command line, in a build folder of its own.
KIT_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
TIP_RULE_LEF := build/tech/asap7_tech_1x_201209_tips.lef
tech-lef:
	@mkdir -p $(dir $(TIP_RULE_LEF))
	python3 flow/tech_lef.py $(KIT_TECH_LEF) $(TIP_RULE_LEF)

# The generator stops on a kit LEF that lacks one of the rules it replaces
tech-lef-bad:
	@mkdir -p $(LAYOUT_CHECK_DIR)
	@rm -f $(LAYOUT_CHECK_DIR)/tech_bad_tips.lef
	grep -v "EOLKEEPOUT 0.01825" $(KIT_TECH_LEF) > $(LAYOUT_CHECK_DIR)/tech_bad.lef
	@if python3 flow/tech_lef.py $(LAYOUT_CHECK_DIR)/tech_bad.lef $(LAYOUT_CHECK_DIR)/tech_bad_tips.lef; then \
	  echo "tech-lef-bad: a kit LEF without the M1 tip-to-tip keep-out gave a LEF"; exit 1; \
	fi
	@test ! -e $(LAYOUT_CHECK_DIR)/tech_bad_tips.lef || { echo "tech-lef-bad: a LEF was written"; exit 1; }
	@echo "tech-lef-bad: the generator stopped on the kit LEF without the M1 keep-out, as it must"

.PHONY: metal-gaps metal-gaps-bad metal-gaps-stock eco-corner-case tech-lef tech-lef-bad
