# Proofs that the surviving mutants change no output, and the datapath test
# that catches the buffer read mutant

FORMAL_DIR ?= build/formal
FORMAL_CPUS ?= 12-14
FORMAL_SBY := tests/formal/reassembly_idle.sby tests/formal/reassembly_mutant.sby tests/formal/fragments_mutant.sby

# Copies of the RTL that the proofs read, and the generated mutant copies
formal-sources:
	@mkdir -p $(FORMAL_DIR)/src
	cp rtl/rra_pkg.sv rtl/rra_reassembly_funnel.sv rtl/rra_reassembly.sv rtl/rra_reorder_fragments.sv $(FORMAL_DIR)/src/
	cp tests/formal/reassembly_miter.sv tests/formal/fragments_miter.sv $(FORMAL_DIR)/src/
	cp $(FORMAL_SBY) $(FORMAL_DIR)/
	python3 tests/formal/mutate.py --source rtl/rra_reassembly.sv --append tests/formal/reassembly_idle.svh $(FORMAL_DIR)/src/reassembly_probed_idle.sv
	python3 tests/formal/mutate.py --source rtl/rra_reassembly.sv --append tests/formal/reassembly_idle_bad.svh $(FORMAL_DIR)/src/reassembly_probed_bad.sv
	python3 tests/formal/mutate.py --mutant reassembly_idle_0 --rename rra_reassembly_mutant $(FORMAL_DIR)/src/reassembly_idle_0.sv
	python3 tests/formal/mutate.py --mutant reassembly_idle_1 --rename rra_reassembly_mutant $(FORMAL_DIR)/src/reassembly_idle_1.sv

# $(1) sby file, $(2) task, $(3) the status that sby must end with. Any
# other status fails the target, an undecided or crashed proof too.
define formal_run
	@cd $(FORMAL_DIR) && rm -rf $(basename $(1))_$(2) && \
	  start=$$(date +%s); \
	  taskset -c $(FORMAL_CPUS) sby -f $(1) $(2) > $(basename $(1))_$(2).log 2>&1; \
	  line=$$(grep -E "DONE \(" $(basename $(1))_$(2).log | tail -n 1); \
	  echo "$(basename $(1)) $(2): $${line##*] } in $$(( $$(date +%s) - start )) s"; \
	  echo "$$line" | grep -q "DONE ($(3)," || { echo "$(basename $(1)) $(2): expected $(3) ($(FORMAL_DIR)/$(basename $(1))_$(2).log)"; exit 1; }
endef

formal-mutants: formal-sources
	$(call formal_run,reassembly_idle.sby,idle,PASS)
	$(call formal_run,reassembly_mutant.sby,idle_0,PASS)
	$(call formal_run,fragments_mutant.sby,reset_1,PASS)

formal-mutants-bad: formal-sources
	$(call formal_run,reassembly_idle.sby,bad,FAIL)
	$(call formal_run,reassembly_mutant.sby,idle_1,FAIL)
	$(call formal_run,fragments_mutant.sby,reset_0,FAIL)

# The datapath bench built with current_data stuck at 1 must fail on its
# single-beat check
DATAPATH_MUTANT_SOURCES := $(subst rtl/rra_buffer_read.sv,$(FORMAL_DIR)/src/rra_buffer_read_data_1.sv,$(DATAPATH_SOURCES))

unit-datapath-mutant:
	@mkdir -p $(FORMAL_DIR)/src
	python3 tests/formal/mutate.py --mutant buffer_read_data_1 $(FORMAL_DIR)/src/rra_buffer_read_data_1.sv
	taskset -c $(FORMAL_CPUS) verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--x-assign unique --x-initial unique \
		--top-module tb_datapath -Mdir $(FORMAL_DIR)/datapath_mutant -o tb_datapath \
		$(DATAPATH_MUTANT_SOURCES) > $(FORMAL_DIR)/datapath_mutant.build.log 2>&1 || \
		{ tail -30 $(FORMAL_DIR)/datapath_mutant.build.log; exit 1; }
	@log=$(FORMAL_DIR)/datapath_mutant.log; \
	taskset -c $(FORMAL_CPUS) $(FORMAL_DIR)/datapath_mutant/tb_datapath +seed=$(DATAPATH_SEED) +count=$(DATAPATH_COUNT) \
	  +verilator+rand+reset+2 +verilator+seed+$(DATAPATH_SEED) > $$log 2>&1; \
	status=$$?; \
	grep -m 1 "request without data" $$log; \
	if [ $$status -eq 0 ]; then \
	  echo "unit-datapath-mutant: the mutant passed"; exit 1; \
	elif ! grep -q "request without data for a chunk of" $$log; then \
	  echo "unit-datapath-mutant: the bench failed for another reason ($$log)"; exit 1; \
	else \
	  echo "unit-datapath-mutant: the mutant failed, as it must"; \
	fi

.PHONY: formal-sources formal-mutants formal-mutants-bad unit-datapath-mutant
