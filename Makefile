# Bukoba-RX build and checks. `make ci` is the landing test; `make signoff`
# rebuilds every level and runs the full sign-off outside CI.

# The top is built on the routed partition's views, and in CI on the placed
# ones, which exist earlier.
TOP_FLOW_VIEWS ?= routed
TOP_FLOW_VIEW_FOLDER = $(if $(filter routed,$(TOP_FLOW_VIEWS)),views,views_placed)
BUKOBA_RX_PARTITION_VIEWS ?= $(LDPC_DEC_DIR)/$(TOP_FLOW_VIEW_FOLDER)

include tools/tools.mk
include formal/equivalence.mk
include model/murphi/models.mk

SIGNOFF ?= signoff
SIGNOFF_OUT = build/signoff
LEVELS = ldpc_dec bukoba_rx

.PHONY: ci model-tests cases lock bench mutants coverage early partition-flow floorplan-check floorplan-case floorplan-check-routed top-floorplan-check-routed floorplan-case-routed ldpc_dec-picture top-flow bukoba_rx-picture top-floorplan-check top-floorplan-case checks own-checks check-cases check-cases-long ldpc_dec-routed-picture ir-total ir-case bukoba_rx-routed-picture signoff top-antenna antenna-case clock-skew skew-case eco-lef-compare lef-case eco-designs eco-frozen signoff-eco handoff mutant-proof-case power-breakdown power-breakdown-case power-estimate power-estimate-case

# reference model and its committed cases
model-tests:
	$(PYTHON) -m pytest -q model/tests

cases:
	$(PYTHON) model/gen_cases.py ldpc_dec bukoba_rx
	$(PYTHON) model/gen_cases.py --output tests/cases/offset --check-function offset ldpc_dec bukoba_rx
	$(PYTHON) model/gen_sched_rom.py rtl/sched_rom.sv rtl/syndrome_map.sv

# sign-off groups run while working; each --only run has its own folder
lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run signoff/ldpc_dec.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ldpc_dec.bench
	$(SIGNOFF) run signoff/bukoba_rx.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bukoba_rx.bench

mutants:
	$(SIGNOFF) run signoff/ldpc_dec.toml --only mutants -j 6 --out $(SIGNOFF_OUT)/ldpc_dec.mutants
	$(SIGNOFF) run signoff/bukoba_rx.toml --only mutants -j 6 --out $(SIGNOFF_OUT)/bukoba_rx.mutants

coverage:
	$(SIGNOFF) run signoff/ldpc_dec.toml --only coverage --out $(SIGNOFF_OUT)/ldpc_dec.coverage
	$(SIGNOFF) run signoff/bukoba_rx.toml --only coverage --out $(SIGNOFF_OUT)/bukoba_rx.coverage

# partition through global placement, with its checks and the equivalence
# of the placed netlist
LDPC_DEC_LEFS = $(STDCELL_LEF) $(LDPC_DEC_SRAM_LEFS)
LDPC_DEC_FLOORPLAN_CHECK = $(PYTHON) flow/check_floorplan.py --level ldpc_dec --config flow/ldpc_dec/config.mk $(addprefix --lef ,$(LDPC_DEC_LEFS))
LDPC_DEC_FLOORPLAN_OPEN = flow/ldpc_dec/open

partition-flow:
	$(MAKE) ldpc_dec-place
	$(MAKE) ldpc_dec-check
	$(MAKE) ldpc_dec-equivalence

floorplan-check:
	$(LDPC_DEC_FLOORPLAN_CHECK) --open $(LDPC_DEC_FLOORPLAN_OPEN) --def $(LDPC_DEC_PLACED_DEF)

# The routed partition and top, fill cells and antenna diodes left out of
# the utilization, against their own open list
LDPC_DEC_FLOORPLAN_OPEN_ROUTED = flow/ldpc_dec/open_routed
LDPC_DEC_FLOORPLAN_ROUTED_DEF ?= $(LDPC_DEC_RESULTS)/6_final.def
BUKOBA_RX_FLOORPLAN_ROUTED_DEF ?= $(BUKOBA_RX_RESULTS)/6_final.def

floorplan-check-routed:
	$(LDPC_DEC_FLOORPLAN_CHECK) --open $(LDPC_DEC_FLOORPLAN_OPEN_ROUTED) --def $(LDPC_DEC_FLOORPLAN_ROUTED_DEF)

top-floorplan-check-routed:
	$(BUKOBA_RX_FLOORPLAN_CHECK) --def $(BUKOBA_RX_FLOORPLAN_ROUTED_DEF)

# On the routed partition, the check must refuse fill cells turned into
# logic gates of their footprint just over the open item's bound.
LDPC_DEC_ROUTED_BOUND = $(shell sed -n 's/^utilization up to \([0-9.]*\) .*/\1/p' $(LDPC_DEC_FLOORPLAN_OPEN_ROUTED))

floorplan-case-routed:
	mkdir -p $(CHECKS_DIR)/ldpc_dec
	$(PYTHON) tests/cases/floorplan/fill_to_logic.py --def $(LDPC_DEC_FLOORPLAN_ROUTED_DEF) $(addprefix --lef ,$(LDPC_DEC_LEFS)) \
	  --bound $(LDPC_DEC_ROUTED_BOUND) --out $(CHECKS_DIR)/ldpc_dec/fill_to_logic.def
	! $(LDPC_DEC_FLOORPLAN_CHECK) --open $(LDPC_DEC_FLOORPLAN_OPEN_ROUTED) --def $(CHECKS_DIR)/ldpc_dec/fill_to_logic.def > $(CHECKS_DIR)/ldpc_dec/fill_to_logic.log
	grep '^FAIL utilization: [0-9.]* against at most 0.56, over the $(LDPC_DEC_ROUTED_BOUND) that its open item allows$$' $(CHECKS_DIR)/ldpc_dec/fill_to_logic.log
	test "$$(grep -c '^FAIL' $(CHECKS_DIR)/ldpc_dec/fill_to_logic.log)" = 1

# The same check must refuse a partition with a flipped SRAM, and one whose
# utilization lies just over the plan's 56%, while it passes one just under;
# with the utilization listed open, it must refuse a figure over the open
# item's bound.
LDPC_DEC_UTILIZATION_CASE = $(PYTHON) tests/cases/floorplan/utilization_case.py --def $(LDPC_DEC_PLACED_DEF) \
	$(addprefix --lef ,$(LDPC_DEC_LEFS)) --limit 0.56

floorplan-case:
	sed -f tests/cases/floorplan/flipped_macro.sed $(LDPC_DEC_PLACED_DEF) > $(LDPC_DEC_DIR)/placed/flipped_macro.def
	! $(LDPC_DEC_FLOORPLAN_CHECK) --def $(LDPC_DEC_DIR)/placed/flipped_macro.def > $(LDPC_DEC_DIR)/placed/flipped_macro.log
	grep -q '^FAIL orientation u_post0.u_mem' $(LDPC_DEC_DIR)/placed/flipped_macro.log
	$(LDPC_DEC_UTILIZATION_CASE) --side above --out $(LDPC_DEC_DIR)/placed/utilization_above.def
	! $(LDPC_DEC_FLOORPLAN_CHECK) --def $(LDPC_DEC_DIR)/placed/utilization_above.def > $(LDPC_DEC_DIR)/placed/utilization_above.log
	grep '^FAIL utilization: 0.560[0-9] against at most 0.56$$' $(LDPC_DEC_DIR)/placed/utilization_above.log
	$(LDPC_DEC_UTILIZATION_CASE) --side below --out $(LDPC_DEC_DIR)/placed/utilization_below.def
	$(LDPC_DEC_FLOORPLAN_CHECK) --def $(LDPC_DEC_DIR)/placed/utilization_below.def > $(LDPC_DEC_DIR)/placed/utilization_below.log \
	  || (grep '^FAIL' $(LDPC_DEC_DIR)/placed/utilization_below.log; false)
	grep '^PASS utilization: 0.5599 against at most 0.56$$' $(LDPC_DEC_DIR)/placed/utilization_below.log
	sed 's/^utilization up to [0-9.]*  /utilization up to 0.561  /' $(LDPC_DEC_FLOORPLAN_OPEN) > $(LDPC_DEC_DIR)/placed/open_bound
	! cmp -s $(LDPC_DEC_FLOORPLAN_OPEN) $(LDPC_DEC_DIR)/placed/open_bound
	! $(LDPC_DEC_FLOORPLAN_CHECK) --open $(LDPC_DEC_DIR)/placed/open_bound --def $(LDPC_DEC_PLACED_DEF) > $(LDPC_DEC_DIR)/placed/open_bound.log
	grep '^FAIL utilization: 0.[0-9]* against at most 0.56, over the 0.561 that its open item allows$$' $(LDPC_DEC_DIR)/placed/open_bound.log
	sed -f tests/cases/floorplan/inverted_chain.sed $(LDPC_DEC_PLACED_DEF) > $(LDPC_DEC_DIR)/placed/inverted_chain.def
	! cmp -s $(LDPC_DEC_PLACED_DEF) $(LDPC_DEC_DIR)/placed/inverted_chain.def
	! $(LDPC_DEC_FLOORPLAN_CHECK) --def $(LDPC_DEC_DIR)/placed/inverted_chain.def > $(LDPC_DEC_DIR)/placed/inverted_chain.log
	grep '^FAIL scan chains: 16 chains against 16, scan_in\[0\] inverts$$' $(LDPC_DEC_DIR)/placed/inverted_chain.log

early:
	$(SIGNOFF) run signoff/ldpc_dec.toml --early $(LDPC_DEC_PLACED_DEF) --out $(SIGNOFF_OUT)/ldpc_dec.early
	$(SIGNOFF) run signoff/bukoba_rx.toml --early $(BUKOBA_RX_PLACED_DEF) -D partition_views=$(TOP_FLOW_VIEW_FOLDER) --out $(SIGNOFF_OUT)/bukoba_rx.early

# top through global placement
top-flow:
	$(MAKE) ldpc_dec-$(TOP_FLOW_VIEWS)-views
	$(MAKE) bukoba_rx-place
	$(MAKE) bukoba_rx-check

bukoba_rx-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(BUKOBA_RX_MACRO_LEFS)" PICTURE_DEF=$(BUKOBA_RX_PLACED_DEF) PICTURE_PNG=doc/images/bukoba_rx$(PICTURE_GRADE)_placed.png openroad -no_splash -exit flow/picture.tcl

ldpc_dec-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TECH_LEF) $(LDPC_DEC_LEFS)" PICTURE_DEF=$(LDPC_DEC_PLACED_DEF) PICTURE_PNG=doc/images/ldpc_dec$(PICTURE_GRADE)_placed.png openroad -no_splash -exit flow/picture.tcl

# the top's placed design and settings against the floorplan and scan targets
BUKOBA_RX_FLOORPLAN_CHECK = $(PYTHON) flow/check_floorplan.py --level bukoba_rx --config flow/bukoba_rx/config.mk $(addprefix --lef ,$(STDCELL_LEF) $(BUKOBA_RX_MACRO_LEFS))

top-floorplan-check:
	$(BUKOBA_RX_FLOORPLAN_CHECK) --def $(BUKOBA_RX_PLACED_DEF)

# the same check must refuse a top whose north-east partition is not mirrored
top-floorplan-case:
	mkdir -p $(CHECKS_DIR)/bukoba_rx
	sed -f tests/cases/floorplan/unmirrored_partition.sed $(BUKOBA_RX_PLACED_DEF) > $(CHECKS_DIR)/bukoba_rx/unmirrored_partition.def
	! $(BUKOBA_RX_FLOORPLAN_CHECK) --def $(CHECKS_DIR)/bukoba_rx/unmirrored_partition.def > $(CHECKS_DIR)/bukoba_rx/unmirrored_partition.log
	grep -q '^FAIL orientation u_dec1' $(CHECKS_DIR)/bukoba_rx/unmirrored_partition.log

# the project's checks on the files that their variables name (placed files
# by default); checks, signoff-eco and checks-150 name the routed ones
own-checks: scale-zero floorplan-check floorplan-check-routed top-floorplan-check top-floorplan-check-routed networks-check ldpc_dec-scan bukoba_rx-scan ldpc_dec-known bukoba_rx-known flat-timing ir-total clock-skew top-antenna clock-trunk-check clock-trunk-case scan-enable-window

check-cases: write-loop-case drop-write-case floorplan-case floorplan-case-routed networks-case top-floorplan-case scan-case known-case ldpc_dec-check-case bukoba_rx-check-case ldpc_dec-equivalence-case flat-case flat-budget-case-routed ir-case skew-case antenna-case eco-wire-case eco-pin-case eco-path-case eco-equivalence-case lef-case eco-frozen-case power-breakdown-case area-breakdown-case power-estimate-case mutant-proof-case-eco mutant-proof-case-lanes mutant-proof-case-29 scale-zero-case scan-enable-window-case

# The budget case needs a layout on which the committed budgets hold, which
# the routed levels' extraction is. On placement estimates with ideal clocks
# the placed top can read a partition input over its side.
.PHONY: flat-budget-case-routed
flat-budget-case-routed:
	$(MAKE) --no-print-directory flat-budget-case $(FLAT_EXTRACTED) \
	  LDPC_DEC_FLAT_SPEF=$(SIGNOFF_OUT)/ldpc_dec/parasitics/slow_1p08V_125C.spef \
	  BUKOBA_RX_FLAT_SPEF=$(SIGNOFF_OUT)/bukoba_rx/parasitics/slow_1p08V_125C.spef

# the cases that take minutes, in turn; the mutant cases share the proof
# folders of make mutant-proofs and must not run beside it
check-cases-long: mutant-proof-case mutant-proof-case-11 mutant-proof-case-13 mutant-proof-case-28

# antenna ratios of the merged top GDS, counting no diode that only a higher
# metal joins, which the sign-off deck does
ANTENNA_STRICT = $(PYTHON) checks/antenna_strict.py

TOP_ANTENNA_GDS ?= $(BUKOBA_RX_RESULTS)/6_final.gds

top-antenna:
	$(ANTENNA_STRICT) --gds $(TOP_ANTENNA_GDS) --top bukoba_rx --out $(CHECKS_DIR)/antenna

# the same check must refuse a gate under a long wire with no diode
antenna-case:
	mkdir -p $(CHECKS_DIR)/antenna_case
	$(PYTHON) tests/cases/antenna/long_wire.py $(CHECKS_DIR)/antenna_case/long_wire.gds
	! $(ANTENNA_STRICT) --gds $(CHECKS_DIR)/antenna_case/long_wire.gds --top long_wire --out $(CHECKS_DIR)/antenna_case > $(CHECKS_DIR)/antenna_case/check.log
	grep -q '^FAIL Ant.b_Metal1: 1' $(CHECKS_DIR)/antenna_case/check.log

# static drop of both levels on one rail, from the two whole sign-off runs
IR_PARTITION_REPORT ?= $(SIGNOFF_OUT)/ldpc_dec/report.json
IR_TOP_REPORT ?= $(SIGNOFF_OUT)/bukoba_rx/report.json
IR_TOTAL = $(PYTHON) checks/ir_total.py --partition $(IR_PARTITION_REPORT)

ir-total:
	$(IR_TOTAL) --top $(IR_TOP_REPORT)

# the same check must refuse a top whose drop is over its share
ir-case:
	mkdir -p $(CHECKS_DIR)/ir
	sed -f tests/cases/ir/over_share.sed $(SIGNOFF_OUT)/bukoba_rx/report.json > $(CHECKS_DIR)/ir/over_share.json
	! $(IR_TOTAL) --top $(CHECKS_DIR)/ir/over_share.json > $(CHECKS_DIR)/ir/over_share.log
	grep -q '^FAIL VDD' $(CHECKS_DIR)/ir/over_share.log

# where each level's power goes, from the two whole sign-off runs
POWER_PARTITION_RUN ?= $(SIGNOFF_OUT)/ldpc_dec
POWER_TOP_RUN ?= $(SIGNOFF_OUT)/bukoba_rx
POWER_PARTITION_ECO_RUN ?= $(ECO_OUT)/ldpc_dec_eco
POWER_TOP_ECO_RUN ?= $(ECO_OUT)/bukoba_rx_eco
POWER_ESTIMATE_DIR ?= $(CHECKS_DIR)/power_estimate
POWER_BREAKDOWN = $(PYTHON) checks/power_breakdown.py --liberty $(STDCELL_TYP_LIB)

power-breakdown:
	mkdir -p $(CHECKS_DIR)/power
	$(POWER_BREAKDOWN) $(POWER_PARTITION_RUN) --level ldpc_dec --csv $(CHECKS_DIR)/power/ldpc_dec.csv > $(CHECKS_DIR)/power/ldpc_dec.txt
	$(POWER_BREAKDOWN) $(POWER_TOP_RUN) --level bukoba_rx --partition $(POWER_PARTITION_RUN)/report.json --csv $(CHECKS_DIR)/power/bukoba_rx.csv > $(CHECKS_DIR)/power/bukoba_rx.txt
	head -12 $(CHECKS_DIR)/power/ldpc_dec.txt $(CHECKS_DIR)/power/bukoba_rx.txt

# the breakdown must refuse an instance table that lost a row
power-breakdown-case:
	rm -rf $(CHECKS_DIR)/power_case && mkdir -p $(CHECKS_DIR)/power_case
	cp -r $(POWER_PARTITION_RUN)/report.json $(POWER_PARTITION_RUN)/power $(POWER_PARTITION_RUN)/activity $(POWER_PARTITION_RUN)/layout $(CHECKS_DIR)/power_case/
	sed -i '/^u_post0\.u_mem\t/d' $(CHECKS_DIR)/power_case/power/instances.tsv
	! $(POWER_BREAKDOWN) $(CHECKS_DIR)/power_case --level ldpc_dec > $(CHECKS_DIR)/power_case/check.log
	grep -q '^FAIL instance table' $(CHECKS_DIR)/power_case/check.log

# A reset loads the snapshot through cn_scale, so the base check-node
# function and the offset change's must both map a magnitude of 0 to 0.
scale_zero = yosys -q -p "read_verilog -sv $(1); prep -top cn_scale; sat -set magnitude 0 -prove scaled 0 -verify"
SCALE_ZERO_CASE = $(CHECKS_DIR)/scale_zero_case

.PHONY: scale-zero scale-zero-case
scale-zero: $(ECO_RTL_STAMP)
	$(call scale_zero,rtl/cn_scale.sv)
	$(call scale_zero,$(ECO_RTL_DIR)/cn_scale.sv)
	@echo "scale-zero: both check-node functions map 0 to 0"

# the same proof must refuse a function that maps 0 to 1
scale-zero-case:
	rm -rf $(SCALE_ZERO_CASE) && mkdir -p $(SCALE_ZERO_CASE)
	sed -f tests/cases/formal/scale_zero.sed rtl/cn_scale.sv > $(SCALE_ZERO_CASE)/cn_scale.sv
	! cmp -s rtl/cn_scale.sv $(SCALE_ZERO_CASE)/cn_scale.sv
	! $(call scale_zero,$(SCALE_ZERO_CASE)/cn_scale.sv) > $(SCALE_ZERO_CASE)/proof.log 2>&1
	grep -q 'proof did fail' $(SCALE_ZERO_CASE)/proof.log

# where the partition's area goes, placed and routed
AREA_BREAKDOWN = $(PYTHON) checks/area_breakdown.py --netlist $(LDPC_DEC_NETLIST) $(addprefix --lef ,$(LDPC_DEC_LEFS)) \
	$(addprefix --liberty ,$(call view_libs_typ,$(SRAM_2P))) --rc $(PLATFORM_DIR)/setRC.tcl
AREA_CASE = $(CHECKS_DIR)/area_case

.PHONY: area-breakdown area-breakdown-case
area-breakdown:
	mkdir -p $(CHECKS_DIR)/area
	$(AREA_BREAKDOWN) --def $(LDPC_DEC_PLACED_DEF) --csv $(CHECKS_DIR)/area/placed.csv > $(CHECKS_DIR)/area/placed.txt || (tail -n 1 $(CHECKS_DIR)/area/placed.txt; false)
	$(AREA_BREAKDOWN) --def $(LDPC_DEC_RESULTS)/6_final.def --csv $(CHECKS_DIR)/area/routed.csv > $(CHECKS_DIR)/area/routed.txt || (tail -n 1 $(CHECKS_DIR)/area/routed.txt; false)
	grep -h '^used\|^utilization' $(CHECKS_DIR)/area/placed.txt $(CHECKS_DIR)/area/routed.txt

# the breakdown must refuse a cell without an area and a DEF that lost a cell
area-breakdown-case:
	rm -rf $(AREA_CASE) && mkdir -p $(AREA_CASE)
	sed -f tests/cases/area/unknown_master.sed $(LDPC_DEC_PLACED_DEF) > $(AREA_CASE)/unknown_master.def
	! cmp -s $(LDPC_DEC_PLACED_DEF) $(AREA_CASE)/unknown_master.def
	! $(AREA_BREAKDOWN) --def $(AREA_CASE)/unknown_master.def > $(AREA_CASE)/unknown_master.log
	grep -q '^FAIL master sg13g2_slgcp_9 has no area' $(AREA_CASE)/unknown_master.log
	sed -f tests/cases/area/lost_component.sed $(LDPC_DEC_PLACED_DEF) > $(AREA_CASE)/lost_component.def
	! cmp -s $(LDPC_DEC_PLACED_DEF) $(AREA_CASE)/lost_component.def
	! $(AREA_BREAKDOWN) --def $(AREA_CASE)/lost_component.def > $(AREA_CASE)/lost_component.log
	grep -q '^FAIL groups hold [0-9]* cells against [0-9]* in the DEF' $(AREA_CASE)/lost_component.log

# SRAM states at each edge of the SRAM's own clock, counted on the RTL in the
# workload run of each level. Verilator runs the bench, because the sign-off's
# activity run is Verilator's with these seed and plusargs, so the bench draws
# the same stimulus. The RTL is cycle-equal to the layout netlist.
SRAM_STATES_DIR ?= $(CHECKS_DIR)/sram_states
SRAM_STATES_SOURCES = $(CELL_MODELS) $(BUKOBA_RX_SRAM_MODELS) $(wildcard checks/sram_states/*.sv)
SRAM_STATES_BUILD = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	--x-initial unique --x-assign unique -j $(CHECK_THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
SRAM_STATES_PERIOD = 7.299
SRAM_STATES_RUN = +verilator+seed+1 +period_ns=$(SRAM_STATES_PERIOD)
SRAM_STATES = $(addprefix $(SRAM_STATES_DIR)/,ldpc_dec.log bukoba_rx.log ldpc_dec_eco.log bukoba_rx_eco.log)

# $(call sram_states,BENCH,FILES,PLUSARGS) writes the bench's log, with the
# counts, to the target
sram_states = rm -rf $(basename $@) && mkdir -p $(basename $@) && \
	$(SRAM_STATES_BUILD) --Mdir $(basename $@) -o bench --top-module $(1) $(SRAM_STATES_SOURCES) $(2) \
	  > $(basename $@)/build.log 2>&1 || (tail -20 $(basename $@)/build.log; exit 1); \
	$(basename $@)/bench $(SRAM_STATES_RUN) $(3) > $@.run 2>&1 && grep -q '^BENCH PASS' $@.run \
	  || (tail -20 $@.run; exit 1); \
	mv $@.run $@

$(SRAM_STATES_DIR)/ldpc_dec.log: $(LDPC_DEC_RTL) tb/ldpc_dec_tb.sv $(SRAM_STATES_SOURCES)
	$(call sram_states,ldpc_dec_tb,$(LDPC_DEC_RTL) tb/ldpc_dec_tb.sv,+test=converge)

$(SRAM_STATES_DIR)/bukoba_rx.log: $(BUKOBA_RX_RTL) tb/bukoba_rx_tb.sv $(SRAM_STATES_SOURCES)
	$(call sram_states,bukoba_rx_tb,$(BUKOBA_RX_RTL) tb/bukoba_rx_tb.sv,+test=workload)

$(SRAM_STATES_DIR)/ldpc_dec_eco.log: $(ECO_RTL_STAMP) tb/ldpc_dec_tb.sv $(SRAM_STATES_SOURCES)
	$(call sram_states,ldpc_dec_tb,$(LDPC_DEC_ECO_RTL) tb/ldpc_dec_tb.sv,+test=converge +cases=tests/cases/offset/ldpc_dec)

$(SRAM_STATES_DIR)/bukoba_rx_eco.log: $(ECO_RTL_STAMP) tb/bukoba_rx_tb.sv $(SRAM_STATES_SOURCES)
	$(call sram_states,bukoba_rx_tb,$(BUKOBA_RX_ECO_KNOWN_RTL) tb/bukoba_rx_tb.sv,+test=workload +cases=tests/cases/offset/bukoba_rx)

.PHONY: sram-states
sram-states: $(SRAM_STATES)

# supply estimate with every SRAM state counted as it occurs, base and ECO'd
power-estimate: $(SRAM_STATES)
	mkdir -p $(POWER_ESTIMATE_DIR)
	$(POWER_BREAKDOWN) $(POWER_PARTITION_RUN) --level ldpc_dec --estimate $(POWER_ESTIMATE_DIR)/ldpc_dec.csv \
	  --sram-states $(SRAM_STATES_DIR)/ldpc_dec.log > $(POWER_ESTIMATE_DIR)/ldpc_dec.txt || (tail -n 1 $(POWER_ESTIMATE_DIR)/ldpc_dec.txt; false)
	$(POWER_BREAKDOWN) $(POWER_TOP_RUN) --level bukoba_rx --partition $(POWER_PARTITION_RUN)/report.json --estimate $(POWER_ESTIMATE_DIR)/bukoba_rx.csv \
	  --sram-states $(SRAM_STATES_DIR)/bukoba_rx.log --partition-sram-states $(SRAM_STATES_DIR)/ldpc_dec.log \
	  > $(POWER_ESTIMATE_DIR)/bukoba_rx.txt || (tail -n 1 $(POWER_ESTIMATE_DIR)/bukoba_rx.txt; false)
	$(POWER_BREAKDOWN) $(POWER_PARTITION_ECO_RUN) --level ldpc_dec --estimate $(POWER_ESTIMATE_DIR)/ldpc_dec_eco.csv \
	  --sram-states $(SRAM_STATES_DIR)/ldpc_dec_eco.log > $(POWER_ESTIMATE_DIR)/ldpc_dec_eco.txt || (tail -n 1 $(POWER_ESTIMATE_DIR)/ldpc_dec_eco.txt; false)
	$(POWER_BREAKDOWN) $(POWER_TOP_ECO_RUN) --level bukoba_rx --partition $(POWER_PARTITION_ECO_RUN)/report.json --estimate $(POWER_ESTIMATE_DIR)/bukoba_rx_eco.csv \
	  --sram-states $(SRAM_STATES_DIR)/bukoba_rx_eco.log --partition-sram-states $(SRAM_STATES_DIR)/ldpc_dec_eco.log \
	  > $(POWER_ESTIMATE_DIR)/bukoba_rx_eco.txt || (tail -n 1 $(POWER_ESTIMATE_DIR)/bukoba_rx_eco.txt; false)
	sed -n '/^SRAM internal/,$$p' $(POWER_ESTIMATE_DIR)/ldpc_dec.txt $(POWER_ESTIMATE_DIR)/bukoba_rx.txt $(POWER_ESTIMATE_DIR)/ldpc_dec_eco.txt $(POWER_ESTIMATE_DIR)/bukoba_rx_eco.txt

# The estimate must refuse an activity that lost an SRAM enable, an SRAM view
# that lost the write state, which it can no longer reproduce, counts that
# lost an SRAM, counts whose edges at one clock pin fall short of the
# activity's, counts with edges in an unknown state, and counts that move
# three idle edges of an ungated port to reads, one more than the agreement
# with the shared-net figure allows.
POWER_ESTIMATE_CASE = $(CHECKS_DIR)/power_estimate_case
POWER_ESTIMATE_CASE_RUN = $(POWER_BREAKDOWN) $(POWER_ESTIMATE_CASE) --level ldpc_dec --estimate $(POWER_ESTIMATE_CASE)/estimate.csv

power-estimate-case: $(SRAM_STATES_DIR)/ldpc_dec.log
	rm -rf $(POWER_ESTIMATE_CASE) && mkdir -p $(POWER_ESTIMATE_CASE)/power $(POWER_ESTIMATE_CASE)/activity $(POWER_ESTIMATE_CASE)/layout
	cp $(POWER_PARTITION_RUN)/report.json $(POWER_ESTIMATE_CASE)/
	cp $(POWER_PARTITION_RUN)/power/power.tcl $(POWER_PARTITION_RUN)/power/instances.tsv $(POWER_PARTITION_RUN)/power/macro*.lib $(POWER_ESTIMATE_CASE)/power/
	cp $(POWER_PARTITION_RUN)/layout/final.v $(POWER_ESTIMATE_CASE)/layout/
	sed '/^set "::so::activity(u_check\.u_mem\.B_WEN)"/d' $(POWER_PARTITION_RUN)/activity/activity.tcl > $(POWER_ESTIMATE_CASE)/activity/activity.tcl
	! $(POWER_ESTIMATE_CASE_RUN) --sram-states $(SRAM_STATES_DIR)/ldpc_dec.log > $(POWER_ESTIMATE_CASE)/activity.log
	grep -q '^FAIL estimate: u_check.u_mem.B_WEN has no activity' $(POWER_ESTIMATE_CASE)/activity.log
	cp $(POWER_PARTITION_RUN)/activity/activity.tcl $(POWER_ESTIMATE_CASE)/activity/
	cp $(POWER_PARTITION_RUN)/power/macro0.lib $(POWER_ESTIMATE_CASE)/power/macro0.lib.kept
	sed -i '/internal_power() {/{N;/"B_MEN  & B_WEN  & !B_REN"/{N;N;N;N;N;N;N;d}}' $(POWER_ESTIMATE_CASE)/power/macro0.lib
	! grep -q '"B_MEN  & B_WEN  & !B_REN"' $(POWER_ESTIMATE_CASE)/power/macro0.lib
	! $(POWER_ESTIMATE_CASE_RUN) --sram-states $(SRAM_STATES_DIR)/ldpc_dec.log > $(POWER_ESTIMATE_CASE)/liberty.log
	grep -q '^FAIL estimate: u_check.u_mem internal power reproduced' $(POWER_ESTIMATE_CASE)/liberty.log
	mv $(POWER_ESTIMATE_CASE)/power/macro0.lib.kept $(POWER_ESTIMATE_CASE)/power/macro0.lib
	grep -v '^sram_states ldpc_dec_tb\.dut\.u_check\.u_mem\.' $(SRAM_STATES_DIR)/ldpc_dec.log > $(POWER_ESTIMATE_CASE)/no_check.log
	! $(POWER_ESTIMATE_CASE_RUN) --sram-states $(POWER_ESTIMATE_CASE)/no_check.log > $(POWER_ESTIMATE_CASE)/no_check.txt
	grep -q '^FAIL states: no counted states for u_check.u_mem.A_CLK' $(POWER_ESTIMATE_CASE)/no_check.txt
	sed -E 's/^(sram_states ldpc_dec_tb\.dut\.u_check\.u_mem\.u_state_a A_CLK \S+ 000) [0-9]+$$/\1 0/' \
	  $(SRAM_STATES_DIR)/ldpc_dec.log > $(POWER_ESTIMATE_CASE)/no_idle.log
	test $$(diff $(SRAM_STATES_DIR)/ldpc_dec.log $(POWER_ESTIMATE_CASE)/no_idle.log | grep -c '^>') -eq 1
	! $(POWER_ESTIMATE_CASE_RUN) --sram-states $(POWER_ESTIMATE_CASE)/no_idle.log > $(POWER_ESTIMATE_CASE)/no_idle.txt
	grep -q '^FAIL states: u_check.u_mem.A_CLK has [0-9]* counted edges against' $(POWER_ESTIMATE_CASE)/no_idle.txt
	sed -E 's/^(sram_states ldpc_dec_tb\.dut\.u_post0\.u_mem\.u_state_b B_CLK \S+ unknown) 0$$/\1 2/' \
	  $(SRAM_STATES_DIR)/ldpc_dec.log > $(POWER_ESTIMATE_CASE)/unknown.log
	test $$(diff $(SRAM_STATES_DIR)/ldpc_dec.log $(POWER_ESTIMATE_CASE)/unknown.log | grep -c '^>') -eq 1
	! $(POWER_ESTIMATE_CASE_RUN) --sram-states $(POWER_ESTIMATE_CASE)/unknown.log > $(POWER_ESTIMATE_CASE)/unknown.txt
	grep -q '^FAIL states: u_post0.u_mem.B_CLK latched an unknown state on 2 edges' $(POWER_ESTIMATE_CASE)/unknown.txt
	awk '$$2 ~ /\.dut\.u_post0\.u_mem\.u_state_a$$/ && $$3 == "A_CLK" { if ($$5 == "000") $$6 -= 3; if ($$5 == "101") $$6 += 3 } 1' \
	  $(SRAM_STATES_DIR)/ldpc_dec.log > $(POWER_ESTIMATE_CASE)/three_reads.log
	test $$(diff $(SRAM_STATES_DIR)/ldpc_dec.log $(POWER_ESTIMATE_CASE)/three_reads.log | grep -c '^>') -eq 2
	! $(POWER_ESTIMATE_CASE_RUN) --sram-states $(POWER_ESTIMATE_CASE)/three_reads.log > $(POWER_ESTIMATE_CASE)/three_reads.txt
	grep -q '^FAIL states: u_post0.u_mem.A_CLK counted .* with pins on one net as one signal' $(POWER_ESTIMATE_CASE)/three_reads.txt

CI_STEPS = model-tests lock bench bench-150 slow-mac-bench write-loop-case drop-write-case coverage mutants scale-zero scale-zero-case partition-flow ldpc_dec-check-case ldpc_dec-equivalence-case top-flow bukoba_rx-check-case floorplan-check floorplan-case top-floorplan-check top-floorplan-case ldpc_dec-scan bukoba_rx-scan scan-case ldpc_dec-known bukoba_rx-known known-case early

# each step in turn, stopping at the first that fails, with a closing count
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step TOP_FLOW_VIEWS=placed; then passed=$$((passed + 1)); else failed=1; echo "ci: step $$step failed"; break; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ldpc_dec-routed-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TECH_LEF) $(LDPC_DEC_LEFS)" PICTURE_DEF=$(LDPC_DEC_RESULTS)/6_final.def PICTURE_PNG=doc/images/ldpc_dec$(PICTURE_GRADE)_routed.png openroad -no_splash -exit flow/picture.tcl

# every level from a clean checkout to GDS, the whole sign-off of each, and
# the project's own checks; outside CI. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv after a change that moves the figures.
FLAT_EXTRACTED = FLAT_PARASITICS=extracted FLAT_PROPAGATED=1 \
	LDPC_DEC_FLAT_NETLIST=$(SIGNOFF_OUT)/ldpc_dec/layout/final.v \
	BUKOBA_RX_FLAT_NETLIST=$(SIGNOFF_OUT)/bukoba_rx/layout/final.v
SKEW_ROUTED = LDPC_DEC_SKEW_NETLIST=$(SIGNOFF_OUT)/ldpc_dec/layout/final.v \
	BUKOBA_RX_SKEW_NETLIST=$(SIGNOFF_OUT)/bukoba_rx/layout/final.v \
	LDPC_DEC_SKEW_SPEF_SLOW=$(SIGNOFF_OUT)/ldpc_dec/parasitics/slow_1p08V_125C.spef \
	LDPC_DEC_SKEW_SPEF_FAST=$(SIGNOFF_OUT)/ldpc_dec/parasitics/fast_1p32V_m40C.spef \
	BUKOBA_RX_SKEW_SPEF_SLOW=$(SIGNOFF_OUT)/bukoba_rx/parasitics/slow_1p08V_125C.spef \
	BUKOBA_RX_SKEW_SPEF_FAST=$(SIGNOFF_OUT)/bukoba_rx/parasitics/fast_1p32V_m40C.spef

# the project's checks on the routed levels and their sign-off runs: final
# netlists, extraction and propagated clocks, flat timing at both corners
checks:
	$(MAKE) own-checks FLAT_CORNERS=slow $(FLAT_EXTRACTED) $(SKEW_ROUTED) \
	  LDPC_DEC_SCAN_NETLIST=$(abspath $(SIGNOFF_OUT))/ldpc_dec/layout/final.v \
	  BUKOBA_RX_SCAN_NETLIST=$(abspath $(SIGNOFF_OUT))/bukoba_rx/layout/final.v \
	  LDPC_DEC_FLAT_SPEF=$(SIGNOFF_OUT)/ldpc_dec/parasitics/slow_1p08V_125C.spef \
	  BUKOBA_RX_FLAT_SPEF=$(SIGNOFF_OUT)/bukoba_rx/parasitics/slow_1p08V_125C.spef
	$(MAKE) flat-timing FLAT_CORNERS=fast $(FLAT_EXTRACTED) \
	  LDPC_DEC_FLAT_SPEF=$(SIGNOFF_OUT)/ldpc_dec/parasitics/fast_1p32V_m40C.spef \
	  BUKOBA_RX_FLAT_SPEF=$(SIGNOFF_OUT)/bukoba_rx/parasitics/fast_1p32V_m40C.spef

signoff:
	$(MAKE) partition-flow
	$(MAKE) ldpc_dec-route ldpc_dec-routed-views
	$(SIGNOFF) run signoff/ldpc_dec.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ldpc_dec
	$(MAKE) top-flow
	$(MAKE) bukoba_rx-route bukoba_rx-views
	$(SIGNOFF) run signoff/bukoba_rx.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/bukoba_rx
	$(MAKE) checks
	$(MAKE) signoff-eco

# Worst slack of each path group of the top, base and ECO'd, in both modes
# at both corners, from the sign-off runs' databases and extraction with the
# partition's timing models. It is a report for the run record, not a check.
GROUP_DIR = $(CHECKS_DIR)/groups
GROUP_PORTS = scan_in[64] scan_in[65] scan_in[66] scan_in[70] scan_in[71]
group_spef_slow = slow_1p08V_125C
group_spef_fast = fast_1p32V_m40C
group_views_bukoba_rx = $(BUKOBA_RX_PARTITION_VIEWS)
group_views_bukoba_rx_eco = $(LDPC_DEC_ECO_VIEW_DIR)
group_run = GROUP_LIBS="$(call view_libs_$(3),$(SRAM_1P)) $(group_views_$(1))/ldpc_dec_$(3).lib" \
	GROUP_ODB=$(SIGNOFF_OUT)/$(1)/layout/final.odb GROUP_SPEF=$(SIGNOFF_OUT)/$(1)/parasitics/$(group_spef_$(3)).spef \
	GROUP_SDC=$(bukoba_rx_sdc_$(2)) GROUP_LABEL="$(1) $(2) $(3)" GROUP_PORTS="$(GROUP_PORTS)" \
	openroad -no_splash -threads $(CHECK_THREADS) -exit checks/group_slack.tcl > $(GROUP_DIR)/$(1)_$(2)_$(3).log 2>&1 \
	|| (tail -5 $(GROUP_DIR)/$(1)_$(2)_$(3).log; exit 1)

.PHONY: group-slack
group-slack:
	mkdir -p $(GROUP_DIR)
	$(foreach level,bukoba_rx bukoba_rx_eco,$(foreach mode,func shift,$(foreach corner,slow fast,$(call group_run,$(level),$(mode),$(corner)) &&))) true
	grep -h '^group\|^port' $(GROUP_DIR)/*.log | grep -v untimed

# The ten cells of the partition's reset trees with the largest load, with
# their output slew, from the sign-off netlist and slow extraction. It is a
# report for the run record, not a check.
LEAVES_OUT ?= $(SIGNOFF_OUT)/ldpc_dec
LEAVES_SDC ?= $(LDPC_DEC_FUNC_SDC)

.PHONY: reset-leaves
reset-leaves:
	mkdir -p $(CHECKS_DIR)
	LEAVES_LIBS="$(call view_libs_slow,$(SRAM_2P))" LEAVES_NETLIST=$(LEAVES_OUT)/layout/final.v \
	LEAVES_SPEF=$(LEAVES_OUT)/parasitics/slow_1p08V_125C.spef LEAVES_SDC=$(LEAVES_SDC) \
	sta -no_splash -exit checks/reset_leaves.tcl > $(CHECKS_DIR)/reset_leaves.log 2>&1 \
	|| (tail -5 $(CHECKS_DIR)/reset_leaves.log; exit 1)
	grep '^reset tree' $(CHECKS_DIR)/reset_leaves.log

# The ECO'd design on the signed-off base: the ECO, its proof and views, the
# LEF comparison, the top's GDS with the new partition, the whole sign-off of
# both levels and the own checks on the ECO'd files, in their own folder.
ECO_OUT = $(SIGNOFF_OUT)
BUKOBA_RX_ECO_KNOWN_RTL = $(patsubst $(PROJECT_ROOT)/rtl/%,$(ECO_RTL_DIR)/%,$(BUKOBA_RX_RTL))
ECO_CHECKS = CHECKS_DIR=$(BUILD_DIR)/checks_eco FLAT_DIR=$(BUILD_DIR)/checks_eco/flat \
	FLAT_PARASITICS=extracted FLAT_PROPAGATED=1 \
	LDPC_DEC_FLAT_NETLIST=$(ECO_OUT)/ldpc_dec_eco/layout/final.v \
	BUKOBA_RX_FLAT_NETLIST=$(ECO_OUT)/bukoba_rx_eco/layout/final.v \
	LDPC_DEC_SKEW_NETLIST=$(ECO_OUT)/ldpc_dec_eco/layout/final.v \
	BUKOBA_RX_SKEW_NETLIST=$(ECO_OUT)/bukoba_rx_eco/layout/final.v \
	LDPC_DEC_SKEW_SPEF_SLOW=$(ECO_OUT)/ldpc_dec_eco/parasitics/slow_1p08V_125C.spef \
	LDPC_DEC_SKEW_SPEF_FAST=$(ECO_OUT)/ldpc_dec_eco/parasitics/fast_1p32V_m40C.spef \
	BUKOBA_RX_SKEW_SPEF_SLOW=$(ECO_OUT)/bukoba_rx_eco/parasitics/slow_1p08V_125C.spef \
	BUKOBA_RX_SKEW_SPEF_FAST=$(ECO_OUT)/bukoba_rx_eco/parasitics/fast_1p32V_m40C.spef \
	LDPC_DEC_SCAN_NETLIST=$(abspath $(ECO_OUT))/ldpc_dec_eco/layout/final.v \
	BUKOBA_RX_SCAN_NETLIST=$(abspath $(ECO_OUT))/bukoba_rx_eco/layout/final.v \
	LDPC_DEC_KNOWN_RTL="$(LDPC_DEC_ECO_RTL)" BUKOBA_RX_KNOWN_RTL="$(BUKOBA_RX_ECO_KNOWN_RTL)" \
	LDPC_DEC_KNOWN_NETLIST=$(LDPC_DEC_ECO_NETLIST) \
	NETWORKS_ODB=$(LDPC_DEC_ECO_RESULTS)/6_final.odb NETWORKS_SPEF_DIR=$(ECO_OUT)/ldpc_dec_eco/parasitics \
	LDPC_DEC_FLOORPLAN_ROUTED_DEF=$(LDPC_DEC_ECO_RESULTS)/6_final.def BUKOBA_RX_FLOORPLAN_ROUTED_DEF=$(BUKOBA_RX_ECO_RESULTS)/6_final.def \
	IR_PARTITION_REPORT=$(ECO_OUT)/ldpc_dec_eco/report.json IR_TOP_REPORT=$(ECO_OUT)/bukoba_rx_eco/report.json \
	TOP_ANTENNA_GDS=$(BUKOBA_RX_ECO_RESULTS)/6_final.gds

signoff-eco:
	$(MAKE) eco eco-equivalence eco-views eco-wire-case eco-pin-case eco-path-case
	$(MAKE) eco-lef-compare
	$(MAKE) eco-top eco-designs
	$(MAKE) eco-frozen-compare
	$(SIGNOFF) run signoff/ldpc_dec_eco.toml -j 8 $(SIGNOFF_FLAGS) --out $(ECO_OUT)/ldpc_dec_eco
	$(SIGNOFF) run signoff/bukoba_rx_eco.toml -j 8 $(SIGNOFF_FLAGS) --out $(ECO_OUT)/bukoba_rx_eco
	$(MAKE) own-checks FLAT_CORNERS=slow $(ECO_CHECKS) \
	  LDPC_DEC_FLAT_SPEF=$(ECO_OUT)/ldpc_dec_eco/parasitics/slow_1p08V_125C.spef \
	  BUKOBA_RX_FLAT_SPEF=$(ECO_OUT)/bukoba_rx_eco/parasitics/slow_1p08V_125C.spef
	$(MAKE) flat-timing FLAT_CORNERS=fast $(ECO_CHECKS) \
	  LDPC_DEC_FLAT_SPEF=$(ECO_OUT)/ldpc_dec_eco/parasitics/fast_1p32V_m40C.spef \
	  BUKOBA_RX_FLAT_SPEF=$(ECO_OUT)/bukoba_rx_eco/parasitics/fast_1p32V_m40C.spef

bukoba_rx-routed-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(BUKOBA_RX_MACRO_LEFS)" PICTURE_DEF=$(BUKOBA_RX_RESULTS)/6_final.def PICTURE_PNG=doc/images/bukoba_rx$(PICTURE_GRADE)_routed.png openroad -no_splash -exit flow/picture.tcl


# the ECO'd partition's abstract against the base's: outline and pins
LEF_COMPARE = $(PYTHON) checks/lef_compare.py --base $(LDPC_DEC_VIEWS)/ldpc_dec.lef

eco-lef-compare:
	$(LEF_COMPARE) --changed $(LDPC_DEC_ECO_VIEW_DIR)/ldpc_dec.lef

# the same check must refuse an abstract with one pin moved by a pitch
lef-case:
	mkdir -p $(CHECKS_DIR)/lef_case
	sed -f tests/cases/lef/moved_pin.sed $(LDPC_DEC_ECO_VIEW_DIR)/ldpc_dec.lef > $(CHECKS_DIR)/lef_case/moved_pin.lef
	! cmp -s $(LDPC_DEC_ECO_VIEW_DIR)/ldpc_dec.lef $(CHECKS_DIR)/lef_case/moved_pin.lef
	! $(LEF_COMPARE) --changed $(CHECKS_DIR)/lef_case/moved_pin.lef > $(CHECKS_DIR)/lef_case/check.log
	grep -q '^FAIL pin res_valid shapes differ' $(CHECKS_DIR)/lef_case/check.log


# design descriptions of the ECO'd levels, from the base ones
ECO_DESIGNS = $(BUILD_DIR)/eco/designs

eco-designs: eco-rtl
	$(PYTHON) eco/design_json.py --base designs/ldpc_dec.json --rtl build/eco/rtl \
	  --cases tests/cases/offset/ldpc_dec --out $(ECO_DESIGNS)/ldpc_dec_eco.json
	$(PYTHON) eco/design_json.py --base design.json --rtl build/eco/rtl \
	  --cases tests/cases/offset/bukoba_rx --out $(ECO_DESIGNS)/bukoba_rx_eco.json


# the ECO'd partition's frozen table, from the ECO's change list
eco-frozen:
	$(PYTHON) eco/frozen_except.py --changes $(LDPC_DEC_ECO_REPORTS)/eco_changes.txt \
	  --start build/flow/ldpc_dec/results/ihp-sg13g2/ldpc_dec/base/6_final.def --out signoff/ldpc_dec_eco.frozen.toml

# the table that a change list gives against the committed one
ECO_FROZEN_CHANGES ?= $(LDPC_DEC_ECO_REPORTS)/eco_changes.txt
ECO_FROZEN_DIR ?= $(BUILD_DIR)/eco

.PHONY: eco-frozen-compare eco-frozen-case
eco-frozen-compare:
	mkdir -p $(ECO_FROZEN_DIR)
	$(PYTHON) eco/frozen_except.py --changes $(ECO_FROZEN_CHANGES) \
	  --start build/flow/ldpc_dec/results/ihp-sg13g2/ldpc_dec/base/6_final.def --out $(ECO_FROZEN_DIR)/ldpc_dec_eco.frozen.toml
	cmp $(ECO_FROZEN_DIR)/ldpc_dec_eco.frozen.toml signoff/ldpc_dec_eco.frozen.toml || (echo "signoff-eco: the ECO removed other cells; run make eco-frozen"; exit 1)

# The comparison must pass the ECO's own change list. It must refuse a list
# that lost a spare cell, one that names a spare cell missing from the base
# layout, and one that adds a spare cell which the ECO left unused.
ECO_FROZEN_CASE = $(BUILD_DIR)/cases_frozen
eco_frozen_case = $(MAKE) --no-print-directory eco-frozen-compare ECO_FROZEN_CHANGES=$(ECO_FROZEN_CASE)/$(1).txt \
	  ECO_FROZEN_DIR=$(ECO_FROZEN_CASE)/$(1) > $(ECO_FROZEN_CASE)/$(1).log 2>&1

eco-frozen-case:
	rm -rf $(ECO_FROZEN_CASE) && mkdir -p $(ECO_FROZEN_CASE)
	$(MAKE) --no-print-directory eco-frozen-compare ECO_FROZEN_DIR=$(ECO_FROZEN_CASE)/own > $(ECO_FROZEN_CASE)/own.log 2>&1 \
	  || (tail -3 $(ECO_FROZEN_CASE)/own.log; false)
	sed -f tests/cases/eco/dropped_spare.sed $(ECO_FROZEN_CHANGES) > $(ECO_FROZEN_CASE)/dropped_spare.txt
	test $$(diff $(ECO_FROZEN_CHANGES) $(ECO_FROZEN_CASE)/dropped_spare.txt | grep -c '^[<>]') -eq 1
	! $(call eco_frozen_case,dropped_spare)
	grep '^frozen_except: summary gives gates [0-9]* against [0-9]*$$' $(ECO_FROZEN_CASE)/dropped_spare.log
	sed -f tests/cases/eco/unknown_spare.sed $(ECO_FROZEN_CHANGES) > $(ECO_FROZEN_CASE)/unknown_spare.txt
	test $$(diff $(ECO_FROZEN_CHANGES) $(ECO_FROZEN_CASE)/unknown_spare.txt | grep -c '^>') -eq 1
	! $(call eco_frozen_case,unknown_spare)
	grep "^frozen_except: 'spare spare_lane[0-9]*_[0-9]*_99 .*' names no .* of " $(ECO_FROZEN_CASE)/unknown_spare.log
	$(PYTHON) tests/cases/eco/unused_spare.py --changes $(ECO_FROZEN_CHANGES) --def $(LDPC_DEC_RESULTS)/6_final.def \
	  > $(ECO_FROZEN_CASE)/unused_spare.txt
	test $$(diff $(ECO_FROZEN_CHANGES) $(ECO_FROZEN_CASE)/unused_spare.txt | grep -c '^>') -eq 2
	! $(call eco_frozen_case,unused_spare)
	grep '^signoff-eco: the ECO removed other cells; run make eco-frozen$$' $(ECO_FROZEN_CASE)/unused_spare.log


# Hand-off views of the ECO'd design, one folder a level under build/handoff:
# routed database (DEF and ODB), GDS, final netlist, SPEF of each corner from
# the sign-off extraction, and the SDC of each mode; the partition's abstract,
# Liberty of each corner and budget file; the top's abstract and Liberty for
# a parent level. The SDC files are written from the folder's own database
# and read back alone, and the checksum list leaves itself out.
HANDOFF = $(BUILD_DIR)/handoff
HANDOFF_LOGS = $(HANDOFF).logs
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
BUKOBA_RX_ECO_VIEWS = $(BUILD_DIR)/eco/flow/bukoba_rx/views

HANDOFF_PARTITION_RESULTS ?= $(LDPC_DEC_ECO_RESULTS)
HANDOFF_PARTITION_VIEWS ?= $(LDPC_DEC_ECO_VIEW_DIR)
HANDOFF_PARTITION_RUN ?= $(ECO_OUT)/ldpc_dec_eco
HANDOFF_BUDGETS ?= signoff/ldpc_dec.budgets.toml
HANDOFF_TOP_RESULTS ?= $(BUKOBA_RX_RESULTS)
HANDOFF_TOP_GDS ?= $(BUKOBA_RX_ECO_RESULTS)/6_final.gds
HANDOFF_TOP_VIEWS ?= $(BUKOBA_RX_ECO_VIEWS)
HANDOFF_TOP_RUN ?= $(ECO_OUT)/bukoba_rx_eco

handoff:
	$(MAKE) bukoba_rx-views BUKOBA_RX_PARTITION_VIEWS=$(HANDOFF_PARTITION_VIEWS) BUKOBA_RX_VIEWS=$(HANDOFF_TOP_VIEWS)
	rm -rf $(HANDOFF) $(HANDOFF_LOGS) && mkdir -p $(HANDOFF)/ldpc_dec $(HANDOFF)/bukoba_rx $(HANDOFF_LOGS)
	for kind in def odb gds v; do cp $(HANDOFF_PARTITION_RESULTS)/6_final.$$kind $(HANDOFF)/ldpc_dec/ldpc_dec.$$kind; done
	cp $(addprefix $(HANDOFF_PARTITION_VIEWS)/,ldpc_dec.lef ldpc_dec_slow.lib ldpc_dec_typ.lib ldpc_dec_fast.lib) $(HANDOFF)/ldpc_dec/
	for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_PARTITION_RUN)/parasitics/$$corner.spef $(HANDOFF)/ldpc_dec/ldpc_dec_$$corner.spef; done
	cp $(HANDOFF_BUDGETS) $(HANDOFF)/ldpc_dec/
	for kind in def odb v; do cp $(HANDOFF_TOP_RESULTS)/6_final.$$kind $(HANDOFF)/bukoba_rx/bukoba_rx.$$kind; done
	cp $(HANDOFF_TOP_GDS) $(HANDOFF)/bukoba_rx/bukoba_rx.gds
	cp $(addprefix $(HANDOFF_TOP_VIEWS)/,bukoba_rx.lef bukoba_rx_slow.lib bukoba_rx_typ.lib bukoba_rx_fast.lib) $(HANDOFF)/bukoba_rx/
	for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_TOP_RUN)/parasitics/$$corner.spef $(HANDOFF)/bukoba_rx/bukoba_rx_$$corner.spef; done
	$(call handoff_sdc,$(HANDOFF),$(HANDOFF_LOGS))
	cd $(HANDOFF) && find . -type f ! -path ./SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	cd $(HANDOFF) && sha256sum --check --strict --quiet SHA256SUMS
	@echo "handoff: $$(wc -l < $(HANDOFF)/SHA256SUMS) files in $(HANDOFF)"

# The write-back bound must refuse a loop one stage deeper: a copy of the
# partition with one more register on the posterior write drive and the
# column release, which still decodes bit exact, fails test converge on the
# assertion in layer_ctrl.
WRITE_LOOP_CASE = $(CHECKS_DIR)/write_loop_case

.PHONY: write-loop-case
write-loop-case:
	rm -rf $(WRITE_LOOP_CASE) && mkdir -p $(WRITE_LOOP_CASE)/rtl
	cp $(LDPC_DEC_RTL) $(WRITE_LOOP_CASE)/rtl/
	patch -d $(WRITE_LOOP_CASE) -p1 < tests/cases/loop/deeper_write.patch > $(WRITE_LOOP_CASE)/patch.log
	! $(check_sim) $(LDPC_DEC_SRAM_MODELS) $(addprefix $(WRITE_LOOP_CASE)/rtl/,$(notdir $(LDPC_DEC_RTL))) tb/ldpc_dec_tb.sv \
	  --top ldpc_dec_tb --seed 1 +test=converge > $(WRITE_LOOP_CASE)/sim.log 2>&1
	grep -q '^BENCH PASS' $(WRITE_LOOP_CASE)/sim.log
	grep -m 1 -E 'layer_ctrl.sv:[0-9]+.*assert' $(WRITE_LOOP_CASE)/sim.log

# A MAC slower than the stream, with drops between deliveries
# (tb/bukoba_rx_slow_mac_tb.sv). The sign-off counts this bench for its
# coverage and mutant draw but runs none of it in its bench item, so it runs
# here: the base RTL on its cases, and the offset RTL on the offset cases at
# 137 MHz and at the grade's period.
SLOW_MAC_DIR = $(CHECKS_DIR)/slow_mac
SLOW_MAC_PERIOD = 7.299

# $(call slow_mac_run,RTL,CASES,PERIOD,LOG) passes only on a log whose one
# verdict is BENCH PASS
slow_mac_run = $(check_sim) $(BUKOBA_RX_SRAM_MODELS) $(1) tb/bukoba_rx_slow_mac_tb.sv --top bukoba_rx_slow_mac_tb \
	  --seed 1 +cases=$(2) +period_ns=$(3) > $(4) 2>&1; \
	status=$$?; \
	grep -h -E '^(delivered|BENCH)' $(4); \
	test $$status -eq 0 && test "$$(grep -c 'BENCH' $(4))" = 1 && grep -q '^BENCH PASS$$' $(4)

.PHONY: slow-mac-bench drop-write-case
slow-mac-bench:
	$(MAKE) --no-print-directory grade-150-rtl
	rm -rf $(SLOW_MAC_DIR) && mkdir -p $(SLOW_MAC_DIR)
	$(call slow_mac_run,$(BUKOBA_RX_RTL),tests/cases/bukoba_rx,$(SLOW_MAC_PERIOD),$(SLOW_MAC_DIR)/base.log)
	$(call slow_mac_run,$(GRADE_150_BUKOBA_RX_RTL),tests/cases/offset/bukoba_rx,$(SLOW_MAC_PERIOD),$(SLOW_MAC_DIR)/offset.log)
	$(call slow_mac_run,$(GRADE_150_BUKOBA_RX_RTL),tests/cases/offset/bukoba_rx,$(GRADE_150_PERIOD),$(SLOW_MAC_DIR)/offset_150.log)

# The slow-MAC bench must refuse a deinterleaver that writes a bank on the
# start of a codeword that it drops: a copy of the top's RTL whose write
# enable follows the open codeword instead of the accepted pair fails on a
# delivered codeword's data. The bench ends with $finish either way, so the
# verdict is read from its log.
DROP_WRITE_CASE = $(CHECKS_DIR)/drop_write_case

drop-write-case:
	rm -rf $(DROP_WRITE_CASE) && mkdir -p $(DROP_WRITE_CASE)/rtl
	cp $(BUKOBA_RX_RTL) $(DROP_WRITE_CASE)/rtl/
	patch -d $(DROP_WRITE_CASE) -p1 < tests/cases/deint/drop_write.patch > $(DROP_WRITE_CASE)/patch.log
	$(check_sim) $(BUKOBA_RX_SRAM_MODELS) $(addprefix $(DROP_WRITE_CASE)/rtl/,$(notdir $(BUKOBA_RX_RTL))) tb/bukoba_rx_slow_mac_tb.sv \
	  --top bukoba_rx_slow_mac_tb --seed 1 +period_ns=$(SLOW_MAC_PERIOD) > $(DROP_WRITE_CASE)/sim.log 2>&1
	! grep -q 'BENCH PASS' $(DROP_WRITE_CASE)/sim.log
	grep -m 1 -E '^BENCH FAIL codeword [0-9]+ \(workload [0-9]+\) beat [0-9]: mac_data' $(DROP_WRITE_CASE)/sim.log

# partition mutants that change no port, each proved on a copy of its RTL file
# with the mutated line; a sed script that no longer matches fails the target.
# The lanes check of mutant 2 has no mutated line and reads the RTL as it is.
MUTANT_PROOFS = ldpc_dec_mutant_02 ldpc_dec_mutant_02_lanes ldpc_dec_mutant_11 ldpc_dec_mutant_13 ldpc_dec_mutant_28 ldpc_dec_mutant_29
MUTANT_RTL = rtl
MUTANT_OUT = build/formal

# the same proofs on the offset-patched RTL of the ECO
mutant-proofs-eco: MUTANT_RTL = $(ECO_RTL_DIR)
mutant-proofs-eco: MUTANT_OUT = build/formal_eco
mutant-proofs-eco: $(ECO_RTL_STAMP)

# Each run proves a copy of the job file whose RTL and mutant paths name the
# run's own folders. The job files in formal/ keep rtl/ and build/formal/ for
# the case targets below.
.PHONY: mutant-proofs mutant-proofs-eco
mutant-proofs mutant-proofs-eco:
	@failed=0; \
	for proof in $(MUTANT_PROOFS); do \
	  out=$(MUTANT_OUT)/$$proof; \
	  mkdir -p $$out; \
	  rm -f $$out/*_mutant.sv; \
	  for script in formal/$$proof/*.sed; do \
	    test -e $$script || continue; \
	    unit=$$(basename $$script .sed); \
	    sed -f $$script $(MUTANT_RTL)/$$unit.sv > $$out/$${unit}_mutant.sv; \
	    if test $$(diff $(MUTANT_RTL)/$$unit.sv $$out/$${unit}_mutant.sv | grep -c '^>') -ne 2; then \
	      echo "$@: $$script does not apply to $(MUTANT_RTL)/$$unit.sv"; failed=1; \
	    fi; \
	  done; \
	  if test -f formal/$$proof/schedule_states.py; then \
	    $(PYTHON) formal/$$proof/schedule_states.py $$out --rtl $(MUTANT_RTL) || failed=1; \
	  fi; \
	  sed -e 's|^rtl/|$(MUTANT_RTL)/|' -e 's|^build/formal/|$(MUTANT_OUT)/|' formal/$$proof/$$proof.sby > $$out/$$proof.sby; \
	  if sby -f -d $$out/proof $$out/$$proof.sby > $$out/sby.log 2>&1 && grep -q 'DONE (PASS' $$out/sby.log; then \
	    echo "$@: $$proof passed in $$(sed -n 's/.*Elapsed clock time.*]: \([0-9:]*\).*/\1/p' $$out/sby.log)"; \
	  else \
	    echo "$@: $$proof failed, see $$out/sby.log"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# the ldpc_dec_mutant_02 proof must refuse a check_ctrl that fetches every other word
mutant-proof-case:
	mkdir -p build/formal/ldpc_dec_mutant_02 build/formal/case
	sed -f tests/cases/formal/wrong_step.sed rtl/check_ctrl.sv > build/formal/ldpc_dec_mutant_02/check_ctrl_mutant.sv
	! cmp -s rtl/check_ctrl.sv build/formal/ldpc_dec_mutant_02/check_ctrl_mutant.sv
	! sby -f -d build/formal/case/proof formal/ldpc_dec_mutant_02/ldpc_dec_mutant_02.sby > build/formal/case/sby.log 2>&1
	grep -q 'DONE (FAIL' build/formal/case/sby.log
	rm build/formal/ldpc_dec_mutant_02/check_ctrl_mutant.sv

# the lanes check of mutant 2 must refuse a lane 2 prefetch bit that loads
# under check_load word 0
MUTANT_CASE_LANES = build/formal_case_lanes

.PHONY: mutant-proof-case-lanes
mutant-proof-case-lanes:
	rm -rf $(MUTANT_CASE_LANES) && mkdir -p $(MUTANT_CASE_LANES)
	cp -rp rtl $(MUTANT_CASE_LANES)/rtl
	sed -i -f tests/cases/formal/lane_word_zero.sed $(MUTANT_CASE_LANES)/rtl/cn_lane.sv
	test $$(diff rtl/cn_lane.sv $(MUTANT_CASE_LANES)/rtl/cn_lane.sv | grep -c '^>') -eq 1
	! $(MAKE) --no-print-directory mutant-proofs MUTANT_PROOFS=ldpc_dec_mutant_02_lanes \
	  MUTANT_RTL=$(MUTANT_CASE_LANES)/rtl MUTANT_OUT=$(MUTANT_CASE_LANES) > $(MUTANT_CASE_LANES)/make.log 2>&1
	grep 'mutant-proofs: ldpc_dec_mutant_02_lanes failed' $(MUTANT_CASE_LANES)/make.log
	grep -q 'returned FAIL' $(MUTANT_CASE_LANES)/ldpc_dec_mutant_02_lanes/sby.log

# the ldpc_dec_mutant_11 proof must refuse a dec_ctrl that stops the decoder clock
# while a result is unloaded; its base case is only two cycles deep, so the
# refusal is expected from the induction step
.PHONY: mutant-proof-case-11
mutant-proof-case-11:
	mkdir -p build/formal/ldpc_dec_mutant_11 build/formal/case_11
	sed -f tests/cases/formal/clock_off_unload.sed rtl/dec_ctrl.sv > build/formal/ldpc_dec_mutant_11/dec_ctrl_mutant.sv
	sed -f formal/ldpc_dec_mutant_11/ldpc_dec.sed rtl/ldpc_dec.sv > build/formal/ldpc_dec_mutant_11/ldpc_dec_mutant.sv
	test $$(diff rtl/dec_ctrl.sv build/formal/ldpc_dec_mutant_11/dec_ctrl_mutant.sv | grep -c '^>') -eq 2
	! sby -f -d build/formal/case_11/proof formal/ldpc_dec_mutant_11/ldpc_dec_mutant_11.sby > build/formal/case_11/sby.log 2>&1
	grep -Eq 'returned FAIL|Temporal induction failed' build/formal/case_11/sby.log
	rm build/formal/ldpc_dec_mutant_11/dec_ctrl_mutant.sv

# the ldpc_dec_mutant_28 proof must refuse a layer_ctrl copy that also lets a layer
# read a column before the previous layer has written it back
.PHONY: mutant-proof-case-28
mutant-proof-case-28:
	mkdir -p build/formal/ldpc_dec_mutant_28 build/formal/case_28
	sed -f formal/ldpc_dec_mutant_28/layer_ctrl.sed -f tests/cases/formal/short_read_gap.sed rtl/layer_ctrl.sv > build/formal/ldpc_dec_mutant_28/layer_ctrl_mutant.sv
	test $$(diff rtl/layer_ctrl.sv build/formal/ldpc_dec_mutant_28/layer_ctrl_mutant.sv | grep -c '^>') -eq 3
	$(PYTHON) formal/ldpc_dec_mutant_28/schedule_states.py build/formal/ldpc_dec_mutant_28
	! sby -f -d build/formal/case_28/proof formal/ldpc_dec_mutant_28/ldpc_dec_mutant_28.sby > build/formal/case_28/sby.log 2>&1
	grep -Eq 'returned FAIL' build/formal/case_28/sby.log
	rm build/formal/ldpc_dec_mutant_28/layer_ctrl_mutant.sv

# the ldpc_dec_mutant_13 proof must refuse a mutant that also opens the loader's clock
# gate, behind which the beat buffer has no load condition of its own
.PHONY: mutant-proof-case-13
mutant-proof-case-13:
	mkdir -p build/formal/ldpc_dec_mutant_13 build/formal/case_13
	sed -f formal/ldpc_dec_mutant_13/clk_gate.sed rtl/clk_gate.sv > build/formal/ldpc_dec_mutant_13/clk_gate_mutant.sv
	sed -f formal/ldpc_dec_mutant_13/ldpc_dec.sed -f tests/cases/formal/open_load_gate.sed rtl/ldpc_dec.sv > build/formal/ldpc_dec_mutant_13/ldpc_dec_mutant.sv
	test $$(diff rtl/ldpc_dec.sv build/formal/ldpc_dec_mutant_13/ldpc_dec_mutant.sv | grep -c '^>') -eq 3
	! sby -f -d build/formal/case_13/proof formal/ldpc_dec_mutant_13/ldpc_dec_mutant_13.sby > build/formal/case_13/sby.log 2>&1
	grep -Eq 'returned FAIL|Temporal induction failed' build/formal/case_13/sby.log
	rm build/formal/ldpc_dec_mutant_13/ldpc_dec_mutant.sv

# the same target must refuse patched RTL whose loader runs on the decoder
# clock, which the mutant of ldpc_dec_mutant_13 keeps running between codewords
.PHONY: mutant-proof-case-eco
mutant-proof-case-eco: $(ECO_RTL_STAMP)
	rm -rf build/formal_case_eco && mkdir -p build/formal_case_eco
	cp -rp $(ECO_RTL_DIR) build/formal_case_eco/rtl
	sed -i -f tests/cases/formal/loader_on_decoder_clock.sed build/formal_case_eco/rtl/ldpc_dec.sv
	test $$(diff $(ECO_RTL_DIR)/ldpc_dec.sv build/formal_case_eco/rtl/ldpc_dec.sv | grep -c '^>') -eq 1
	! $(MAKE) --no-print-directory mutant-proofs-eco MUTANT_PROOFS=ldpc_dec_mutant_13 \
	  MUTANT_RTL=build/formal_case_eco/rtl MUTANT_OUT=build/formal_case_eco > build/formal_case_eco/make.log 2>&1
	! grep 'does not apply' build/formal_case_eco/make.log
	grep 'mutant-proofs-eco: ldpc_dec_mutant_13 failed' build/formal_case_eco/make.log
	grep -Eq 'returned FAIL|Temporal induction failed' build/formal_case_eco/ldpc_dec_mutant_13/sby.log

# the ldpc_dec_mutant_29 proof must refuse a mutant that also loads memory_last_block
# with 1 on every read, so the flag reaches snap_valid with a valid read
.PHONY: mutant-proof-case-29
mutant-proof-case-29:
	rm -rf build/formal_case_29 && mkdir -p build/formal_case_29/ldpc_dec_mutant_29
	sed -f formal/ldpc_dec_mutant_29/layer_ctrl.sed -f tests/cases/formal/last_block_always_set.sed rtl/layer_ctrl.sv > build/formal_case_29/ldpc_dec_mutant_29/layer_ctrl_mutant.sv
	test $$(diff rtl/layer_ctrl.sv build/formal_case_29/ldpc_dec_mutant_29/layer_ctrl_mutant.sv | grep -c '^>') -eq 3
	sed 's|^build/formal/|build/formal_case_29/|' formal/ldpc_dec_mutant_29/ldpc_dec_mutant_29.sby > build/formal_case_29/ldpc_dec_mutant_29.sby
	! sby -f -d build/formal_case_29/proof build/formal_case_29/ldpc_dec_mutant_29.sby > build/formal_case_29/sby.log 2>&1
	grep 'DONE (FAIL' build/formal_case_29/sby.log

# the mutant 91 proof must refuse a mutant whose start keeps failed, so the
# flag set by its reset fails the first iteration. The proof and this case
# run at commit d5c870a, the last whose stop_check has that flag, and are in
# no target list.
.PHONY: mutant-proof-case-91
mutant-proof-case-91:
	rm -rf build/formal_case_91 && mkdir -p build/formal_case_91/ldpc_dec_mutant_91
	sed -f formal/ldpc_dec_mutant_91/stop_check.sed -f tests/cases/formal/start_keeps_failed.sed rtl/stop_check.sv > build/formal_case_91/ldpc_dec_mutant_91/stop_check_mutant.sv
	test $$(diff rtl/stop_check.sv build/formal_case_91/ldpc_dec_mutant_91/stop_check_mutant.sv | grep -c '^>') -eq 3
	sed 's|^build/formal/|build/formal_case_91/|' formal/ldpc_dec_mutant_91/ldpc_dec_mutant_91.sby > build/formal_case_91/ldpc_dec_mutant_91.sby
	! sby -f -d build/formal_case_91/proof build/formal_case_91/ldpc_dec_mutant_91.sby > build/formal_case_91/sby.log 2>&1
	grep 'DONE (FAIL' build/formal_case_91/sby.log


# The 150 MHz grade: the offset min-sum RTL laid out anew at a core period of
# 6.666 ns, in a build folder of its own, by the scripts of the 137 MHz
# product with the grade's constraints, budgets and open lists.
GRADE_150_PERIOD = 6.666
GRADE_150_DIR = build/grade_150
GRADE_150_OUT = $(GRADE_150_DIR)/signoff
GRADE_150_RTL_DIR = $(GRADE_150_DIR)/eco/rtl
GRADE_150_RTL_STAMP = $(GRADE_150_RTL_DIR)/.patched
GRADE_150_LDPC_DEC_RTL = $(patsubst $(PROJECT_ROOT)/rtl/%,$(PROJECT_ROOT)/$(GRADE_150_RTL_DIR)/%,$(LDPC_DEC_RTL))
GRADE_150_BUKOBA_RX_RTL = $(patsubst $(PROJECT_ROOT)/rtl/%,$(PROJECT_ROOT)/$(GRADE_150_RTL_DIR)/%,$(BUKOBA_RX_RTL))
GRADE_150_PARTITION_RESULTS = $(GRADE_150_DIR)/flow/ldpc_dec/results/ihp-sg13g2/ldpc_dec/base
GRADE_150_TOP_RESULTS = $(GRADE_150_DIR)/flow/bukoba_rx/results/ihp-sg13g2/bukoba_rx/base
GRADE_150 = BUILD_DIR=$(PROJECT_ROOT)/$(GRADE_150_DIR) \
	LDPC_DEC_RTL="$(GRADE_150_LDPC_DEC_RTL)" BUKOBA_RX_RTL="$(GRADE_150_BUKOBA_RX_RTL)" \
	LDPC_DEC_FUNC_SDC=$(PROJECT_ROOT)/constraints/ldpc_dec_150.func.sdc \
	BUKOBA_RX_FUNC_SDC=$(PROJECT_ROOT)/constraints/bukoba_rx_150.func.sdc \
	LDPC_DEC_BUDGETS=$(PROJECT_ROOT)/signoff/ldpc_dec_150.budgets.toml \
	LDPC_DEC_FLOORPLAN_OPEN=flow/ldpc_dec/open_150 LDPC_DEC_FLOORPLAN_OPEN_ROUTED=flow/ldpc_dec/open_routed_150 \
	BUKOBA_RX_CLOCK_TRUNK=1 PICTURE_GRADE=_150
GRADE_150_CHECKS = FLAT_PARASITICS=extracted FLAT_PROPAGATED=1 \
	LDPC_DEC_FLAT_NETLIST=$(GRADE_150_OUT)/ldpc_dec_150/layout/final.v \
	BUKOBA_RX_FLAT_NETLIST=$(GRADE_150_OUT)/bukoba_rx_150/layout/final.v \
	LDPC_DEC_SKEW_NETLIST=$(GRADE_150_OUT)/ldpc_dec_150/layout/final.v \
	BUKOBA_RX_SKEW_NETLIST=$(GRADE_150_OUT)/bukoba_rx_150/layout/final.v \
	LDPC_DEC_SKEW_SPEF_SLOW=$(GRADE_150_OUT)/ldpc_dec_150/parasitics/slow_1p08V_125C.spef \
	LDPC_DEC_SKEW_SPEF_FAST=$(GRADE_150_OUT)/ldpc_dec_150/parasitics/fast_1p32V_m40C.spef \
	BUKOBA_RX_SKEW_SPEF_SLOW=$(GRADE_150_OUT)/bukoba_rx_150/parasitics/slow_1p08V_125C.spef \
	BUKOBA_RX_SKEW_SPEF_FAST=$(GRADE_150_OUT)/bukoba_rx_150/parasitics/fast_1p32V_m40C.spef \
	LDPC_DEC_SCAN_NETLIST=$(abspath $(GRADE_150_OUT))/ldpc_dec_150/layout/final.v \
	BUKOBA_RX_SCAN_NETLIST=$(abspath $(GRADE_150_OUT))/bukoba_rx_150/layout/final.v \
	NETWORKS_SPEF_DIR=$(GRADE_150_OUT)/ldpc_dec_150/parasitics \
	IR_PARTITION_REPORT=$(GRADE_150_OUT)/ldpc_dec_150/report.json IR_TOP_REPORT=$(GRADE_150_OUT)/bukoba_rx_150/report.json

.PHONY: grade-150-rtl grade-150-designs bench-150 signoff-150 checks-150 lef-compare-150 handoff-150 power-estimate-150 grade-150-pictures
grade-150-rtl:
	mkdir -p $(GRADE_150_DIR)
	$(MAKE) eco-rtl BUILD_DIR=$(PROJECT_ROOT)/$(GRADE_150_DIR)

$(GRADE_150_RTL_STAMP):
	$(MAKE) grade-150-rtl

grade-150-designs: grade-150-rtl
	$(PYTHON) eco/design_json.py --base designs/ldpc_dec.json --rtl $(GRADE_150_RTL_DIR) \
	  --cases tests/cases/offset/ldpc_dec --clock clk_core=$(GRADE_150_PERIOD) --sdc constraints/ldpc_dec_150.func.sdc \
	  --out $(GRADE_150_DIR)/designs/ldpc_dec_150.json
	$(PYTHON) eco/design_json.py --base design.json --rtl $(GRADE_150_RTL_DIR) \
	  --cases tests/cases/offset/bukoba_rx --clock clk_core=$(GRADE_150_PERIOD) --sdc constraints/bukoba_rx_150.func.sdc \
	  --out $(GRADE_150_DIR)/designs/bukoba_rx_150.json

# the grade's benches on the offset RTL at its period, in CI
bench-150: grade-150-designs
	$(SIGNOFF) run signoff/ldpc_dec_150.toml --only lock,design,bench --out $(GRADE_150_OUT)/ldpc_dec_150.bench
	$(SIGNOFF) run signoff/bukoba_rx_150.toml --only lock,design,bench --out $(GRADE_150_OUT)/bukoba_rx_150.bench

signoff-150: grade-150-designs
	$(MAKE) partition-flow $(GRADE_150)
	$(MAKE) ldpc_dec-route ldpc_dec-routed-views ldpc_dec-loop $(GRADE_150)
	$(SIGNOFF) run signoff/ldpc_dec_150.toml -j 8 $(SIGNOFF_FLAGS) --out $(GRADE_150_OUT)/ldpc_dec_150
	$(MAKE) top-flow $(GRADE_150)
	$(MAKE) bukoba_rx-route bukoba_rx-views $(GRADE_150)
	$(SIGNOFF) run signoff/bukoba_rx_150.toml -j 8 $(SIGNOFF_FLAGS) --out $(GRADE_150_OUT)/bukoba_rx_150
	$(MAKE) checks-150

# the project's checks on the grade's routed files and sign-off runs
checks-150:
	$(MAKE) own-checks FLAT_CORNERS=slow $(GRADE_150) $(GRADE_150_CHECKS) \
	  LDPC_DEC_FLAT_SPEF=$(GRADE_150_OUT)/ldpc_dec_150/parasitics/slow_1p08V_125C.spef \
	  BUKOBA_RX_FLAT_SPEF=$(GRADE_150_OUT)/bukoba_rx_150/parasitics/slow_1p08V_125C.spef
	$(MAKE) flat-timing FLAT_CORNERS=fast $(GRADE_150) $(GRADE_150_CHECKS) \
	  LDPC_DEC_FLAT_SPEF=$(GRADE_150_OUT)/ldpc_dec_150/parasitics/fast_1p32V_m40C.spef \
	  BUKOBA_RX_FLAT_SPEF=$(GRADE_150_OUT)/bukoba_rx_150/parasitics/fast_1p32V_m40C.spef

# the grade's partition abstract against the 137 MHz one: outline and pins;
# it needs the routed views of both, so it builds the 137 MHz abstract where
# a build holds the grade alone
GRADE_150_LEF = $(GRADE_150_DIR)/flow/ldpc_dec/views/ldpc_dec.lef

lef-compare-150: $(LDPC_DEC_VIEWS)/ldpc_dec.lef
	$(LEF_COMPARE) --changed $(GRADE_150_LEF)

# The cases of the checks that read the grade's own constraints, budget file
# or open lists, and of the scan enable window, on the grade's routed files
# and sign-off runs, with their outputs under build/grade_150/cases. The
# placed partition's case writes into the partition's folder, so it runs
# with that folder moved there and the grade's placed DEF named. The period
# case takes an edit of its own, since the 137 MHz one matches 7.299 ns only.
GRADE_150_CASES = $(GRADE_150_DIR)/cases
GRADE_150_CASE_RUN = $(MAKE) --no-print-directory $(GRADE_150) $(GRADE_150_CHECKS) CHECKS_DIR=$(PROJECT_ROOT)/$(GRADE_150_CASES) \
	LDPC_DEC_FLAT_SPEF=$(GRADE_150_OUT)/ldpc_dec_150/parasitics/slow_1p08V_125C.spef \
	BUKOBA_RX_FLAT_SPEF=$(GRADE_150_OUT)/bukoba_rx_150/parasitics/slow_1p08V_125C.spef

.PHONY: check-cases-150 lef-case-150
check-cases-150:
	mkdir -p $(GRADE_150_CASES)/ldpc_dec/placed
	$(GRADE_150_CASE_RUN) floorplan-case LDPC_DEC_DIR=$(PROJECT_ROOT)/$(GRADE_150_CASES)/ldpc_dec \
	  LDPC_DEC_PLACED_DEF=$(PROJECT_ROOT)/$(GRADE_150_DIR)/flow/ldpc_dec/placed/ldpc_dec.def
	$(GRADE_150_CASE_RUN) floorplan-case-routed networks-case skew-case scan-enable-window-case flat-budget-case
	$(MAKE) --no-print-directory lef-case-150
	$(GRADE_150_CASE_RUN) flat-case FLAT_CASE_SED=$(PROJECT_ROOT)/tests/cases/flat/tight_period_150.sed

# the grade's abstract comparison must refuse the abstract with one pin moved
# by a pitch
LEF_CASE_150 = $(GRADE_150_CASES)/lef

lef-case-150: $(LDPC_DEC_VIEWS)/ldpc_dec.lef
	mkdir -p $(LEF_CASE_150)
	sed -f tests/cases/lef/moved_pin.sed $(GRADE_150_LEF) > $(LEF_CASE_150)/moved_pin.lef
	! cmp -s $(GRADE_150_LEF) $(LEF_CASE_150)/moved_pin.lef
	! $(LEF_COMPARE) --changed $(LEF_CASE_150)/moved_pin.lef > $(LEF_CASE_150)/check.log
	grep '^FAIL pin res_valid shapes differ' $(LEF_CASE_150)/check.log
	test "$$(grep -c '^FAIL' $(LEF_CASE_150)/check.log)" = 1

# the grade's hand-off views, the same file set as the 137 MHz product's
handoff-150:
	$(MAKE) handoff $(GRADE_150) HANDOFF=$(PROJECT_ROOT)/$(GRADE_150_DIR)/handoff \
	  HANDOFF_PARTITION_RESULTS=$(GRADE_150_PARTITION_RESULTS) HANDOFF_PARTITION_VIEWS=$(GRADE_150_DIR)/flow/ldpc_dec/views \
	  HANDOFF_PARTITION_RUN=$(GRADE_150_OUT)/ldpc_dec_150 HANDOFF_BUDGETS=signoff/ldpc_dec_150.budgets.toml \
	  HANDOFF_TOP_RESULTS=$(GRADE_150_TOP_RESULTS) HANDOFF_TOP_GDS=$(GRADE_150_TOP_RESULTS)/6_final.gds \
	  HANDOFF_TOP_VIEWS=$(GRADE_150_DIR)/flow/bukoba_rx/views HANDOFF_TOP_RUN=$(GRADE_150_OUT)/bukoba_rx_150

# supply estimate of the grade, with the SRAM states of the offset RTL counted
# at the grade's period
$(SRAM_STATES_DIR)/ldpc_dec_150.log $(SRAM_STATES_DIR)/bukoba_rx_150.log: SRAM_STATES_PERIOD = $(GRADE_150_PERIOD)

$(SRAM_STATES_DIR)/ldpc_dec_150.log: $(GRADE_150_RTL_STAMP) tb/ldpc_dec_tb.sv $(SRAM_STATES_SOURCES)
	$(call sram_states,ldpc_dec_tb,$(GRADE_150_LDPC_DEC_RTL) tb/ldpc_dec_tb.sv,+test=converge +cases=tests/cases/offset/ldpc_dec)

$(SRAM_STATES_DIR)/bukoba_rx_150.log: $(GRADE_150_RTL_STAMP) tb/bukoba_rx_tb.sv $(SRAM_STATES_SOURCES)
	$(call sram_states,bukoba_rx_tb,$(GRADE_150_BUKOBA_RX_RTL) tb/bukoba_rx_tb.sv,+test=workload +cases=tests/cases/offset/bukoba_rx)

power-estimate-150: $(SRAM_STATES_DIR)/ldpc_dec_150.log $(SRAM_STATES_DIR)/bukoba_rx_150.log
	mkdir -p $(POWER_ESTIMATE_DIR)
	$(POWER_BREAKDOWN) $(GRADE_150_OUT)/ldpc_dec_150 --level ldpc_dec --estimate $(POWER_ESTIMATE_DIR)/ldpc_dec_150.csv \
	  --sram-states $(SRAM_STATES_DIR)/ldpc_dec_150.log > $(POWER_ESTIMATE_DIR)/ldpc_dec_150.txt || (tail -n 1 $(POWER_ESTIMATE_DIR)/ldpc_dec_150.txt; false)
	$(POWER_BREAKDOWN) $(GRADE_150_OUT)/bukoba_rx_150 --level bukoba_rx --partition $(GRADE_150_OUT)/ldpc_dec_150/report.json \
	  --estimate $(POWER_ESTIMATE_DIR)/bukoba_rx_150.csv --sram-states $(SRAM_STATES_DIR)/bukoba_rx_150.log \
	  --partition-sram-states $(SRAM_STATES_DIR)/ldpc_dec_150.log > $(POWER_ESTIMATE_DIR)/bukoba_rx_150.txt || (tail -n 1 $(POWER_ESTIMATE_DIR)/bukoba_rx_150.txt; false)
	sed -n '/^SRAM internal/,$$p' $(POWER_ESTIMATE_DIR)/ldpc_dec_150.txt $(POWER_ESTIMATE_DIR)/bukoba_rx_150.txt

# layout pictures of the grade
grade-150-pictures:
	$(MAKE) ldpc_dec-picture ldpc_dec-routed-picture bukoba_rx-picture bukoba_rx-routed-picture $(GRADE_150)

# any other target on the grade's folder and settings: make ldpc_dec-place-150
%-150:
	@echo "make $* on the 150 MHz grade"
	@$(MAKE) --no-print-directory $* $(GRADE_150)
