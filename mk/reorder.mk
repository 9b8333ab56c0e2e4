# Unit testbench of the reorder tracker (Verilator)

REORDER_DIR := build/reorder/unit
REORDER_SOURCES := rtl/rra_pkg.sv rtl/rra_sram_128x64.sv rtl/rra_sram_64x256.sv rtl/rra_clock_gate.sv \
                   rtl/rra_reorder_window.sv rtl/rra_reorder_sessions.sv rtl/rra_reorder_records.sv \
                   rtl/rra_reorder_release.sv rtl/rra_reorder_fragments.sv rtl/rra_reorder.sv \
                   tests/unit/reorder/reorder_models.sv tests/unit/reorder/reorder_tb.sv

reorder-unit: $(REORDER_DIR)/Vreorder_tb
	$(REORDER_DIR)/Vreorder_tb +verilator+rand+reset+2 +verilator+seed+$(or $(SEED),1) | tee $(REORDER_DIR)/run.log
	grep -q "^1 passed, 0 failed" $(REORDER_DIR)/run.log

$(REORDER_DIR)/Vreorder_tb: $(REORDER_SOURCES)
	@mkdir -p $(REORDER_DIR)
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
	  --top-module reorder_tb -Mdir $(REORDER_DIR) -o Vreorder_tb $(REORDER_SOURCES) > $(REORDER_DIR)/build.log 2>&1 || \
	  { tail -30 $(REORDER_DIR)/build.log; exit 1; }

.PHONY: reorder-unit
