# Top-level testbench: Verilator build and runs

BENCH_DIR := build/bench
BENCH_BINARY := $(BENCH_DIR)/obj/Vrra_tb
BENCH_PERIOD := 1.041667
BENCH_RTL := rtl/rra_pkg.sv $(filter-out rtl/rra_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_SOURCES := tb/rra_tb_pkg.sv tb/rra_tb.sv
BENCH_MODELS := $(sort $(wildcard tb/macros/*.v tb/cells/*.v))
# The same runs as design.json. A run may join several cases with commas.
BENCH_RUNS := workload reorder,forced_keep,forced_gaps security,mld,rekey,group,headers,amsdu_latency \
              fragments,joiner,held,joiner_lone,room,link_rewrite errors,fcs_head,tables,control \
              ap_downlink ring resets div_sync backpressure forced timeout

# Verilator reports an elaboration-time $fatal as a warning, so it is made
# an error again to stop the build on a bad SESSIONS.
$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_MODELS)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --assert -j 4 --top-module rra_tb --timescale 1ns/1ps \
	  -Wno-fatal -Werror-USERFATAL -Wno-lint -Wno-style -Mdir $(BENCH_DIR)/obj -o Vrra_tb \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

bench-build: $(BENCH_BINARY)

# One run: its log is build/bench/NAME.log. Verilator's own report lines
# begin with "- " and follow $finish, so the verdict is the last other line.
bench-%: $(BENCH_BINARY)
	@start=$$(date +%s.%N); \
	$(BENCH_BINARY) +test=$* $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$*.log 2>&1; \
	end=$$(date +%s.%N); \
	grep -h "^FIGURE" $(BENCH_DIR)/$*.log; \
	verdict=$$(grep -v "^- " $(BENCH_DIR)/$*.log | tail -1); \
	simulated=$$(grep -o "finish at [0-9.]*[mun]*s" $(BENCH_DIR)/$*.log | cut -d" " -f3); \
	printf "%-13s %8s %6.1f s  %s\n" $* "$$simulated" $$(echo "$$end - $$start" | bc) "$$verdict"; \
	test "$$verdict" = "BENCH PASS" && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$*.log

# Every run, each to its end, then one verdict
bench: $(BENCH_BINARY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory bench-$$run || failed=1; \
	done; \
	test $$failed = 0

.PHONY: bench bench-build
