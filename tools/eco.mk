# offset min-sum ECO on the frozen ldpc_dec partition
ECO_DIR = $(BUILD_DIR)/eco
ECO_RTL_DIR = $(ECO_DIR)/rtl
ECO_PATCH = $(PROJECT_ROOT)/eco/ldpc_dec_offset.patch
ECO_RTL_STAMP = $(ECO_RTL_DIR)/.patched
LDPC_DEC_ECO_RTL = $(patsubst $(PROJECT_ROOT)/rtl/%,$(ECO_RTL_DIR)/%,$(LDPC_DEC_RTL))
LDPC_DEC_ECO_DIR = $(ECO_DIR)/flow/ldpc_dec
LDPC_DEC_ECO_NETLIST = $(LDPC_DEC_ECO_DIR)/synth/ldpc_dec.v
LDPC_DEC_ECO_RESULTS = $(LDPC_DEC_ECO_DIR)/results/ihp-sg13g2/ldpc_dec/eco
LDPC_DEC_ECO_LOGS = $(LDPC_DEC_ECO_DIR)/logs/ihp-sg13g2/ldpc_dec/eco
LDPC_DEC_ECO_REPORTS = $(LDPC_DEC_ECO_DIR)/reports/ihp-sg13g2/ldpc_dec/eco

# The ECO rules clear their own results folder, so they refuse any other.
ifneq ($(notdir $(LDPC_DEC_ECO_RESULTS)),eco)
$(error ECO results must lie in the flow variant eco, not $(LDPC_DEC_ECO_RESULTS))
endif
ifeq ($(abspath $(LDPC_DEC_ECO_DIR)),$(abspath $(LDPC_DEC_DIR)))
$(error ECO work folder $(LDPC_DEC_ECO_DIR) is the base's)
endif

# a fixed thread count, so that every run gives the same layout
ECO_THREADS = 6

.PHONY: eco-rtl eco-synth eco
eco-rtl: $(ECO_RTL_STAMP)

$(ECO_RTL_STAMP): $(wildcard $(PROJECT_ROOT)/rtl/*.sv) $(ECO_PATCH)
	rm -rf $(ECO_RTL_DIR) && mkdir -p $(ECO_DIR)
	cp -rp $(PROJECT_ROOT)/rtl $(ECO_RTL_DIR)
	patch -p1 -F0 --batch --no-backup-if-mismatch -d $(ECO_DIR) < $(ECO_PATCH)
	touch $@

# patched synthesis, same script and settings as the base
eco-synth: $(LDPC_DEC_ECO_NETLIST)

$(LDPC_DEC_ECO_NETLIST): $(ECO_RTL_STAMP) $(PROJECT_ROOT)/constraints/ldpc_dec.func.sdc $(PROJECT_ROOT)/tools/synth.tcl
	$(MAKE) --no-print-directory -f $(PROJECT_ROOT)/Makefile BUILD_DIR=$(ECO_DIR) \
	  THREADS=$(ECO_THREADS) LDPC_DEC_RTL="$(LDPC_DEC_ECO_RTL)" $@

# registers whose cones differ, and their new cones against the layout
LDPC_DEC_ECO_CONES = $(LDPC_DEC_ECO_DIR)/cones/cones.tcl
LDPC_DEC_ECO_LIBS = $(STDCELL_SLOW_LIB) $(LDPC_DEC_SRAM_LIBS)

$(LDPC_DEC_ECO_CONES): $(LDPC_DEC_NETLIST) $(LDPC_DEC_ECO_NETLIST) $(LDPC_DEC_RESULTS)/6_final.v $(PROJECT_ROOT)/eco/cones.py
	mkdir -p $(@D)
	$(PYTHON) $(PROJECT_ROOT)/eco/cones.py --base $(LDPC_DEC_NETLIST) --new $(LDPC_DEC_ECO_NETLIST) \
	  --layout $(LDPC_DEC_RESULTS)/6_final.v $(addprefix --lib ,$(LDPC_DEC_ECO_LIBS)) \
	  --out $@ --report $(@D)/cones.txt --json $(@D)/cones.json

# the new gates on the base's spare cells, and every input on the nearest
# copy of its net with room under the library's fanout limit
LDPC_DEC_ECO_MAP = $(LDPC_DEC_ECO_DIR)/cones/spare_map.tcl
ECO_MAX_FANOUT = $(shell sed -n 's/^ *default_max_fanout : *\([0-9]*\) *;.*/\1/p' $(STDCELL_SLOW_LIB))

$(LDPC_DEC_ECO_MAP): $(LDPC_DEC_ECO_CONES) $(LDPC_DEC_RESULTS)/6_final.def $(PROJECT_ROOT)/eco/spare_map.py
	$(PYTHON) $(PROJECT_ROOT)/eco/spare_map.py --cones $(@D)/cones.json --def $(LDPC_DEC_RESULTS)/6_final.def \
	  --layout $(LDPC_DEC_RESULTS)/6_final.v $(addprefix --lib ,$(LDPC_DEC_ECO_LIBS)) \
	  --max-fanout $(ECO_MAX_FANOUT) --out $@ --report $(@D)/spare_map.txt

# The ECO session, the final report and the GDS merge run in a flow variant
# of their own, so that the base results are only read.
LDPC_DEC_ECO_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/ldpc_dec/config.mk FLOW_VARIANT=eco \
	WORK_HOME=$(LDPC_DEC_ECO_DIR) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(ECO_THREADS)

ECO_TCL = $(addprefix $(PROJECT_ROOT)/eco/,eco.tcl wire_type.tcl spare_pins.tcl new_paths.tcl)

$(LDPC_DEC_ECO_RESULTS)/6_1_fill.odb: $(LDPC_DEC_ECO_MAP) $(LDPC_DEC_RESULTS)/6_final.odb $(LDPC_DEC_RESULTS)/6_final.sdc $(ECO_TCL)
	rm -rf $(LDPC_DEC_ECO_RESULTS) $(LDPC_DEC_ECO_LOGS) $(LDPC_DEC_ECO_REPORTS) $(LDPC_DEC_ECO_DIR)/objects/ihp-sg13g2/ldpc_dec/eco
	mkdir -p $(@D) $(LDPC_DEC_ECO_DIR)/floorplan
	cp $(LDPC_DEC_DIR)/floorplan/floorplan.mk $(LDPC_DEC_ECO_DIR)/floorplan/
	cp $(LDPC_DEC_RESULTS)/6_final.sdc $(@D)/6_1_fill.sdc
	ECO_BASE_ODB=$(LDPC_DEC_RESULTS)/6_final.odb ECO_BASE_SDC=$(LDPC_DEC_RESULTS)/6_final.sdc \
	ECO_MAP=$(LDPC_DEC_ECO_MAP) ECO_WIRE_TYPE_TCL=$(PROJECT_ROOT)/eco/wire_type.tcl ECO_CHANGES=$(LDPC_DEC_ECO_REPORTS)/eco_changes.txt \
	ECO_SPARE_PINS_TCL=$(PROJECT_ROOT)/eco/spare_pins.tcl ECO_NEW_PATHS_TCL=$(PROJECT_ROOT)/eco/new_paths.tcl \
	$(LDPC_DEC_ECO_LAYOUT) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco > /dev/null 2>&1 \
	  || (tail -30 $(LDPC_DEC_ECO_LOGS)/6_0_eco.log; exit 1)
	grep '^eco: ' $(LDPC_DEC_ECO_LOGS)/6_0_eco.log

# the ECO's check of its FIXED wires must find one wire moved by a pitch
.PHONY: eco-wire-case
eco-wire-case: $(LDPC_DEC_RESULTS)/6_final.odb
	mkdir -p $(ECO_DIR)/wire_case
	ECO_BASE_ODB=$< ECO_WIRE_TYPE_TCL=$(PROJECT_ROOT)/eco/wire_type.tcl \
	  $(PNR_EXE) -no_splash -exit $(PROJECT_ROOT)/tests/cases/eco/moved_wire.tcl > $(ECO_DIR)/wire_case/case.log 2>&1 \
	  || (tail -5 $(ECO_DIR)/wire_case/case.log; exit 1)
	grep '^moved-wire case: found the moved wire of ' $(ECO_DIR)/wire_case/case.log

# the ECO's check of the released spare outputs must find a wire laid over one
.PHONY: eco-pin-case
eco-pin-case: $(LDPC_DEC_RESULTS)/6_final.odb
	mkdir -p $(ECO_DIR)/pin_case
	ECO_BASE_ODB=$< ECO_WIRE_TYPE_TCL=$(PROJECT_ROOT)/eco/wire_type.tcl ECO_SPARE_PINS_TCL=$(PROJECT_ROOT)/eco/spare_pins.tcl \
	  $(PNR_EXE) -no_splash -exit $(PROJECT_ROOT)/tests/cases/eco/covered_pin.tcl > $(ECO_DIR)/pin_case/case.log 2>&1 \
	  || (tail -5 $(ECO_DIR)/pin_case/case.log; exit 1)
	grep '^covered-pin case: found the wire of covered_pin_case over the output of ' $(ECO_DIR)/pin_case/case.log

# the ECO's timing check must stop once the loop's paths into the snapshot
# registers are made to fail
.PHONY: eco-path-case
eco-path-case: $(LDPC_DEC_RESULTS)/6_final.odb $(LDPC_DEC_RESULTS)/6_final.sdc
	mkdir -p $(LDPC_DEC_ECO_LOGS)
	ECO_BASE_ODB=$(LDPC_DEC_RESULTS)/6_final.odb ECO_BASE_SDC=$(LDPC_DEC_RESULTS)/6_final.sdc \
	ECO_NEW_PATHS_TCL=$(PROJECT_ROOT)/eco/new_paths.tcl \
	$(LDPC_DEC_ECO_LAYOUT) run RUN_SCRIPT=$(PROJECT_ROOT)/tests/cases/eco/negative_path.tcl RUN_LOG_NAME_STEM=path_case > /dev/null 2>&1 \
	  || (tail -5 $(LDPC_DEC_ECO_LOGS)/path_case.log; exit 1)
	grep '^negative-path case: stopped as expected, ' $(LDPC_DEC_ECO_LOGS)/path_case.log

# $(call eco_timing,RESULTS,NAME) times a routed database as the final report
# does: the loop's snapshot registers and the worst paths
eco_timing = ECO_TIMING_ODB=$(1)/6_final.odb ECO_TIMING_SDC=$(1)/6_final.sdc ECO_TIMING_SPEF=$(1)/6_final.spef \
	$(LDPC_DEC_ECO_LAYOUT) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/timing.tcl RUN_LOG_NAME_STEM=timing_$(2) > /dev/null 2>&1 \
	  || (tail -30 $(LDPC_DEC_ECO_LOGS)/timing_$(2).log; exit 1); \
	grep -E '^(loop|worst|new nets) ' $(LDPC_DEC_ECO_LOGS)/timing_$(2).log

# final report by the committed constraints, then the GDS merged as the base
# flow merges it
LDPC_DEC_ECO_VIEWS = $(addprefix $(LDPC_DEC_ECO_RESULTS)/6_final.,odb def v spef sdc gds)

$(LDPC_DEC_ECO_VIEWS) &: $(LDPC_DEC_ECO_RESULTS)/6_1_fill.odb
	$(LDPC_DEC_ECO_LAYOUT) do-6_report do-gds > $(LDPC_DEC_ECO_LOGS)/6_finish.log 2>&1 \
	  || (tail -30 $(LDPC_DEC_ECO_LOGS)/6_finish.log; exit 1)
	cp $(LDPC_DEC_ECO_RESULTS)/6_1_fill.sdc $(LDPC_DEC_ECO_RESULTS)/6_final.sdc
	sed -n '/^setup slow/,/^tns min/p' $(LDPC_DEC_ECO_LOGS)/6_report.log | grep -E '^(setup|hold|clk_core|tns)'

eco: $(LDPC_DEC_ECO_VIEWS)
	$(call eco_timing,$(LDPC_DEC_RESULTS),base)
	$(call eco_timing,$(LDPC_DEC_ECO_RESULTS),eco)

# the ECO'd netlist against the patched RTL, as ldpc_dec-equivalence runs
# the placed netlist against the frozen RTL
LDPC_DEC_ECO_EQUIV_DIR = $(realpath $(BUILD_DIR))/eco/flow/ldpc_dec/eqcheck

.PHONY: eco-equivalence
eco-equivalence: $(LDPC_DEC_ECO_RESULTS)/6_final.v $(ECO_RTL_STAMP)
	$(call equivalence_job,$(LDPC_DEC_ECO_EQUIV_DIR),$(LDPC_DEC_ECO_RTL),$(LDPC_DEC_ECO_RESULTS)/6_final.v,$(realpath $(LDPC_DEC_ECO_DIR))/synth/hints,$(ECO_THREADS))
	$(call equivalence,$(LDPC_DEC_ECO_EQUIV_DIR))

# the same check must refuse the ECO'd netlist with one gate changed; it
# rebuilds neither the patched RTL nor the ECO
LDPC_DEC_ECO_EQUIV_CASE_DIR = $(realpath $(BUILD_DIR))/cases_equiv/ldpc_dec_eco

.PHONY: eco-equivalence-case
eco-equivalence-case:
	$(call equivalence_case,$(LDPC_DEC_ECO_EQUIV_CASE_DIR),$(LDPC_DEC_ECO_RTL),$(LDPC_DEC_ECO_RESULTS)/6_final.v,$(realpath $(LDPC_DEC_ECO_DIR))/synth/hints)

# The ECO'd partition's views for the top, as the base's routed views are
# written: the abstract and one timing model a corner, each in a session of
# its own, from the ECO'd database and its final extraction.
LDPC_DEC_ECO_VIEW_DIR = $(LDPC_DEC_ECO_DIR)/views

$(eval $(call partition_view_rules,$(LDPC_DEC_ECO_VIEW_DIR),$(LDPC_DEC_ECO_RESULTS)/6_final.odb,$(LDPC_DEC_ECO_RESULTS)/6_final.spef))

$(LDPC_DEC_ECO_VIEW_DIR)/ldpc_dec.gds: $(LDPC_DEC_ECO_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

.PHONY: eco-views
eco-views: $(addprefix $(LDPC_DEC_ECO_VIEW_DIR)/,$(VIEW_NAMES) ldpc_dec.gds)

# The top is not laid out again. Its routed database is copied into a flow
# variant of its own, and only the GDS merge runs there, with the ECO'd
# partition's layout in place of the base's.
BUKOBA_RX_ECO_DIR = $(ECO_DIR)/flow/bukoba_rx
BUKOBA_RX_ECO_RESULTS = $(BUKOBA_RX_ECO_DIR)/results/ihp-sg13g2/bukoba_rx/eco
BUKOBA_RX_ECO_LOGS = $(BUKOBA_RX_ECO_DIR)/logs/ihp-sg13g2/bukoba_rx/eco
BUKOBA_RX_ECO_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/bukoba_rx/config.mk FLOW_VARIANT=eco \
	PARTITION_VIEWS=$(LDPC_DEC_ECO_VIEW_DIR) \
	WORK_HOME=$(BUKOBA_RX_ECO_DIR) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(ECO_THREADS)
BUKOBA_RX_ECO_COPIED = $(addprefix $(BUKOBA_RX_ECO_RESULTS)/6_final.,odb def v sdc spef)

$(BUKOBA_RX_ECO_RESULTS)/6_final.gds: $(addprefix $(BUKOBA_RX_RESULTS)/6_final.,odb def v sdc spef) $(LDPC_DEC_ECO_VIEW_DIR)/ldpc_dec.gds $(LDPC_DEC_ECO_VIEW_DIR)/ldpc_dec.lef
	rm -rf $(BUKOBA_RX_ECO_DIR) && mkdir -p $(@D) $(BUKOBA_RX_ECO_DIR)/floorplan $(BUKOBA_RX_ECO_LOGS)
	cp $(BUKOBA_RX_DIR)/floorplan/floorplan.mk $(BUKOBA_RX_ECO_DIR)/floorplan/
	cp $(BUKOBA_RX_DIR)/floorplan/floorplan.tcl $(BUKOBA_RX_ECO_DIR)/floorplan/
	cp $(addprefix $(BUKOBA_RX_RESULTS)/6_final.,odb def v sdc spef) $(@D)/
	$(BUKOBA_RX_ECO_LAYOUT) do-gds > $(BUKOBA_RX_ECO_LOGS)/6_gds.log 2>&1 \
	  || (tail -30 $(BUKOBA_RX_ECO_LOGS)/6_gds.log; exit 1)

.PHONY: eco-top
eco-top: $(BUKOBA_RX_ECO_RESULTS)/6_final.gds

# the same report on the routed partition of a level laid out from the
# patched RTL, such as the speed grades
.PHONY: ldpc_dec-loop
ldpc_dec-loop: $(LDPC_DEC_RESULTS)/6_final.odb
	ECO_TIMING_ODB=$(LDPC_DEC_RESULTS)/6_final.odb ECO_TIMING_SDC=$(LDPC_DEC_RESULTS)/6_final.sdc \
	ECO_TIMING_SPEF=$(LDPC_DEC_RESULTS)/6_final.spef \
	$(LDPC_DEC_LAYOUT) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/timing.tcl RUN_LOG_NAME_STEM=timing_loop > /dev/null 2>&1 \
	  || (tail -30 $(LDPC_DEC_DIR)/logs/ihp-sg13g2/ldpc_dec/base/timing_loop.log; exit 1)
	grep -E '^(loop|worst) ' $(LDPC_DEC_DIR)/logs/ihp-sg13g2/ldpc_dec/base/timing_loop.log
