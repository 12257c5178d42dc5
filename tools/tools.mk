# Synthesis, layout and simulation with the team's tools. The top-level
# Makefile includes this file.

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(PROJECT_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
PYTHON ?= python3

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
PNR_EXE ?= $(shell command -v $(PNR_TOOL))
EQUIV_TOOL ?= eqcheck
SIM_TOOL ?= poppy
VIEWER ?= openroad

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STDCELL_SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_2P = RM_IHPSG13_2P_256x32_c2_bm_bist

# simulation, one command line for benches and gate netlists:
# $(call simulate,TOP,FILES,SEED,LOG) runs the bench in four states and fails
# on $error or a failed assertion
SIM = $(SIM_TOOL) sim
SIM_VERILATE = $(SIM_TOOL) verilate
simulate = $(SIM) $(2) --top $(1) --seed $(3) > $(4) 2>&1 || (tail -20 $(4); exit 1)

# ldpc_dec partition
LDPC_DEC_DIR = $(BUILD_DIR)/flow/ldpc_dec
LDPC_DEC_RTL ?= $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/ldpc_dec.json))
LDPC_DEC_NETLIST = $(LDPC_DEC_DIR)/synth/ldpc_dec.v
LDPC_DEC_RESULTS = $(LDPC_DEC_DIR)/results/ihp-sg13g2/ldpc_dec/base
LDPC_DEC_PLACED_DEF = $(LDPC_DEC_DIR)/placed/ldpc_dec.def
LDPC_DEC_PLACED_NETLIST = $(LDPC_DEC_DIR)/placed/ldpc_dec.v
LDPC_DEC_SRAM_LIBS = $(SRAM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib
LDPC_DEC_SRAM_LEFS = $(SRAM_DIR)/lef/$(SRAM_2P).lef

LDPC_DEC_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/ldpc_dec/config.mk \
	WORK_HOME=$(LDPC_DEC_DIR) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
	-o $(LDPC_DEC_RESULTS)/1_2_yosys.v -o $(LDPC_DEC_RESULTS)/1_2_yosys.sdc

$(LDPC_DEC_NETLIST): $(LDPC_DEC_RTL) $(PROJECT_ROOT)/constraints/ldpc_dec.func.sdc $(PROJECT_ROOT)/tools/synth.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	DESIGN_NAME=ldpc_dec SYNTH_DIR=$(@D) SYNTH_THREADS=$(THREADS) \
	SLOW_LIB_FILES=$(STDCELL_SLOW_LIB) MACRO_SLOW_LIBS="$(LDPC_DEC_SRAM_LIBS)" \
	TECH_LEF=$(TECH_LEF) SC_LEF=$(STDCELL_LEF) MACRO_LEFS="$(LDPC_DEC_SRAM_LEFS)" \
	RTL_FILES="$(LDPC_DEC_RTL)" SYNTH_SDC=$(PROJECT_ROOT)/constraints/ldpc_dec.func.sdc \
	$(SYNTH_TOOL) $(PROJECT_ROOT)/tools/synth.tcl > $(@D)/synth.log 2>&1 \
	|| (tail -20 $(@D)/synth.log; exit 1)
	grep -E 'FLOW-040|^cells|^area|^worst|^total' $(@D)/synth.log

$(LDPC_DEC_DIR)/floorplan/floorplan.mk: $(LDPC_DEC_NETLIST) $(PROJECT_ROOT)/flow/ldpc_dec/floorplan.py
	$(PYTHON) $(PROJECT_ROOT)/flow/ldpc_dec/floorplan.py --netlist $(LDPC_DEC_NETLIST) \
	  --lib $(STDCELL_SLOW_LIB) --lef $(LDPC_DEC_SRAM_LEFS) --out $(@D)

# A new netlist, constraint or outline starts the layout again from its first
# stage; later edits of a stage's own script are taken up by cleaning that
# stage (make ldpc_dec-layout LAYOUT_TARGET="clean_place place").
$(LDPC_DEC_RESULTS)/1_2_yosys.v: $(LDPC_DEC_NETLIST) $(PROJECT_ROOT)/constraints/ldpc_dec.func.sdc $(LDPC_DEC_DIR)/floorplan/floorplan.mk
	rm -rf $(LDPC_DEC_DIR)/results $(LDPC_DEC_DIR)/logs $(LDPC_DEC_DIR)/reports $(LDPC_DEC_DIR)/objects
	mkdir -p $(@D)
	cp $(LDPC_DEC_NETLIST) $@
	cp $(PROJECT_ROOT)/constraints/ldpc_dec.func.sdc $(@D)/1_2_yosys.sdc

LAYOUT_TARGET ?= place

.PHONY: ldpc_dec-synth ldpc_dec-layout ldpc_dec-place ldpc_dec-check ldpc_dec-eqcheck
ldpc_dec-synth: $(LDPC_DEC_NETLIST)

ldpc_dec-layout: $(LDPC_DEC_RESULTS)/1_2_yosys.v
	$(LDPC_DEC_LAYOUT) $(LAYOUT_TARGET)

# placed views for sign-off, the equivalence check and the picture
ldpc_dec-place: $(LDPC_DEC_RESULTS)/1_2_yosys.v
	$(LDPC_DEC_LAYOUT) place
	mkdir -p $(LDPC_DEC_DIR)/placed
	PLACED_ODB=$(LDPC_DEC_RESULTS)/3_place.odb PLACED_DEF=$(LDPC_DEC_PLACED_DEF) \
	PLACED_NETLIST=$(LDPC_DEC_PLACED_NETLIST) \
	$(PNR_EXE) -exit $(PROJECT_ROOT)/flow/write_placed.tcl > $(LDPC_DEC_DIR)/placed/write.log 2>&1 \
	|| (tail -20 $(LDPC_DEC_DIR)/placed/write.log; exit 1)

# The placed design with its committed constraints: legal placement, a
# connected grid, no gap in the constraints and no constraint that matches
# nothing. The timer only warns of the last, so its warnings fail the check.
LDPC_DEC_CHECK_LOG = $(LDPC_DEC_DIR)/logs/ihp-sg13g2/ldpc_dec/base/check_placed.log

ldpc_dec-check:
	$(LDPC_DEC_LAYOUT) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed > /dev/null 2>&1 \
	  || (tail -30 $(LDPC_DEC_CHECK_LOG); exit 1)
	! grep -E '\[(WARNING|ERROR) (STA|ORD|DPL|PSM)-' $(LDPC_DEC_CHECK_LOG)
	grep -E '^(worst slack|tns) ' $(LDPC_DEC_CHECK_LOG)

# The placed netlist against the RTL, scan_en held low and the scan outputs
# off both sides. The checker refuses paths through links, so it runs in the
# real folder.
LDPC_DEC_EQUIV_DIR = $(realpath $(BUILD_DIR))/flow/ldpc_dec/eqcheck
LDPC_DEC_EQUIV_LIBS = $(STDCELL_SLOW_LIB) $(LDPC_DEC_SRAM_LIBS)

ldpc_dec-eqcheck:
	rm -rf $(LDPC_DEC_EQUIV_DIR) && mkdir -p $(LDPC_DEC_EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top ldpc_dec $(addprefix --lib ,$(LDPC_DEC_EQUIV_LIBS)) --remove-port scan_out \
	  -o $(LDPC_DEC_EQUIV_DIR)/in/ref.v --findings $(LDPC_DEC_EQUIV_DIR)/in/findings.txt $(LDPC_DEC_RTL) \
	  > $(LDPC_DEC_EQUIV_DIR)/ref.log 2>&1 || (tail -20 $(LDPC_DEC_EQUIV_DIR)/ref.log; exit 1)
	$(PYTHON) $(PROJECT_ROOT)/tools/eqcheck_job.py --netlist $(LDPC_DEC_PLACED_NETLIST) --top ldpc_dec \
	  --work $(LDPC_DEC_EQUIV_DIR) $(addprefix --lib ,$(LDPC_DEC_EQUIV_LIBS)) \
	  --hints $(realpath $(LDPC_DEC_DIR))/synth/hints --clock clk_core --remove-port scan_out --threads $(THREADS)
	cd $(LDPC_DEC_EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep Verdict eqcheck.log; exit $$status

# Partition views for the top: the abstract and one timing model a corner,
# each corner in a session of its own so that no corner's delays leak into
# another's model. The models come from the committed constraints less the
# port drivers, which the top supplies, and less the case analysis, so that
# one model serves both modes.
LDPC_DEC_VIEWS = $(LDPC_DEC_DIR)/views
LDPC_DEC_VIEW_STAGE ?= 3_place
LDPC_DEC_VIEW_ODB = $(LDPC_DEC_RESULTS)/$(LDPC_DEC_VIEW_STAGE).odb
STDCELL_TYP_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STDCELL_FAST_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
view_libs_slow = $(STDCELL_SLOW_LIB) $(SRAM_DIR)/lib/$(1)_slow_1p08V_125C.lib
view_libs_typ = $(STDCELL_TYP_LIB) $(SRAM_DIR)/lib/$(1)_typ_1p20V_25C.lib
view_libs_fast = $(STDCELL_FAST_LIB) $(SRAM_DIR)/lib/$(1)_fast_1p32V_m55C.lib

$(LDPC_DEC_VIEWS)/ldpc_dec.views.sdc: $(PROJECT_ROOT)/constraints/ldpc_dec.func.sdc
	mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' -e '/^set_case_analysis/d' $< > $@

$(LDPC_DEC_VIEWS)/ldpc_dec.lef: $(LDPC_DEC_VIEW_ODB) $(PROJECT_ROOT)/flow/write_abstract.tcl
	mkdir -p $(@D)
	VIEW_ODB=$(LDPC_DEC_VIEW_ODB) VIEW_LEF=$@ \
	$(PNR_EXE) -exit $(PROJECT_ROOT)/flow/write_abstract.tcl > $(@D)/lef.log 2>&1 \
	|| (tail -20 $(@D)/lef.log; exit 1)

$(LDPC_DEC_VIEWS)/ldpc_dec_%.lib: $(LDPC_DEC_VIEW_ODB) $(LDPC_DEC_VIEWS)/ldpc_dec.views.sdc $(PROJECT_ROOT)/flow/write_timing_model.tcl
	VIEW_ODB=$(LDPC_DEC_VIEW_ODB) VIEW_SDC=$(LDPC_DEC_VIEWS)/ldpc_dec.views.sdc \
	VIEW_LIBS="$(call view_libs_$*,$(SRAM_2P))" VIEW_RC=$(PLATFORM_DIR)/setRC.tcl \
	VIEW_LIBRARY=ldpc_dec_$* VIEW_LIB=$@ \
	$(PNR_EXE) -exit $(PROJECT_ROOT)/flow/write_timing_model.tcl > $(@D)/lib_$*.log 2>&1 \
	|| (tail -20 $(@D)/lib_$*.log; exit 1)

.PHONY: ldpc_dec-views
ldpc_dec-views: $(addprefix $(LDPC_DEC_VIEWS)/,ldpc_dec.lef ldpc_dec_slow.lib ldpc_dec_typ.lib ldpc_dec_fast.lib)

# bukoba_rx top, the four partitions as hardened blocks
BUKOBA_RX_DIR = $(BUILD_DIR)/flow/bukoba_rx
BUKOBA_RX_RTL ?= $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
BUKOBA_RX_NETLIST = $(BUKOBA_RX_DIR)/synth/bukoba_rx.v
SRAM_1P = RM_IHPSG13_1P_256x32_c2_bm_bist
BUKOBA_RX_SRAM_LIBS = $(SRAM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib
BUKOBA_RX_SRAM_LEFS = $(SRAM_DIR)/lef/$(SRAM_1P).lef
LDPC_DEC_VIEW_FILES = $(addprefix $(LDPC_DEC_VIEWS)/,ldpc_dec.lef ldpc_dec_slow.lib ldpc_dec_typ.lib ldpc_dec_fast.lib)

$(BUKOBA_RX_NETLIST): $(BUKOBA_RX_RTL) $(PROJECT_ROOT)/constraints/bukoba_rx.func.sdc $(PROJECT_ROOT)/tools/synth.tcl $(LDPC_DEC_VIEW_FILES)
	rm -rf $(@D) && mkdir -p $(@D)
	DESIGN_NAME=bukoba_rx SYNTH_DIR=$(@D) SYNTH_THREADS=$(THREADS) BLACKBOXES=ldpc_dec \
	SLOW_LIB_FILES=$(STDCELL_SLOW_LIB) MACRO_SLOW_LIBS="$(BUKOBA_RX_SRAM_LIBS) $(LDPC_DEC_VIEWS)/ldpc_dec_slow.lib" \
	TECH_LEF=$(TECH_LEF) SC_LEF=$(STDCELL_LEF) MACRO_LEFS="$(BUKOBA_RX_SRAM_LEFS) $(LDPC_DEC_VIEWS)/ldpc_dec.lef" \
	RTL_FILES="$(BUKOBA_RX_RTL)" SYNTH_SDC=$(PROJECT_ROOT)/constraints/bukoba_rx.func.sdc \
	$(SYNTH_TOOL) $(PROJECT_ROOT)/tools/synth.tcl > $(@D)/synth.log 2>&1 \
	|| (tail -20 $(@D)/synth.log; exit 1)
	grep -E 'FLOW-040|^cells|^area|^worst|^total' $(@D)/synth.log

.PHONY: bukoba_rx-synth
bukoba_rx-synth: $(BUKOBA_RX_NETLIST)

BUKOBA_RX_RESULTS = $(BUKOBA_RX_DIR)/results/ihp-sg13g2/bukoba_rx/base
BUKOBA_RX_PLACED_DEF = $(BUKOBA_RX_DIR)/placed/bukoba_rx.def
BUKOBA_RX_PLACED_NETLIST = $(BUKOBA_RX_DIR)/placed/bukoba_rx.v
BUKOBA_RX_MACRO_LEFS = $(BUKOBA_RX_SRAM_LEFS) $(LDPC_DEC_VIEWS)/ldpc_dec.lef

BUKOBA_RX_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/bukoba_rx/config.mk PARTITION_VIEWS=$(LDPC_DEC_VIEWS) \
	WORK_HOME=$(BUKOBA_RX_DIR) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
	-o $(BUKOBA_RX_RESULTS)/1_2_yosys.v -o $(BUKOBA_RX_RESULTS)/1_2_yosys.sdc

$(BUKOBA_RX_DIR)/floorplan/floorplan.mk: $(BUKOBA_RX_NETLIST) $(PROJECT_ROOT)/flow/bukoba_rx/floorplan.py $(LDPC_DEC_VIEWS)/ldpc_dec.lef
	$(PYTHON) $(PROJECT_ROOT)/flow/bukoba_rx/floorplan.py --netlist $(BUKOBA_RX_NETLIST) \
	  $(addprefix --lef ,$(BUKOBA_RX_MACRO_LEFS)) --out $(@D)

$(BUKOBA_RX_RESULTS)/1_2_yosys.v: $(BUKOBA_RX_NETLIST) $(PROJECT_ROOT)/constraints/bukoba_rx.func.sdc $(BUKOBA_RX_DIR)/floorplan/floorplan.mk
	rm -rf $(BUKOBA_RX_DIR)/results $(BUKOBA_RX_DIR)/logs $(BUKOBA_RX_DIR)/reports $(BUKOBA_RX_DIR)/objects
	mkdir -p $(@D)
	cp $(BUKOBA_RX_NETLIST) $@
	cp $(PROJECT_ROOT)/constraints/bukoba_rx.func.sdc $(@D)/1_2_yosys.sdc

.PHONY: bukoba_rx-layout bukoba_rx-place bukoba_rx-check
bukoba_rx-layout: $(BUKOBA_RX_RESULTS)/1_2_yosys.v
	$(BUKOBA_RX_LAYOUT) $(LAYOUT_TARGET)

bukoba_rx-place: $(BUKOBA_RX_RESULTS)/1_2_yosys.v
	$(BUKOBA_RX_LAYOUT) place
	mkdir -p $(BUKOBA_RX_DIR)/placed
	PLACED_ODB=$(BUKOBA_RX_RESULTS)/3_place.odb PLACED_DEF=$(BUKOBA_RX_PLACED_DEF) \
	PLACED_NETLIST=$(BUKOBA_RX_PLACED_NETLIST) \
	$(PNR_EXE) -exit $(PROJECT_ROOT)/flow/write_placed.tcl > $(BUKOBA_RX_DIR)/placed/write.log 2>&1 \
	|| (tail -20 $(BUKOBA_RX_DIR)/placed/write.log; exit 1)

BUKOBA_RX_CHECK_LOG = $(BUKOBA_RX_DIR)/logs/ihp-sg13g2/bukoba_rx/base/check_placed.log

bukoba_rx-check:
	$(BUKOBA_RX_LAYOUT) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed > /dev/null 2>&1 \
	  || (tail -30 $(BUKOBA_RX_CHECK_LOG); exit 1)
	! grep -E '\[(WARNING|ERROR) (STA|ORD|DPL|PSM)-' $(BUKOBA_RX_CHECK_LOG) | grep -v 'STA-3793'
	grep -E '^(worst slack|tns) ' $(BUKOBA_RX_CHECK_LOG)
