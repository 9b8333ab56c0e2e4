# Gmundena-RRA flow settings, read by OpenROAD-flow-scripts

# Design
export DESIGN_NAME = gmundena_rra
export DESIGN_NICKNAME = gmundena_rra
export PLATFORM = asap7
export VERILOG_FILES = $(FLOW_RTL)
export SDC_FILE = constraints/func.sdc
export NUM_CORES = 14

# SRAM macros, typical-only views
SRAM_MACROS = fakeram_256x128 fakeram7_256x32 fakeram7_64x256 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Synthesis
# Flat and mapped at the slow corner for 960 MHz. The stock adder map and a
# single Vt miss the period on this kit, so adders are left to ABC and all
# three Vts are offered. LVT comes first and gives the flops and clock
# buffers, and SLVT stays near 10% of the instances.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1041

# Every array in the RTL is a register file, some written through a clock
# gate per word, which memory_map leaves unmapped. All SRAMs are macros, so
# no memory is inferred.
export SYNTH_SLANG_ARGS = --no-implicit-memories

# Floorplan
# The outline is fixed since RTL freeze (flow/floorplan.tcl): 4,675 sites by
# 584 rows, what 54% utilization of the frozen scan netlist gave. Placement
# changes the cell area by about 1%, so the placed design lands near 54% and
# the clock tree and hold buffers come on top.
export FLOW_UTILIZATION = 54
export FLOW_CORE_SITES = 4675
export FLOW_CORE_ROWS = 584
export FLOW_PLACE_GROWTH = 1.01
export FLOW_CORE_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/supply_pins.tcl

# Pins and placement
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = flow/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl

# Placement repair: the test inputs get buffer trees (flow/test_inputs.tcl),
# and repair_design aims 15% under Liberty's slew limit, since routed nets
# came out up to 0.354 ns against the 0.32 ns limit in run r09.
export PRE_RESIZE_TCL = flow/resize_prepare.tcl
export POST_RESIZE_TCL = flow/resize_finish.tcl
export SLEW_MARGIN = 15
export POST_GLOBAL_PLACE_TCL = flow/strips.tcl
export POST_DETAIL_PLACE_TCL = flow/place_repair.tcl
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Corners
# Repair works at both corners, with the SRAMs' typical views in each.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Parasitics, with clock wires estimated on M5
export LAYER_PARASITICS_FILE = flow/parasitics.tcl

# Clock tree
# Timing repair waits until flow/clock_tree.tcl has hung the SRAMs on the
# register trees, set the insertion delays and read the constraints again
# against the built tree. SDC_FILE is gone by then, so the path goes under a
# name of its own. The tree is built from SLVT buffers, because with LVT ones
# clk_core's registers sat at 411 ps against the 350 ps target.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL = flow/cts_prepare.tcl
export POST_CTS_TCL = flow/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = constraints/func.sdc
# Insertion targets are met on the extracted database. The tree stage's
# estimate reads each tree slower than the extraction by these amounts in
# ps (run r11), so it tunes the head chains to the targets plus them.
export TREE_EXTRACTION_GAP = clk_core 17.2 clk_d2 43.8 clk_d4 29.1
export HOLD_SLACK_MARGIN = 5

# Routing
# ASAP7's technology LEF has no antenna rules, so antenna repair finds
# nothing, while each check_antennas took over 30 minutes in run r09 (36 on
# the global-route wires, and as long after detailed routing). The repair
# is skipped at both stages, and flow/route_finish.tcl replaces the check
# that ends detailed routing (about 50 minutes in run r09) with a note in
# drt_antennas.log. Sign-off's antenna check judges the layout.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = flow/route_finish.tcl
export POST_GLOBAL_ROUTE_TCL = flow/global_route_repair.tcl

# Final report
export PRE_FINAL_REPORT_TCL = flow/final_prepare.tcl
