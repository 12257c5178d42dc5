export DESIGN_NAME = ldpc_dec
export DESIGN_NICKNAME = ldpc_dec
export PLATFORM = ihp-sg13g2

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LEVEL_DIR)/../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist

# design
export VERILOG_FILES = $(WORK_HOME)/synth/ldpc_dec.v
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/ldpc_dec.v
FUNC_SDC ?= $(PROJECT_DIR)/constraints/ldpc_dec.func.sdc
export SDC_FILE = $(FUNC_SDC)

# memories and corners
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# floorplan, from flow/ldpc_dec/floorplan.py
export FLOORPLAN_TCL = $(WORK_HOME)/floorplan/floorplan.tcl
-include $(WORK_HOME)/floorplan/floorplan.mk
export MAKE_TRACKS = $(LEVEL_DIR)/tracks.tcl
export FASTROUTE_TCL = $(LEVEL_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export IO_CONSTRAINTS = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export TAPCELL_TCL = $(LEVEL_DIR)/rows.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place.tcl
# scan enable, reset and tie-offs are built from their loads before the
# repair, which then leaves them as they are
export PRE_RESIZE_TCL = $(LEVEL_DIR)/networks.tcl
export SCAN_MAX_LENGTH = 360

# clock tree; the cells' fanout limit of 8 holds on clock nets too
export CTS_CLUSTER_SIZE = 8
# The tree takes buffers of drive 1 to 4: those of drive 8 and 16 cost more
# internal power at the leaves than their sharper edges are worth.
export CTS_BUF_LIST = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
# The tree builder adds leaves wherever rows have room, so the area that the
# distribution networks free went into 112 more leaves and 0.16 mW of clock
# power. A slew aim of 0.1 ns at the registers, against the library's
# 0.084 ns, keeps the leaves below those of 1.4. The flags repeat the two
# settings above, which the argument list replaces.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -buf_list {$(CTS_BUF_LIST)} -repair_clock_nets -max_slew 0.1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export TIMING_SDC = $(FUNC_SDC)

# routing; spare outputs are kept clear for a metal-only change
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/spare_pins.tcl

# Hold repair keeps 0.1 ns in hand, because extraction takes 0.04 to 0.07 ns
# of the estimated hold slack away at the fast corner.
export HOLD_SLACK_MARGIN = 0.1

# Rows are filled with plain fill cells, because decap cells break the Metal1
# spacing rule beside the rails.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# final report
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_timing.tcl
