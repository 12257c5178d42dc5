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

# constraints of each level and mode, and the partition's side of its
# functional port budget, which the top's repair keeps to; the speed grades
# name their own
LDPC_DEC_FUNC_SDC ?= $(PROJECT_ROOT)/constraints/ldpc_dec.func.sdc
LDPC_DEC_SHIFT_SDC ?= $(PROJECT_ROOT)/constraints/ldpc_dec.shift.sdc
BUKOBA_RX_FUNC_SDC ?= $(PROJECT_ROOT)/constraints/bukoba_rx.func.sdc
BUKOBA_RX_SHIFT_SDC ?= $(PROJECT_ROOT)/constraints/bukoba_rx.shift.sdc
ldpc_dec_sdc_func = $(LDPC_DEC_FUNC_SDC)
ldpc_dec_sdc_shift = $(LDPC_DEC_SHIFT_SDC)
bukoba_rx_sdc_func = $(BUKOBA_RX_FUNC_SDC)
bukoba_rx_sdc_shift = $(BUKOBA_RX_SHIFT_SDC)
LDPC_DEC_BUDGETS ?= $(PROJECT_ROOT)/signoff/ldpc_dec.budgets.toml
PARTITION_BUDGET = $(shell $(PYTHON) -c 'import sys, tomllib; ports = tomllib.load(open(sys.argv[1], "rb"))["timing"]["port"]; \
	print(next(port["input_ns"][1] for port in ports if port["name"] == "llr_*" and port["modes"] == ["func"]))' $(LDPC_DEC_BUDGETS))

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
	FUNC_SDC=$(LDPC_DEC_FUNC_SDC) \
	WORK_HOME=$(LDPC_DEC_DIR) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
	-o $(LDPC_DEC_RESULTS)/1_2_yosys.v -o $(LDPC_DEC_RESULTS)/1_2_yosys.sdc

$(LDPC_DEC_NETLIST): $(LDPC_DEC_RTL) $(LDPC_DEC_FUNC_SDC) $(PROJECT_ROOT)/tools/synth.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	DESIGN_NAME=ldpc_dec SYNTH_DIR=$(@D) SYNTH_THREADS=$(THREADS) ISOLATION_MODULES=operand_gate \
	SLOW_LIB_FILES=$(STDCELL_SLOW_LIB) MACRO_SLOW_LIBS="$(LDPC_DEC_SRAM_LIBS)" \
	TECH_LEF=$(TECH_LEF) SC_LEF=$(STDCELL_LEF) MACRO_LEFS="$(LDPC_DEC_SRAM_LEFS)" \
	RTL_FILES="$(LDPC_DEC_RTL)" SYNTH_SDC=$(LDPC_DEC_FUNC_SDC) \
	$(SYNTH_TOOL) $(PROJECT_ROOT)/tools/synth.tcl > $(@D)/synth.log 2>&1 \
	|| (tail -20 $(@D)/synth.log; exit 1)
	grep -E 'FLOW-040|^cells|^area|^worst|^total' $(@D)/synth.log

$(LDPC_DEC_DIR)/floorplan/floorplan.mk: $(LDPC_DEC_NETLIST) $(PROJECT_ROOT)/flow/ldpc_dec/floorplan.py
	$(PYTHON) $(PROJECT_ROOT)/flow/ldpc_dec/floorplan.py --netlist $(LDPC_DEC_NETLIST) \
	  --lib $(STDCELL_SLOW_LIB) --lef $(LDPC_DEC_SRAM_LEFS) --out $(@D)

# A new netlist, constraint or outline starts the layout again from its first
# stage; later edits of a stage's own script are taken up by cleaning that
# stage (make ldpc_dec-layout LAYOUT_TARGET="clean_place place").
$(LDPC_DEC_RESULTS)/1_2_yosys.v: $(LDPC_DEC_NETLIST) $(LDPC_DEC_FUNC_SDC) $(LDPC_DEC_DIR)/floorplan/floorplan.mk
	rm -rf $(LDPC_DEC_DIR)/results $(LDPC_DEC_DIR)/logs $(LDPC_DEC_DIR)/reports $(LDPC_DEC_DIR)/objects
	mkdir -p $(@D)
	cp $(LDPC_DEC_NETLIST) $@
	cp $(LDPC_DEC_FUNC_SDC) $(@D)/1_2_yosys.sdc

LAYOUT_TARGET ?= place

.PHONY: ldpc_dec-synth ldpc_dec-layout ldpc_dec-place ldpc_dec-check ldpc_dec-equivalence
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
# $(call check_placed,LAYOUT,LOG,ALLOWED) runs it in the layout's work
# folder, ALLOWED naming the one warning that the level may give.
check_placed = ( $(1) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed > /dev/null 2>&1 \
	  || (tail -30 $(2); exit 1) ) && \
	! grep -E '\[(WARNING|ERROR) (STA|ORD|DPL|PSM)-' $(2) $(if $(3),| grep -v '$(3)') && \
	grep -E '^(worst slack|tns) ' $(2)

# $(call check_placed_folder,FOLDER,LEVEL DIR,ODB,SDC) gives the check a work
# folder of its own with the level's floorplan settings
check_placed_results = $(1)/results/ihp-sg13g2/$(notdir $(2))/base
check_placed_folder = rm -rf $(1) && mkdir -p $(1)/floorplan $(call check_placed_results,$(1),$(2)) && \
	cp $(2)/floorplan/floorplan.mk $(1)/floorplan/ && \
	cp $(3) $(call check_placed_results,$(1),$(2))/3_place.odb && \
	cp $(4) $(call check_placed_results,$(1),$(2))/1_2_yosys.sdc

# $(call off_row,ODB,PREFIX,OUT) moves the first cell under PREFIX half its
# height up, and $(call off_row_cell,OUT) names it
off_row = CASE_ODB=$(1) CASE_PREFIX='$(2)' CASE_MOVED_ODB=$(3) \
	$(PNR_EXE) -threads $(CHECK_THREADS) -exit $(PROJECT_ROOT)/tests/cases/placed/off_row.tcl > $(3).log 2>&1 \
	|| (tail -5 $(3).log; exit 1)
off_row_cell = $$(sed -n 's/^off-row case: \(.*\) moved from .*/\1/p' $(1).log)

LDPC_DEC_CHECK_LOG = $(LDPC_DEC_DIR)/logs/ihp-sg13g2/ldpc_dec/base/check_placed.log

ldpc_dec-check:
	$(call check_placed,$(LDPC_DEC_LAYOUT),$(LDPC_DEC_CHECK_LOG))

# the same check must refuse res_ready untimed, a load on a missing port and
# a lane cell off its row
LDPC_DEC_CHECK_CASE_DIR = $(BUILD_DIR)/cases_placed/ldpc_dec
ldpc_dec_check_case = $(call check_placed,$(LDPC_DEC_LAYOUT) WORK_HOME=$(LDPC_DEC_CHECK_CASE_DIR)/$(1),$(call ldpc_dec_check_case_log,$(1)))
ldpc_dec_check_case_log = $(LDPC_DEC_CHECK_CASE_DIR)/$(1)/logs/ihp-sg13g2/ldpc_dec/base/check_placed.log
LDPC_DEC_OFF_ROW_PREFIX = g_lane[0].u_lane.

.PHONY: ldpc_dec-check-case
ldpc_dec-check-case:
	rm -rf $(LDPC_DEC_CHECK_CASE_DIR) && mkdir -p $(LDPC_DEC_CHECK_CASE_DIR)
	sed -f $(PROJECT_ROOT)/tests/cases/placed/unmatched_port.sed $(LDPC_DEC_FUNC_SDC) > $(LDPC_DEC_CHECK_CASE_DIR)/unmatched_port.sdc
	test "$$(diff $(LDPC_DEC_FUNC_SDC) $(LDPC_DEC_CHECK_CASE_DIR)/unmatched_port.sdc | grep -c '^[<>]')" = 1
	$(call check_placed_folder,$(LDPC_DEC_CHECK_CASE_DIR)/unmatched_port,$(LDPC_DEC_DIR),$(LDPC_DEC_RESULTS)/3_place.odb,$(LDPC_DEC_CHECK_CASE_DIR)/unmatched_port.sdc)
	! ( $(call ldpc_dec_check_case,unmatched_port) )
	grep "^\[WARNING STA-0366\] port 'llr_first' not found" $(call ldpc_dec_check_case_log,unmatched_port)
	! grep '^Error: ' $(call ldpc_dec_check_case_log,unmatched_port)
	$(call off_row,$(LDPC_DEC_RESULTS)/3_place.odb,$(LDPC_DEC_OFF_ROW_PREFIX),$(LDPC_DEC_CHECK_CASE_DIR)/off_row.odb)
	$(call check_placed_folder,$(LDPC_DEC_CHECK_CASE_DIR)/off_row,$(LDPC_DEC_DIR),$(LDPC_DEC_CHECK_CASE_DIR)/off_row.odb,$(LDPC_DEC_FUNC_SDC))
	! ( $(call ldpc_dec_check_case,off_row) )
	cell=$(call off_row_cell,$(LDPC_DEC_CHECK_CASE_DIR)/off_row.odb); test -n "$$cell" && \
	  grep -A1 '^\[WARNING DPL-0006\] Site aligned check failed (1)\.$$' $(call ldpc_dec_check_case_log,off_row) | grep -F "$$cell"
	sed -f $(PROJECT_ROOT)/tests/cases/placed/untimed_res_ready.sed $(LDPC_DEC_FUNC_SDC) > $(LDPC_DEC_CHECK_CASE_DIR)/untimed_port.sdc
	test "$$(diff $(LDPC_DEC_FUNC_SDC) $(LDPC_DEC_CHECK_CASE_DIR)/untimed_port.sdc | grep -c '^[<>]')" = 2
	$(call check_placed_folder,$(LDPC_DEC_CHECK_CASE_DIR)/untimed_port,$(LDPC_DEC_DIR),$(LDPC_DEC_RESULTS)/3_place.odb,$(LDPC_DEC_CHECK_CASE_DIR)/untimed_port.sdc)
	! ( $(call ldpc_dec_check_case,untimed_port) )
	grep 'check_setup: the constraints leave gaps, such as res_ready$$' $(call ldpc_dec_check_case_log,untimed_port)

# The placed netlist against the RTL, scan_en held low and the scan outputs
# off both sides. The checker refuses paths through links, so it runs in the
# real folder.
LDPC_DEC_EQUIV_DIR = $(realpath $(BUILD_DIR))/flow/ldpc_dec/eqcheck
LDPC_DEC_EQUIV_LIBS = $(STDCELL_SLOW_LIB) $(LDPC_DEC_SRAM_LIBS)

# $(call equivalence_job,FOLDER,RTL,NETLIST,HINTS,THREADS) writes the RTL
# reference and the job into a cleared folder, and $(call equivalence,FOLDER)
# runs it, with the checker's exit status
equivalence_job = rm -rf $(1) && mkdir -p $(1)/in && \
	( $(SYNTH_TOOL) ref --top ldpc_dec $(addprefix --lib ,$(LDPC_DEC_EQUIV_LIBS)) --remove-port scan_out \
	  -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(2) \
	  > $(1)/ref.log 2>&1 || (tail -20 $(1)/ref.log; exit 1) ) && \
	$(PYTHON) $(PROJECT_ROOT)/tools/eqcheck_job.py --netlist $(3) --top ldpc_dec \
	  --work $(1) $(addprefix --lib ,$(LDPC_DEC_EQUIV_LIBS)) \
	  --hints $(4) --clock clk_core --remove-port scan_out --threads $(5)
equivalence = cd $(1) && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep Verdict eqcheck.log; exit $$status

ldpc_dec-equivalence:
	$(call equivalence_job,$(LDPC_DEC_EQUIV_DIR),$(LDPC_DEC_RTL),$(LDPC_DEC_PLACED_NETLIST),$(realpath $(LDPC_DEC_DIR))/synth/hints,$(THREADS))
	$(call equivalence,$(LDPC_DEC_EQUIV_DIR))

# $(call equivalence_case,FOLDER,RTL,NETLIST,HINTS) runs the same job on the
# netlist with one lane's NAND2 made a NOR2, which the checker must find not
# equivalent (exit 1) rather than give any other answer
equivalence_case = rm -rf $(1) && mkdir -p $(1) && \
	sed -f $(PROJECT_ROOT)/tests/cases/equivalence/lane_nand_to_nor.sed $(3) > $(1)/changed.v && \
	test "$$(diff $(3) $(1)/changed.v | grep -c '^>')" = 1 && \
	$(call equivalence_job,$(1)/run,$(2),$(1)/changed.v,$(4),$(CHECK_THREADS)) && \
	{ ( $(call equivalence,$(1)/run) ); test $$? -eq 1; } && \
	grep -q 'Verdict: NOT-EQUIVALENT (exit 1)$$' $(1)/run/eqcheck.log

# the same check must refuse the placed netlist with one gate changed
LDPC_DEC_EQUIV_CASE_DIR = $(realpath $(BUILD_DIR))/cases_equiv/ldpc_dec

.PHONY: ldpc_dec-equivalence-case
ldpc_dec-equivalence-case:
	$(call equivalence_case,$(LDPC_DEC_EQUIV_CASE_DIR),$(LDPC_DEC_RTL),$(LDPC_DEC_PLACED_NETLIST),$(realpath $(LDPC_DEC_DIR))/synth/hints)

# The partition's layout after placement: clock tree, global and detailed
# routing, fill cells, the final report and the GDS, each stage saved to its
# own database in the results folder.
.PHONY: ldpc_dec-route
ldpc_dec-route: $(LDPC_DEC_RESULTS)/1_2_yosys.v
	$(LDPC_DEC_LAYOUT) finish

$(LDPC_DEC_RESULTS)/6_final.odb $(LDPC_DEC_RESULTS)/6_final.spef $(LDPC_DEC_RESULTS)/6_final.gds &: $(LDPC_DEC_RESULTS)/1_2_yosys.v
	$(LDPC_DEC_LAYOUT) finish

# Partition views for the top: the abstract and one timing model a corner,
# each corner in a session of its own so that no corner's delays leak into
# another's model. The models come from the committed constraints less the
# port drivers, which the top supplies, and less the case analysis, so that
# one model serves both modes. Placed views (estimated wires) let the top go
# ahead in CI and live in their own folder; the routed views, timed by the
# final extraction, are the hand-off and the only ones that a routed top
# takes.
LDPC_DEC_VIEWS = $(LDPC_DEC_DIR)/views
LDPC_DEC_PLACED_VIEWS = $(LDPC_DEC_DIR)/views_placed
STDCELL_TYP_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STDCELL_FAST_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
view_libs_slow = $(STDCELL_SLOW_LIB) $(SRAM_DIR)/lib/$(1)_slow_1p08V_125C.lib
view_libs_typ = $(STDCELL_TYP_LIB) $(SRAM_DIR)/lib/$(1)_typ_1p20V_25C.lib
view_libs_fast = $(STDCELL_FAST_LIB) $(SRAM_DIR)/lib/$(1)_fast_1p32V_m55C.lib
VIEW_NAMES = ldpc_dec.lef ldpc_dec_slow.lib ldpc_dec_typ.lib ldpc_dec_fast.lib

# $(call partition_view_rules,FOLDER,ODB,SPEF)
define partition_view_rules
$(1)/ldpc_dec.views.sdc: $(LDPC_DEC_FUNC_SDC)
	mkdir -p $$(@D)
	sed -e '/^set_driving_cell/d' -e '/^set_case_analysis/d' $$< > $$@

$(1)/ldpc_dec.lef: $(2) $(PROJECT_ROOT)/flow/write_abstract.tcl
	mkdir -p $$(@D)
	VIEW_ODB=$(2) VIEW_LEF=$$@ \
	$$(PNR_EXE) -exit $(PROJECT_ROOT)/flow/write_abstract.tcl > $$(@D)/lef.log 2>&1 \
	|| (tail -20 $$(@D)/lef.log; exit 1)

$(1)/ldpc_dec_%.lib: $(2) $(3) $(1)/ldpc_dec.views.sdc $(PROJECT_ROOT)/flow/write_timing_model.tcl
	VIEW_ODB=$(2) VIEW_SPEF=$(3) VIEW_SDC=$(1)/ldpc_dec.views.sdc \
	VIEW_LIBS="$$(call view_libs_$$*,$(SRAM_2P))" VIEW_RC=$(PLATFORM_DIR)/setRC.tcl \
	VIEW_LIBRARY=ldpc_dec_$$* VIEW_LIB=$$@ \
	$$(PNR_EXE) -exit $(PROJECT_ROOT)/flow/write_timing_model.tcl > $$(@D)/lib_$$*.log 2>&1 \
	|| (tail -20 $$(@D)/lib_$$*.log; exit 1)
endef

$(eval $(call partition_view_rules,$(LDPC_DEC_PLACED_VIEWS),$(LDPC_DEC_RESULTS)/3_place.odb,))
$(eval $(call partition_view_rules,$(LDPC_DEC_VIEWS),$(LDPC_DEC_RESULTS)/6_final.odb,$(LDPC_DEC_RESULTS)/6_final.spef))

$(LDPC_DEC_VIEWS)/ldpc_dec.gds: $(LDPC_DEC_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

.PHONY: ldpc_dec-placed-views ldpc_dec-routed-views
ldpc_dec-placed-views: $(addprefix $(LDPC_DEC_PLACED_VIEWS)/,$(VIEW_NAMES))

ldpc_dec-routed-views: $(addprefix $(LDPC_DEC_VIEWS)/,$(VIEW_NAMES) ldpc_dec.gds)

# bukoba_rx top, the four partitions as hardened blocks
BUKOBA_RX_DIR = $(BUILD_DIR)/flow/bukoba_rx
BUKOBA_RX_RTL ?= $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
BUKOBA_RX_NETLIST = $(BUKOBA_RX_DIR)/synth/bukoba_rx.v
SRAM_1P = RM_IHPSG13_1P_256x32_c2_bm_bist
BUKOBA_RX_SRAM_LIBS = $(SRAM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib
BUKOBA_RX_SRAM_LEFS = $(SRAM_DIR)/lef/$(SRAM_1P).lef
BUKOBA_RX_PARTITION_VIEWS ?= $(LDPC_DEC_VIEWS)
BUKOBA_RX_CLOCK_TRUNK ?= 1
LDPC_DEC_VIEW_FILES = $(addprefix $(BUKOBA_RX_PARTITION_VIEWS)/,$(VIEW_NAMES))

# The top follows the partition views by content: the stamp is rewritten only
# when the checksums of the chosen folder differ from those that the top was
# last built on, and a new stamp starts the top again from synthesis. Placed
# and routed views sit in different folders, so a switch between them always
# does.
BUKOBA_RX_VIEW_STAMP = $(BUKOBA_RX_DIR)/partition_views.sha256

.PHONY: FORCE
FORCE:

$(BUKOBA_RX_VIEW_STAMP): $(LDPC_DEC_VIEW_FILES) FORCE
	mkdir -p $(@D)
	cd $(BUKOBA_RX_PARTITION_VIEWS) && sha256sum $(VIEW_NAMES) > $@.new
	echo "folder $(BUKOBA_RX_PARTITION_VIEWS)" >> $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUKOBA_RX_NETLIST): $(BUKOBA_RX_RTL) $(BUKOBA_RX_FUNC_SDC) $(PROJECT_ROOT)/tools/synth.tcl $(BUKOBA_RX_VIEW_STAMP)
	rm -rf $(@D) && mkdir -p $(@D)
	DESIGN_NAME=bukoba_rx SYNTH_DIR=$(@D) SYNTH_THREADS=$(THREADS) BLACKBOXES=ldpc_dec \
	SLOW_LIB_FILES=$(STDCELL_SLOW_LIB) MACRO_SLOW_LIBS="$(BUKOBA_RX_SRAM_LIBS) $(BUKOBA_RX_PARTITION_VIEWS)/ldpc_dec_slow.lib" \
	TECH_LEF=$(TECH_LEF) SC_LEF=$(STDCELL_LEF) MACRO_LEFS="$(BUKOBA_RX_SRAM_LEFS) $(BUKOBA_RX_PARTITION_VIEWS)/ldpc_dec.lef" \
	RTL_FILES="$(BUKOBA_RX_RTL)" SYNTH_SDC=$(BUKOBA_RX_FUNC_SDC) \
	$(SYNTH_TOOL) $(PROJECT_ROOT)/tools/synth.tcl > $(@D)/synth.log 2>&1 \
	|| (tail -20 $(@D)/synth.log; exit 1)
	grep -E 'FLOW-040|^cells|^area|^worst|^total' $(@D)/synth.log

.PHONY: bukoba_rx-synth
bukoba_rx-synth: $(BUKOBA_RX_NETLIST)

BUKOBA_RX_RESULTS = $(BUKOBA_RX_DIR)/results/ihp-sg13g2/bukoba_rx/base
BUKOBA_RX_PLACED_DEF = $(BUKOBA_RX_DIR)/placed/bukoba_rx.def
BUKOBA_RX_PLACED_NETLIST = $(BUKOBA_RX_DIR)/placed/bukoba_rx.v
BUKOBA_RX_MACRO_LEFS = $(BUKOBA_RX_SRAM_LEFS) $(BUKOBA_RX_PARTITION_VIEWS)/ldpc_dec.lef

BUKOBA_RX_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/bukoba_rx/config.mk PARTITION_VIEWS=$(BUKOBA_RX_PARTITION_VIEWS) \
	FUNC_SDC=$(BUKOBA_RX_FUNC_SDC) PARTITION_BUDGET=$(PARTITION_BUDGET) CLOCK_TRUNK=$(BUKOBA_RX_CLOCK_TRUNK) \
	WORK_HOME=$(BUKOBA_RX_DIR) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
	-o $(BUKOBA_RX_RESULTS)/1_2_yosys.v -o $(BUKOBA_RX_RESULTS)/1_2_yosys.sdc

$(BUKOBA_RX_DIR)/floorplan/floorplan.mk: $(BUKOBA_RX_NETLIST) $(PROJECT_ROOT)/flow/bukoba_rx/floorplan.py $(BUKOBA_RX_VIEW_STAMP)
	$(PYTHON) $(PROJECT_ROOT)/flow/bukoba_rx/floorplan.py --netlist $(BUKOBA_RX_NETLIST) \
	  $(addprefix --lef ,$(BUKOBA_RX_MACRO_LEFS)) --out $(@D)

$(BUKOBA_RX_RESULTS)/1_2_yosys.v: $(BUKOBA_RX_NETLIST) $(BUKOBA_RX_FUNC_SDC) $(BUKOBA_RX_DIR)/floorplan/floorplan.mk
	rm -rf $(BUKOBA_RX_DIR)/results $(BUKOBA_RX_DIR)/logs $(BUKOBA_RX_DIR)/reports $(BUKOBA_RX_DIR)/objects
	mkdir -p $(@D)
	cp $(BUKOBA_RX_NETLIST) $@
	cp $(BUKOBA_RX_FUNC_SDC) $(@D)/1_2_yosys.sdc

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
	$(call check_placed,$(BUKOBA_RX_LAYOUT),$(BUKOBA_RX_CHECK_LOG),STA-3793)

# the same check, on the partition views that the top was placed with, must
# refuse mac_ready untimed, a load on a missing port and a cell off its row
BUKOBA_RX_CHECK_CASE_DIR = $(BUILD_DIR)/cases_placed/bukoba_rx
bukoba_rx_check_case = $(call check_placed,$(BUKOBA_RX_LAYOUT) WORK_HOME=$(BUKOBA_RX_CHECK_CASE_DIR)/$(1),$(call bukoba_rx_check_case_log,$(1)),STA-3793)
bukoba_rx_check_case_log = $(BUKOBA_RX_CHECK_CASE_DIR)/$(1)/logs/ihp-sg13g2/bukoba_rx/base/check_placed.log
BUKOBA_RX_OFF_ROW_PREFIX = u_deal.

.PHONY: bukoba_rx-check-case
bukoba_rx-check-case:
	rm -rf $(BUKOBA_RX_CHECK_CASE_DIR) && mkdir -p $(BUKOBA_RX_CHECK_CASE_DIR)
	sed -f $(PROJECT_ROOT)/tests/cases/placed/unmatched_port.sed $(BUKOBA_RX_FUNC_SDC) > $(BUKOBA_RX_CHECK_CASE_DIR)/unmatched_port.sdc
	test "$$(diff $(BUKOBA_RX_FUNC_SDC) $(BUKOBA_RX_CHECK_CASE_DIR)/unmatched_port.sdc | grep -c '^[<>]')" = 1
	$(call check_placed_folder,$(BUKOBA_RX_CHECK_CASE_DIR)/unmatched_port,$(BUKOBA_RX_DIR),$(BUKOBA_RX_RESULTS)/3_place.odb,$(BUKOBA_RX_CHECK_CASE_DIR)/unmatched_port.sdc)
	! ( $(call bukoba_rx_check_case,unmatched_port) )
	grep "^\[WARNING STA-0366\] port 'llr_first' not found" $(call bukoba_rx_check_case_log,unmatched_port)
	! grep '^Error: ' $(call bukoba_rx_check_case_log,unmatched_port)
	$(call off_row,$(BUKOBA_RX_RESULTS)/3_place.odb,$(BUKOBA_RX_OFF_ROW_PREFIX),$(BUKOBA_RX_CHECK_CASE_DIR)/off_row.odb)
	$(call check_placed_folder,$(BUKOBA_RX_CHECK_CASE_DIR)/off_row,$(BUKOBA_RX_DIR),$(BUKOBA_RX_CHECK_CASE_DIR)/off_row.odb,$(BUKOBA_RX_FUNC_SDC))
	! ( $(call bukoba_rx_check_case,off_row) )
	cell=$(call off_row_cell,$(BUKOBA_RX_CHECK_CASE_DIR)/off_row.odb); test -n "$$cell" && \
	  grep -A1 '^\[WARNING DPL-0006\] Site aligned check failed (1)\.$$' $(call bukoba_rx_check_case_log,off_row) | grep -F "$$cell"
	sed -f $(PROJECT_ROOT)/tests/cases/placed/untimed_mac_ready.sed $(BUKOBA_RX_FUNC_SDC) > $(BUKOBA_RX_CHECK_CASE_DIR)/untimed_port.sdc
	test "$$(diff $(BUKOBA_RX_FUNC_SDC) $(BUKOBA_RX_CHECK_CASE_DIR)/untimed_port.sdc | grep -c '^[<>]')" = 2
	$(call check_placed_folder,$(BUKOBA_RX_CHECK_CASE_DIR)/untimed_port,$(BUKOBA_RX_DIR),$(BUKOBA_RX_RESULTS)/3_place.odb,$(BUKOBA_RX_CHECK_CASE_DIR)/untimed_port.sdc)
	! ( $(call bukoba_rx_check_case,untimed_port) )
	grep 'check_setup: the constraints leave gaps, such as mac_ready$$' $(call bukoba_rx_check_case_log,untimed_port)

# The top's layout after placement: clock tree, global and detailed routing,
# fill cells, the final report and the GDS merged with the partitions' and
# the SRAMs' layouts, always on the routed partition's views.
.PHONY: bukoba_rx-route
bukoba_rx-route:
	test "$(abspath $(BUKOBA_RX_PARTITION_VIEWS))" = "$(abspath $(LDPC_DEC_VIEWS))" \
	  || (echo "bukoba_rx-route: the top is routed on the routed partition views only"; exit 1)
	$(MAKE) --no-print-directory ldpc_dec-routed-views
	$(MAKE) --no-print-directory $(BUKOBA_RX_RESULTS)/1_2_yosys.v
	grep -qx "folder $(LDPC_DEC_VIEWS)" $(BUKOBA_RX_VIEW_STAMP)
	$(BUKOBA_RX_LAYOUT) finish

# The routed top's views for a parent: its abstract and one timing model a
# corner, each corner in a session of its own, timed by the final extraction
# from the functional constraints less the port drivers and the case
# analysis.
BUKOBA_RX_VIEWS = $(BUKOBA_RX_DIR)/views
BUKOBA_RX_VIEW_ODB = $(BUKOBA_RX_RESULTS)/6_final.odb
BUKOBA_RX_VIEW_SPEF = $(BUKOBA_RX_RESULTS)/6_final.spef
top_view_libs = $(call view_libs_$(1),$(SRAM_1P)) $(BUKOBA_RX_PARTITION_VIEWS)/ldpc_dec_$(1).lib

$(BUKOBA_RX_VIEWS)/bukoba_rx.views.sdc: $(BUKOBA_RX_FUNC_SDC)
	mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' -e '/^set_case_analysis/d' $< > $@

$(BUKOBA_RX_VIEWS)/bukoba_rx.lef: $(BUKOBA_RX_VIEW_ODB) $(PROJECT_ROOT)/flow/bukoba_rx/write_abstract.tcl
	mkdir -p $(@D)
	VIEW_ODB=$(BUKOBA_RX_VIEW_ODB) VIEW_LEF=$@ \
	$(PNR_EXE) -exit $(PROJECT_ROOT)/flow/bukoba_rx/write_abstract.tcl > $(@D)/lef.log 2>&1 \
	|| (tail -20 $(@D)/lef.log; exit 1)

$(BUKOBA_RX_VIEWS)/bukoba_rx_%.lib: $(BUKOBA_RX_VIEW_ODB) $(BUKOBA_RX_VIEW_SPEF) $(BUKOBA_RX_VIEWS)/bukoba_rx.views.sdc $(PROJECT_ROOT)/flow/bukoba_rx/write_timing_model.tcl
	VIEW_ODB=$(BUKOBA_RX_VIEW_ODB) VIEW_SPEF=$(BUKOBA_RX_VIEW_SPEF) VIEW_SDC=$(BUKOBA_RX_VIEWS)/bukoba_rx.views.sdc \
	VIEW_LIBS="$(call top_view_libs,$*)" VIEW_RC=$(PLATFORM_DIR)/setRC.tcl \
	VIEW_LIBRARY=bukoba_rx_$* VIEW_LIB=$@ \
	$(PNR_EXE) -exit $(PROJECT_ROOT)/flow/bukoba_rx/write_timing_model.tcl > $(@D)/lib_$*.log 2>&1 \
	|| (tail -20 $(@D)/lib_$*.log; exit 1)

.PHONY: bukoba_rx-views
bukoba_rx-views: $(addprefix $(BUKOBA_RX_VIEWS)/,bukoba_rx.lef bukoba_rx_slow.lib bukoba_rx_typ.lib bukoba_rx_fast.lib)

# Checks beside sign-off on the simulator: a shift through every scan chain
# and a four-state run after reset. The kit's cell and SRAM models run
# without their specify blocks. Each run keeps to CHECK_THREADS threads,
# since the machine is shared with layout and mutant runs.
CHECKS_DIR = $(BUILD_DIR)/checks
CHECK_THREADS ?= 4
CELL_MODEL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODEL_DIR = $(SRAM_DIR)/verilog
CELL_MODELS = $(CELL_MODEL_DIR)/sg13g2_udp.v $(CELL_MODEL_DIR)/sg13g2_stdcell.v
LDPC_DEC_SRAM_MODELS = $(SRAM_MODEL_DIR)/$(SRAM_2P).v $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
BUKOBA_RX_SRAM_MODELS = $(LDPC_DEC_SRAM_MODELS) $(SRAM_MODEL_DIR)/$(SRAM_1P).v $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
check_sim = $(SIM) -nospecify --threads $(CHECK_THREADS) $(CELL_MODELS)

# scan shift on the placed netlists until routed ones are named here
LDPC_DEC_SCAN_NETLIST ?= $(LDPC_DEC_PLACED_NETLIST)
BUKOBA_RX_SCAN_NETLIST ?= $(BUKOBA_RX_PLACED_NETLIST)

# $(call scan_shift,LEVEL,NETLIST,PARTITION NETLIST,SRAM MODELS,DIR) traces
# the chains, then shifts a pattern through all of them
scan_shift = rm -rf $(5) && mkdir -p $(5) && \
	$(PYTHON) $(PROJECT_ROOT)/checks/scan_chains.py --level $(1) --netlist $(2) $(if $(3),--partition $(3)) \
	  --lengths $(5)/lengths.hex > $(5)/trace.log; \
	trace=$$?; \
	$(check_sim) $(4) $(2) $(3) $(PROJECT_ROOT)/checks/scan_shift.sv $(PROJECT_ROOT)/checks/$(1)_scan_tb.sv \
	  --top $(1)_scan_tb +lengths=$(5)/lengths.hex --seed 1 > $(5)/shift.log 2>&1; \
	shift=$$?; \
	grep -hvE '^PASS chain ' $(5)/trace.log; \
	grep -hE '^(FAIL|scan shift)' $(5)/shift.log || tail -5 $(5)/shift.log; \
	test $$trace -eq 0 && test $$shift -eq 0

.PHONY: ldpc_dec-scan bukoba_rx-scan scan-case
ldpc_dec-scan:
	$(call scan_shift,ldpc_dec,$(LDPC_DEC_SCAN_NETLIST),,$(LDPC_DEC_SRAM_MODELS),$(CHECKS_DIR)/ldpc_dec/scan)

# the top with the partition's own netlist in all four places
bukoba_rx-scan:
	$(call scan_shift,bukoba_rx,$(BUKOBA_RX_SCAN_NETLIST),$(LDPC_DEC_SCAN_NETLIST),$(BUKOBA_RX_SRAM_MODELS),$(CHECKS_DIR)/bukoba_rx/scan)

# the same check must refuse a partition with two scan inputs swapped
SCAN_CASE_NETLIST = $(CHECKS_DIR)/ldpc_dec/swap_scan_in.v
SCAN_CASE_DIR = $(CHECKS_DIR)/ldpc_dec/scan_case

scan-case:
	mkdir -p $(CHECKS_DIR)/ldpc_dec
	sed -f $(PROJECT_ROOT)/tests/cases/scan/swap_scan_in.sed $(LDPC_DEC_SCAN_NETLIST) > $(SCAN_CASE_NETLIST)
	! cmp -s $(LDPC_DEC_SCAN_NETLIST) $(SCAN_CASE_NETLIST)
	! ( $(call scan_shift,ldpc_dec,$(SCAN_CASE_NETLIST),,$(LDPC_DEC_SRAM_MODELS),$(SCAN_CASE_DIR)) )
	grep -q '^FAIL chain 0: .* to scan_out\[1\]' $(SCAN_CASE_DIR)/trace.log
	grep -q '^FAIL chain 0: .* never back' $(SCAN_CASE_DIR)/shift.log

# four-state run of the RTL and of the synthesized netlists
LDPC_DEC_KNOWN_RTL ?= $(LDPC_DEC_RTL)
BUKOBA_RX_KNOWN_RTL ?= $(BUKOBA_RX_RTL)
LDPC_DEC_KNOWN_NETLIST ?= $(LDPC_DEC_NETLIST)
BUKOBA_RX_KNOWN_NETLIST ?= $(BUKOBA_RX_NETLIST)

# $(call known_run,LEVEL,FILES,LOG)
known_run = $(check_sim) $(2) $(PROJECT_ROOT)/checks/$(1)_known_tb.sv --top $(1)_known_tb --seed 1 > $(3) 2>&1; \
	status=$$?; \
	echo "$(notdir $(3)): $(filter-out $(CELL_MODELS),$(2))"; \
	grep -hE '^(FAIL|ERROR|rst_|no unknown|codeword|result|ID|[0-9]+ front)' $(3) || tail -5 $(3); \
	test $$status -eq 0

.PHONY: ldpc_dec-known bukoba_rx-known known-case
ldpc_dec-known:
	rm -rf $(CHECKS_DIR)/ldpc_dec/known && mkdir -p $(CHECKS_DIR)/ldpc_dec/known
	$(call known_run,ldpc_dec,$(LDPC_DEC_SRAM_MODELS) $(LDPC_DEC_KNOWN_RTL),$(CHECKS_DIR)/ldpc_dec/known/rtl.log); rtl=$$?; \
	$(call known_run,ldpc_dec,$(LDPC_DEC_SRAM_MODELS) $(LDPC_DEC_KNOWN_NETLIST),$(CHECKS_DIR)/ldpc_dec/known/netlist.log); netlist=$$?; \
	test $$rtl -eq 0 && test $$netlist -eq 0

bukoba_rx-known:
	rm -rf $(CHECKS_DIR)/bukoba_rx/known && mkdir -p $(CHECKS_DIR)/bukoba_rx/known
	$(call known_run,bukoba_rx,$(BUKOBA_RX_SRAM_MODELS) $(BUKOBA_RX_KNOWN_RTL),$(CHECKS_DIR)/bukoba_rx/known/rtl.log); rtl=$$?; \
	$(call known_run,bukoba_rx,$(BUKOBA_RX_SRAM_MODELS) $(BUKOBA_RX_KNOWN_NETLIST) $(LDPC_DEC_KNOWN_NETLIST),$(CHECKS_DIR)/bukoba_rx/known/netlist.log); netlist=$$?; \
	test $$rtl -eq 0 && test $$netlist -eq 0

# the same check must refuse a partition whose result valid has no reset
KNOWN_CASE_DIR = $(CHECKS_DIR)/ldpc_dec/known_case

known-case:
	rm -rf $(KNOWN_CASE_DIR) && mkdir -p $(KNOWN_CASE_DIR)
	sed -f $(PROJECT_ROOT)/tests/cases/known/no_result_reset.sed $(PROJECT_ROOT)/rtl/dec_unload.sv > $(KNOWN_CASE_DIR)/dec_unload.sv
	! cmp -s $(PROJECT_ROOT)/rtl/dec_unload.sv $(KNOWN_CASE_DIR)/dec_unload.sv
	! ( $(call known_run,ldpc_dec,$(LDPC_DEC_SRAM_MODELS) $(filter-out %/dec_unload.sv,$(LDPC_DEC_RTL)) $(KNOWN_CASE_DIR)/dec_unload.sv,$(KNOWN_CASE_DIR)/rtl.log) )
	grep -q '^FAIL cycle .* res_valid x' $(KNOWN_CASE_DIR)/rtl.log

# Flat timing of the top with the partition's netlist in all four places,
# one layout-tool session for each mode and corner. Until each level has its
# extracted SPEF, placement estimates of the placed DEF stand in and the
# clocks stay ideal; FLAT_PARASITICS names what was read in every report.
FLAT_DIR = $(CHECKS_DIR)/flat
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_PARASITICS ?= placement estimates
FLAT_PROPAGATED ?= 0
LDPC_DEC_FLAT_NETLIST ?= $(LDPC_DEC_PLACED_NETLIST)
BUKOBA_RX_FLAT_NETLIST ?= $(BUKOBA_RX_PLACED_NETLIST)
LDPC_DEC_FLAT_SPEF ?= $(FLAT_DIR)/ldpc_dec.placed.spef
BUKOBA_RX_FLAT_SPEF ?= $(FLAT_DIR)/bukoba_rx.placed.spef

$(FLAT_DIR)/ldpc_dec.placed.spef: $(LDPC_DEC_PLACED_DEF) $(PROJECT_ROOT)/checks/estimate_spef.tcl
	mkdir -p $(@D)
	SPEF_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(LDPC_DEC_SRAM_LEFS)" SPEF_LIBS="$(STDCELL_SLOW_LIB) $(LDPC_DEC_SRAM_LIBS)" \
	SPEF_DEF=$< SPEF_RC=$(PLATFORM_DIR)/setRC.tcl SPEF_OUT=$@ \
	$(PNR_EXE) -threads $(CHECK_THREADS) -exit $(PROJECT_ROOT)/checks/estimate_spef.tcl > $(@D)/ldpc_dec.spef.log 2>&1 \
	|| (tail -20 $(@D)/ldpc_dec.spef.log; exit 1)

$(FLAT_DIR)/bukoba_rx.placed.spef: $(BUKOBA_RX_PLACED_DEF) $(PROJECT_ROOT)/checks/estimate_spef.tcl
	mkdir -p $(@D)
	SPEF_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(BUKOBA_RX_MACRO_LEFS)" \
	SPEF_LIBS="$(STDCELL_SLOW_LIB) $(BUKOBA_RX_SRAM_LIBS) $(BUKOBA_RX_PARTITION_VIEWS)/ldpc_dec_slow.lib" \
	SPEF_DEF=$< SPEF_RC=$(PLATFORM_DIR)/setRC.tcl SPEF_OUT=$@ \
	$(PNR_EXE) -threads $(CHECK_THREADS) -exit $(PROJECT_ROOT)/checks/estimate_spef.tcl > $(@D)/bukoba_rx.spef.log 2>&1 \
	|| (tail -20 $(@D)/bukoba_rx.spef.log; exit 1)

# $(call flat_run,MODE,CORNER,SDC,DIR) passes only when the session ends
# with its own PASS line
flat_libs = $(call view_libs_$(1),$(SRAM_2P)) $(lastword $(call view_libs_$(1),$(SRAM_1P)))
flat_run = ( mkdir -p $(4) && \
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_LIBS="$(call flat_libs,$(2))" \
	FLAT_TOP_NETLIST=$(BUKOBA_RX_FLAT_NETLIST) FLAT_PARTITION_NETLIST=$(LDPC_DEC_FLAT_NETLIST) \
	FLAT_TOP_SPEF=$(BUKOBA_RX_FLAT_SPEF) FLAT_PARTITION_SPEF=$(LDPC_DEC_FLAT_SPEF) \
	FLAT_PARASITICS="$(FLAT_PARASITICS)" FLAT_PROPAGATED=$(FLAT_PROPAGATED) FLAT_BUDGETS=$(LDPC_DEC_BUDGETS) \
	$(PNR_EXE) -threads $(CHECK_THREADS) -exit $(PROJECT_ROOT)/checks/flat_timing.tcl > $(4)/$(1)_$(2).log 2>&1; \
	status=$$?; \
	grep -hE '^(read |flat timing|parasitics|clocks|PASS|FAIL)' $(4)/$(1)_$(2).log; \
	grep -q '^flat timing $(1) $(2): ' $(4)/$(1)_$(2).log || tail -5 $(4)/$(1)_$(2).log; \
	test $$status -eq 0 && grep -q '^flat timing $(1) $(2): PASS' $(4)/$(1)_$(2).log )

.PHONY: flat-timing flat-case
flat-timing: $(LDPC_DEC_FLAT_SPEF) $(BUKOBA_RX_FLAT_SPEF)
	failed=0; $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_run,$(mode),$(corner),$(bukoba_rx_sdc_$(mode)),$(FLAT_DIR)) || failed=1;)) test $$failed -eq 0

# the same run must fail with the core clock tightened to 5 ns
FLAT_CASE_DIR = $(FLAT_DIR)/tight_period
FLAT_CASE_SED ?= $(PROJECT_ROOT)/tests/cases/flat/tight_period.sed

flat-case: $(LDPC_DEC_FLAT_SPEF) $(BUKOBA_RX_FLAT_SPEF)
	rm -rf $(FLAT_CASE_DIR) && mkdir -p $(FLAT_CASE_DIR)
	sed -f $(FLAT_CASE_SED) $(BUKOBA_RX_FUNC_SDC) > $(FLAT_CASE_DIR)/bukoba_rx.func.sdc
	! cmp -s $(BUKOBA_RX_FUNC_SDC) $(FLAT_CASE_DIR)/bukoba_rx.func.sdc
	! $(call flat_run,func,slow,$(FLAT_CASE_DIR)/bukoba_rx.func.sdc,$(FLAT_CASE_DIR))
	grep -q '^FAIL setup: worst slack -[0-9]' $(FLAT_CASE_DIR)/func_slow.log

# Hand-off constraints of each level and mode, each in a session of its own
# on the hand-off folder's database and slow-corner extraction, so that every
# port budget is written against the register that the sign-off helper picks
# there. Each written file is then read alone, with only the hand-off netlist
# and Liberty and the kit's cell and SRAM Liberty.
HANDOFF_MODES = func shift
HANDOFF_SDC_CORNER = slow_1p08V_125C
handoff_libs_ldpc_dec = $(call view_libs_slow,$(SRAM_2P))
handoff_libs_bukoba_rx = $(call view_libs_slow,$(SRAM_1P)) $(1)/ldpc_dec/ldpc_dec_slow.lib
handoff_clocks_ldpc_dec = clk_core
handoff_clocks_bukoba_rx = clk_core clk_fe clk_apb

# $(call handoff_sdc_write,FOLDER,LEVEL,MODE,LOGS)
handoff_sdc_write = HANDOFF_LIBS="$(call handoff_libs_$(2),$(1))" HANDOFF_ODB=$(1)/$(2)/$(2).odb \
	HANDOFF_SPEF=$(1)/$(2)/$(2)_$(HANDOFF_SDC_CORNER).spef \
	HANDOFF_CONSTRAINTS=$($(2)_sdc_$(3)) HANDOFF_SDC=$(1)/$(2)/$(2).$(3).sdc \
	$(PNR_EXE) -threads $(CHECK_THREADS) -exit $(PROJECT_ROOT)/flow/write_handoff_sdc.tcl > $(4)/$(2).$(3).write.log 2>&1 \
	|| (tail -20 $(4)/$(2).$(3).write.log; exit 1)

# $(call handoff_sdc_check,FOLDER,LEVEL,SDC,LOG) passes only when the session
# ends with its own PASS line and the timer warned of nothing
handoff_sdc_check = ( HANDOFF_SDC=$(3) HANDOFF_TOP=$(2) HANDOFF_NETLIST=$(1)/$(2)/$(2).v \
	HANDOFF_LIBS="$(call handoff_libs_$(2),$(1))" HANDOFF_CLOCKS="$(handoff_clocks_$(2))" \
	$(PNR_EXE) -threads $(CHECK_THREADS) -exit $(PROJECT_ROOT)/checks/handoff_sdc.tcl > $(4) 2>&1; \
	status=$$?; \
	grep -hE '^(FAIL|handoff sdc )|\[(WARNING|ERROR) STA-' $(4) || tail -5 $(4); \
	test $$status -eq 0 && grep -q '^handoff sdc .*: PASS' $(4) && ! grep -qE '\[(WARNING|ERROR) STA-' $(4) )

# $(call handoff_sdc,FOLDER,LOGS) writes and checks all four, the partition
# first, since the top's sessions read its Liberty
handoff_sdc = $(foreach level,ldpc_dec bukoba_rx,$(foreach mode,$(HANDOFF_MODES), \
	$(call handoff_sdc_write,$(1),$(level),$(mode),$(2)) && \
	$(call handoff_sdc_check,$(1),$(level),$(1)/$(level)/$(level).$(mode).sdc,$(2)/$(level).$(mode).check.log) &&)) true

# the same check must refuse the committed constraints, which source the
# helper procedures
HANDOFF_SDC_CASE_DIR = $(CHECKS_DIR)/handoff_sdc_case

.PHONY: handoff-sdc-case
handoff-sdc-case:
	rm -rf $(HANDOFF_SDC_CASE_DIR) && mkdir -p $(HANDOFF_SDC_CASE_DIR)
	! $(call handoff_sdc_check,$(HANDOFF),ldpc_dec,$(LDPC_DEC_FUNC_SDC),$(HANDOFF_SDC_CASE_DIR)/check.log)
	grep -q '^FAIL read: .*source /opt/signoff/sdc.tcl' $(HANDOFF_SDC_CASE_DIR)/check.log

include $(PROJECT_ROOT)/tools/checks.mk
include $(PROJECT_ROOT)/tools/eco.mk
