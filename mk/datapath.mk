# Unit bench of the clk_d2 datapath (buffer manager, reassembler, output port)

DATAPATH_DIR := build/datapath
DATAPATH_SEED ?= 1
DATAPATH_COUNT ?= 200

DATAPATH_SOURCES := \
	rtl/rra_pkg.sv \
	rtl/rra_clock_gate.sv \
	rtl/rra_sram_256x128.sv \
	rtl/rra_sram_256x32.sv \
	rtl/rra_buffer_free.sv \
	rtl/rra_buffer_read.sv \
	rtl/rra_buffer.sv \
	rtl/rra_reassembly_funnel.sv \
	rtl/rra_reassembly.sv \
	rtl/rra_output.sv \
	tests/unit/datapath/fakeram_256x128.sv \
	tests/unit/datapath/fakeram7_256x32.sv \
	tests/unit/datapath/icg_model.sv \
	tests/unit/datapath/tb_datapath.sv

$(DATAPATH_DIR)/obj/tb_datapath: $(DATAPATH_SOURCES)
	mkdir -p $(DATAPATH_DIR)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--x-assign unique --x-initial unique \
		--top-module tb_datapath -Mdir $(DATAPATH_DIR)/obj -o tb_datapath \
		$(DATAPATH_SOURCES)

unit-datapath: $(DATAPATH_DIR)/obj/tb_datapath
	$(DATAPATH_DIR)/obj/tb_datapath +seed=$(DATAPATH_SEED) +count=$(DATAPATH_COUNT) +verilator+rand+reset+2 +verilator+seed+$(DATAPATH_SEED)

.PHONY: unit-datapath
