# Proofs that the surviving mutants change no output, and the datapath test
# that catches the buffer read mutant

FORMAL_DIR ?= build/formal
FORMAL_CPUS ?= 12-14
FORMAL_SBY := tests/formal/reassembly_idle.sby tests/formal/reassembly_mutant.sby tests/formal/fragments_mutant.sby \
              tests/formal/reorder_mutant.sby tests/formal/buffer_link.sby tests/formal/reassembly_reset.sby \
              tests/formal/reassembly_reset_model.sby

REORDER_FORMAL := rra_pkg.sv rra_sram_128x64.sv rra_sram_64x256.sv rra_clock_gate.sv formal_cells.sv \
                  rra_reorder_window.sv rra_reorder_sessions.sv rra_reorder_records.sv rra_reorder_release.sv \
                  rra_reorder_fragments.sv rra_reorder.sv
BUFFER_FORMAL := rra_pkg.sv rra_sram_256x128.sv rra_sram_256x32.sv rra_clock_gate.sv formal_cells.sv \
                 rra_buffer_free.sv rra_buffer_read.sv rra_buffer.sv sram_pair.sv buffer_miter.sv

# $(1) design name, $(2) read_slang options and files, $(3) top. The design
# is flattened and its gated flops are moved to enables on clk, since the
# proofs run on one clock.
define formal_flatten
	cd $(FORMAL_DIR)/src && taskset -c $(FORMAL_CPUS) yosys -q -l $(1).flat.log \
	  -p "read_slang $(2) --top $(3); prep -flatten -top $(3); opt_clean; write_rtlil $(1).flat.il" > /dev/null || \
	  { tail -20 $(FORMAL_DIR)/src/$(1).flat.log; exit 1; }
	python3 tests/formal/ungate.py $(FORMAL_DIR)/src/$(1).flat.il $(FORMAL_DIR)/src/$(1).il
endef

# $(1) design name. The tracker's mutant reads the real tracker's flops,
# apart from those that the reset difference reaches, and the model asserts
# that both copies load every shared flop alike. A bad twin shares the match
# record too, which the mutant loads differently in reset.
REORDER_KEEP := u_fragments.entry u_fragments.next_fn u_fragments.older match_record match_reassembled match_discard released

define formal_share
	cd $(FORMAL_DIR)/src && taskset -c $(FORMAL_CPUS) yosys -q -l $(1).mapped.log \
	  -p "read_rtlil $(1).il; cutpoint -blackbox; memory_map; opt_clean; write_rtlil $(1).mapped.il" > /dev/null || \
	  { tail -20 $(FORMAL_DIR)/src/$(1).mapped.log; exit 1; }
	python3 tests/formal/share.py $(addprefix --keep ,$(REORDER_KEEP)) $(FORMAL_DIR)/src/$(1).mapped.il $(FORMAL_DIR)/src/$(1).shared.il
endef

# Copies of the RTL that the proofs read, and the generated mutant copies
formal-sources:
	@mkdir -p $(FORMAL_DIR)/src
	cp rtl/rra_pkg.sv rtl/rra_reassembly_funnel.sv rtl/rra_reassembly.sv rtl/rra_reorder_fragments.sv $(FORMAL_DIR)/src/
	cp tests/formal/reassembly_miter.sv tests/formal/fragments_miter.sv $(FORMAL_DIR)/src/
	cp rtl/rra_sram_128x64.sv rtl/rra_sram_64x256.sv rtl/rra_sram_256x128.sv rtl/rra_sram_256x32.sv rtl/rra_clock_gate.sv \
	   rtl/rra_reorder_window.sv rtl/rra_reorder_sessions.sv rtl/rra_reorder_release.sv \
	   rtl/rra_buffer_free.sv rtl/rra_buffer_read.sv $(FORMAL_DIR)/src/
	cp tests/formal/formal_cells.sv tests/formal/sram_pair.sv tests/formal/reorder_miter.sv tests/formal/buffer_miter.sv \
	   tests/formal/reassembly_reset_miter.sv $(FORMAL_DIR)/src/
	cp $(FORMAL_SBY) $(FORMAL_DIR)/
	python3 tests/formal/mutate.py --source rtl/rra_reassembly.sv --append tests/formal/reassembly_idle.svh $(FORMAL_DIR)/src/reassembly_probed_idle.sv
	python3 tests/formal/mutate.py --source rtl/rra_reassembly.sv --append tests/formal/reassembly_idle_bad.svh $(FORMAL_DIR)/src/reassembly_probed_bad.sv
	python3 tests/formal/mutate.py --mutant reassembly_idle_0 --rename rra_reassembly_mutant $(FORMAL_DIR)/src/reassembly_idle_0.sv
	python3 tests/formal/mutate.py --mutant reassembly_idle_1 --rename rra_reassembly_mutant $(FORMAL_DIR)/src/reassembly_idle_1.sv
	python3 tests/formal/mutate.py --source rtl/rra_buffer.sv --no-properties $(FORMAL_DIR)/src/rra_buffer.sv
	python3 tests/formal/mutate.py --source rtl/rra_reorder.sv --no-properties $(FORMAL_DIR)/src/rra_reorder.sv
	python3 tests/formal/mutate.py --source rtl/rra_reorder_records.sv --no-properties $(FORMAL_DIR)/src/rra_reorder_records.sv
	python3 tests/formal/mutate.py --mutant reorder_reset_1 --no-properties --rename rra_reorder_mutant $(FORMAL_DIR)/src/reorder_reset_1.sv
	python3 tests/formal/mutate.py --mutant reorder_reset_0 --no-properties --rename rra_reorder_mutant $(FORMAL_DIR)/src/reorder_reset_0.sv
	$(call formal_flatten,reorder_reset_1,$(REORDER_FORMAL) reorder_reset_1.sv reorder_miter.sv,reorder_miter)
	$(call formal_flatten,reorder_reset_0,$(REORDER_FORMAL) reorder_reset_0.sv reorder_miter.sv,reorder_miter)
	$(call formal_share,reorder_reset_1)
	$(call formal_share,reorder_reset_0)
	python3 tests/formal/share.py $(addprefix --keep ,$(filter-out match_record,$(REORDER_KEEP))) \
	  $(FORMAL_DIR)/src/reorder_reset_1.mapped.il $(FORMAL_DIR)/src/reorder_match_shared.il
	$(call formal_flatten,buffer_link,$(BUFFER_FORMAL),buffer_miter)
	$(call formal_flatten,buffer_link_read_alike,-D LINK_READ_ALIKE $(BUFFER_FORMAL),buffer_miter)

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

# $(1) task of reassembly_reset_model.sby, $(2) PASS or FAIL. pdr does not
# end on this miter, but register correspondence under the miter's
# assumptions (ABC scorr -c) merges every register pair and leaves the
# property outputs constant, which the combinational check then proves.
# Only an empty, unsatisfiable property cone is a PASS, and only a
# counterexample is a FAIL.
define formal_scorr
	@cd $(FORMAL_DIR) && rm -rf reassembly_reset_model_$(1) && \
	  taskset -c $(FORMAL_CPUS) sby -f reassembly_reset_model.sby $(1) > reassembly_reset_model_$(1).log 2>&1 || \
	  { echo "reassembly_reset $(1): the AIGER model was not built"; exit 1; }; \
	  model=reassembly_reset_model_$(1)/model/design_aiger.aig; \
	  outputs=$$(yosys-abc -c "read_aiger $$model; print_stats" | sed -n 's/.*i\/o = *[0-9]*\/ *\([0-9]*\)(c= *\([0-9]*\)).*/\1 \2/p'); \
	  set -- $$outputs; [ -n "$$2" ] || { echo "reassembly_reset $(1): no outputs read from $$model"; exit 1; }; \
	  timeout 600 taskset -c $(FORMAL_CPUS) yosys-abc -c "read_aiger $$model; scorr -c; cone -O 0 -R $$(($$1 - $$2)); print_stats; dprove" \
	    > reassembly_reset_scorr_$(1).log 2>&1; \
	  if grep -q "lat = *0  and = *0 " reassembly_reset_scorr_$(1).log && grep -q "^UNSATISFIABLE" reassembly_reset_scorr_$(1).log; then \
	    verdict=PASS; elif grep -q "Networks are not equivalent" reassembly_reset_scorr_$(1).log; then verdict=FAIL; \
	  else verdict=UNDECIDED; fi; \
	  echo "reassembly_reset $(1) (scorr -c, dprove): $$verdict"; \
	  [ $$verdict = $(2) ] || { echo "reassembly_reset $(1): expected $(2) ($(FORMAL_DIR)/reassembly_reset_scorr_$(1).log)"; exit 1; }
endef

formal-mutants: formal-sources
	$(call formal_run,reassembly_idle.sby,idle,PASS)
	$(call formal_run,reassembly_mutant.sby,idle_0,PASS)
	$(call formal_run,fragments_mutant.sby,reset_1,PASS)
	$(call formal_run,reorder_mutant.sby,reset_1,PASS)
	$(call formal_run,buffer_link.sby,link,PASS)
	$(call formal_scorr,ready,PASS)

formal-mutants-bad: formal-sources
	$(call formal_run,reassembly_idle.sby,bad,FAIL)
	$(call formal_run,reassembly_mutant.sby,idle_1,FAIL)
	$(call formal_run,fragments_mutant.sby,reset_0,FAIL)
	$(call formal_run,reorder_mutant.sby,reset_0,FAIL)
	$(call formal_run,reorder_mutant.sby,match_shared,FAIL)
	$(call formal_run,buffer_link.sby,link_read_alike,FAIL)
	$(call formal_run,reassembly_reset.sby,ready_free,FAIL)
	$(call formal_scorr,ready_free,FAIL)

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
