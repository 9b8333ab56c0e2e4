# Unit benches of the input port, parser, ring node and register bank

FRONT_BUILD := build/front
FRONT_TESTS := tests/unit/front
FRONT_VERILATOR := verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY -Irtl

FRONT_PARSER_RTL := rtl/rra_pkg.sv rtl/rra_input.sv rtl/rra_parser.sv rtl/rra_parser_header.sv \
	rtl/rra_station_table.sv rtl/rra_sram_128x64.sv rtl/rra_clock_gate.sv
FRONT_RING_RTL := rtl/rra_sync.sv rtl/rra_ring.sv rtl/rra_regs.sv
FRONT_MODELS := $(FRONT_TESTS)/fakeram7_128x64.sv $(FRONT_TESTS)/ICGx2_ASAP7_75t_R.sv

$(FRONT_BUILD)/parser.stim.hex: $(FRONT_TESTS)/frames.py
	mkdir -p $(FRONT_BUILD)
	python3 $(FRONT_TESTS)/frames.py --out $(FRONT_BUILD)

$(FRONT_BUILD)/tb_parser/Vtb_parser: $(FRONT_PARSER_RTL) $(FRONT_MODELS) $(FRONT_TESTS)/tb_parser.sv
	mkdir -p $(FRONT_BUILD)
	$(FRONT_VERILATOR) --top-module tb_parser -Mdir $(FRONT_BUILD)/tb_parser $(FRONT_PARSER_RTL) $(FRONT_MODELS) $(FRONT_TESTS)/tb_parser.sv

$(FRONT_BUILD)/tb_ring/Vtb_ring: $(FRONT_RING_RTL) $(FRONT_PARSER_RTL) $(FRONT_MODELS) $(FRONT_TESTS)/tb_ring.sv
	mkdir -p $(FRONT_BUILD)
	$(FRONT_VERILATOR) --top-module tb_ring -Mdir $(FRONT_BUILD)/tb_ring $(FRONT_PARSER_RTL) $(FRONT_RING_RTL) $(FRONT_MODELS) $(FRONT_TESTS)/tb_ring.sv

# Every run must print its PASS line, so a bench that stops early fails
unit-front: $(FRONT_BUILD)/tb_parser/Vtb_parser $(FRONT_BUILD)/tb_ring/Vtb_ring $(FRONT_BUILD)/parser.stim.hex
	$(FRONT_BUILD)/tb_parser/Vtb_parser +stim=$(FRONT_BUILD)/parser.stim.hex +expect=$(FRONT_BUILD)/parser.expect.hex | tee $(FRONT_BUILD)/parser.log
	grep -q "^PASS tb_parser" $(FRONT_BUILD)/parser.log
	$(FRONT_BUILD)/tb_parser/Vtb_parser +stim=$(FRONT_BUILD)/parser.stim.hex +expect=$(FRONT_BUILD)/parser.expect.hex +valid_rate=100 +ready_rate=100 | tee $(FRONT_BUILD)/parser_full.log
	grep -q "^PASS tb_parser" $(FRONT_BUILD)/parser_full.log
	$(FRONT_BUILD)/tb_parser/Vtb_parser +stim=$(FRONT_BUILD)/workload.stim.hex +expect=$(FRONT_BUILD)/workload.expect.hex +workload | tee $(FRONT_BUILD)/workload.log
	grep -q "^PASS tb_parser" $(FRONT_BUILD)/workload.log
	$(FRONT_BUILD)/tb_ring/Vtb_ring | tee $(FRONT_BUILD)/ring.log
	grep -q "^PASS tb_ring" $(FRONT_BUILD)/ring.log

.PHONY: unit-front
