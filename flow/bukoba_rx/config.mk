export DESIGN_NAME = bukoba_rx
export DESIGN_NICKNAME = bukoba_rx
export PLATFORM = ihp-sg13g2

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist
PARTITION_VIEWS ?= $(abspath $(WORK_HOME)/../ldpc_dec/views)

# design
export VERILOG_FILES = $(WORK_HOME)/synth/bukoba_rx.v
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/bukoba_rx.v
FUNC_SDC ?= $(PROJECT_DIR)/constraints/bukoba_rx.func.sdc
export SDC_FILE = $(FUNC_SDC)

# memories, partitions and corners
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(PARTITION_VIEWS)/ldpc_dec.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(PARTITION_VIEWS)/ldpc_dec_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(PARTITION_VIEWS)/ldpc_dec_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(PARTITION_VIEWS)/ldpc_dec_typ.lib
export CORNERS = slow fast

# floorplan, from flow/bukoba_rx/floorplan.py
export FLOORPLAN_TCL = $(WORK_HOME)/floorplan/floorplan.tcl
-include $(WORK_HOME)/floorplan/floorplan.mk
export MAKE_TRACKS = $(LEVEL_DIR)/tracks.tcl
export FASTROUTE_TCL = $(LEVEL_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export TAPCELL_TCL = $(LEVEL_DIR)/rows.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.5
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place.tcl
export SCAN_MAX_LENGTH = 360
# the top's own chains by clock, as the interface specification numbers them
export SCAN_PORT_CLOCKS = clk_fe:64-66 clk_core:67-69 clk_apb:70-71

# clock tree; the cells' fanout limit of 8 holds on clock nets too, and the
# partitions' clock pins are balanced by the insertion delay of their models
export CTS_CLUSTER_SIZE = 8
# The tree takes buffers of drive 1 to 4: those of drive 8 and 16 cost more
# internal power at the leaves than their sharper edges are worth.
export CTS_BUF_LIST = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
# The clk_core trunk to the partitions is planned before the tree step;
# CLOCK_TRUNK=0 gives the tree of release 1.5 and earlier.
CLOCK_TRUNK ?= 1
ifeq ($(CLOCK_TRUNK),1)
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_trunk.tcl
else
export PRE_CTS_TCL = $(LEVEL_DIR)/port_buffers.tcl
endif
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
export TIMING_SDC = $(FUNC_SDC)
# the partition's side of its functional port budgets
export PARTITION_BUDGET ?= 3.65

# Hold repair keeps 0.1 ns in hand, because extraction takes some of the
# estimated hold slack away at the fast corner.
export HOLD_SLACK_MARGIN = 0.1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/antenna_cells.tcl

# Rows are filled with plain fill cells, because decap cells break the Metal1
# spacing rule beside the rails.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# final report and the GDS with the partitions' own layout
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_timing.tcl
export ADDITIONAL_GDS += $(PARTITION_VIEWS)/ldpc_dec.gds
