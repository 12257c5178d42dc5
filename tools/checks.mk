# Clock arrival at every sink of the flat design, read as flat timing reads
# it, one layout-tool session for each corner. The inputs default to the
# whole sign-off runs of both levels. The bound on the offset between the
# levels is the partition's hold uncertainty and the hold margin that its
# repair keeps.
SKEW_DIR = $(CHECKS_DIR)/skew
SKEW_HOLD_UNCERTAINTY = $(shell sed -n 's/^set_clock_uncertainty -hold \([0-9.]*\) .*/\1/p' $(LDPC_DEC_FUNC_SDC))
SKEW_HOLD_MARGIN = $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' $(PROJECT_ROOT)/flow/ldpc_dec/config.mk)
SKEW_BOUND = $(shell awk "BEGIN { print $(SKEW_HOLD_UNCERTAINTY) + $(SKEW_HOLD_MARGIN) }")
SKEW_SDC ?= $(BUKOBA_RX_FUNC_SDC)
LDPC_DEC_SKEW_NETLIST ?= $(BUILD_DIR)/signoff/ldpc_dec/layout/final.v
BUKOBA_RX_SKEW_NETLIST ?= $(BUILD_DIR)/signoff/bukoba_rx/layout/final.v
LDPC_DEC_SKEW_SPEF_SLOW ?= $(BUILD_DIR)/signoff/ldpc_dec/parasitics/slow_1p08V_125C.spef
LDPC_DEC_SKEW_SPEF_FAST ?= $(BUILD_DIR)/signoff/ldpc_dec/parasitics/fast_1p32V_m40C.spef
BUKOBA_RX_SKEW_SPEF_SLOW ?= $(BUILD_DIR)/signoff/bukoba_rx/parasitics/slow_1p08V_125C.spef
BUKOBA_RX_SKEW_SPEF_FAST ?= $(BUILD_DIR)/signoff/bukoba_rx/parasitics/fast_1p32V_m40C.spef

# $(call skew_run,CORNER,TOP NETLIST,TOP SPEF,PARTITION SPEF,DIR) passes
# only when the session ends with its own PASS line
skew_run = ( mkdir -p $(5) && \
	SKEW_CORNER=$(1) SKEW_LIBS="$(call flat_libs,$(1))" SKEW_SDC=$(SKEW_SDC) SKEW_BOUND=$(SKEW_BOUND) \
	SKEW_TOP_NETLIST=$(2) SKEW_PARTITION_NETLIST=$(LDPC_DEC_SKEW_NETLIST) \
	SKEW_TOP_SPEF=$(3) SKEW_PARTITION_SPEF=$(4) \
	$(PNR_EXE) -threads $(CHECK_THREADS) -exit $(PROJECT_ROOT)/checks/clock_skew.tcl > $(5)/$(1).log 2>&1; \
	status=$$?; \
	sed -n '/^clock skew: /,$$p' $(5)/$(1).log | grep . || tail -5 $(5)/$(1).log; \
	test $$status -eq 0 && grep -q '^clock skew $(1): PASS' $(5)/$(1).log )

.PHONY: clock-skew skew-case
clock-skew:
	failed=0; \
	$(call skew_run,slow,$(BUKOBA_RX_SKEW_NETLIST),$(BUKOBA_RX_SKEW_SPEF_SLOW),$(LDPC_DEC_SKEW_SPEF_SLOW),$(SKEW_DIR)) || failed=1; \
	$(call skew_run,fast,$(BUKOBA_RX_SKEW_NETLIST),$(BUKOBA_RX_SKEW_SPEF_FAST),$(LDPC_DEC_SKEW_SPEF_FAST),$(SKEW_DIR)) || failed=1; \
	test $$failed -eq 0

# The same check must refuse a top whose leaf driver of the u_dec1 clock pin
# is a slower cell (a delay cell for a buffer, the smallest inverter for an
# inverter). It runs at the fast corner, where the routed levels pass.
SKEW_CASE_DIR = $(SKEW_DIR)/slow_leaf

skew-case:
	rm -rf $(SKEW_CASE_DIR) && mkdir -p $(SKEW_CASE_DIR)
	sed -f $(PROJECT_ROOT)/tests/cases/skew/slow_leaf.sed $(BUKOBA_RX_SKEW_NETLIST) > $(SKEW_CASE_DIR)/bukoba_rx.v
	! cmp -s $(BUKOBA_RX_SKEW_NETLIST) $(SKEW_CASE_DIR)/bukoba_rx.v
	! $(call skew_run,fast,$(SKEW_CASE_DIR)/bukoba_rx.v,$(BUKOBA_RX_SKEW_SPEF_FAST),$(LDPC_DEC_SKEW_SPEF_FAST),$(SKEW_CASE_DIR))
	grep -qE '^FAIL clk_core u_dec1: offset \+(0\.[1-9]|[1-9])' $(SKEW_CASE_DIR)/fast.log

# The partition's scan enable, reset and tie-off networks on the routed
# layout, one session a corner with the sign-off extraction; the figures
# that it prints are reported, not judged.
NETWORKS_DIR = $(CHECKS_DIR)/networks
NETWORKS_ODB ?= $(LDPC_DEC_RESULTS)/6_final.odb
NETWORKS_SPEF_DIR ?= $(BUILD_DIR)/signoff/ldpc_dec/parasitics
networks_spef_slow = $(NETWORKS_SPEF_DIR)/slow_1p08V_125C.spef
networks_spef_fast = $(NETWORKS_SPEF_DIR)/fast_1p32V_m40C.spef

# $(call networks_run,CORNER,DIR,CASE) passes only when the session ends
# with its own PASS line
networks_run = ( mkdir -p $(2) && \
	NETWORKS_CORNER=$(1) NETWORKS_LIBS="$(call view_libs_$(1),$(SRAM_2P))" NETWORKS_ODB=$(NETWORKS_ODB) \
	NETWORKS_SPEF=$(networks_spef_$(1)) NETWORKS_SDC=$(LDPC_DEC_FUNC_SDC) NETWORKS_CASE=$(3) \
	$(PNR_EXE) -threads $(CHECK_THREADS) -exit $(PROJECT_ROOT)/checks/networks.tcl > $(2)/$(1).log 2>&1; \
	status=$$?; \
	grep -E '^(FAIL|case|scan_en|rst|ties|networks)' $(2)/$(1).log || tail -5 $(2)/$(1).log; \
	test $$status -eq 0 && grep -q '^networks $(1): PASS' $(2)/$(1).log )

.PHONY: networks-check networks-case
networks-check:
	failed=0; \
	$(call networks_run,slow,$(NETWORKS_DIR),) || failed=1; \
	$(call networks_run,fast,$(NETWORKS_DIR),) || failed=1; \
	test $$failed -eq 0

# The same check must refuse the layout with a repair buffer on a leaf net
# of the scan enable tree.
networks-case:
	! $(call networks_run,slow,$(NETWORKS_DIR)/buffer,buffer)
	grep -q '^FAIL rebuffer_case (sg13g2_buf_1) stands in the scan_en network' $(NETWORKS_DIR)/buffer/slow.log

# The top's planned clk_core trunk on the routed layout, where the top takes
# one; its case puts a buffer between a leaf and its partition pin.
TRUNK_ODB ?= $(BUKOBA_RX_RESULTS)/6_final.odb
TRUNK_DIR = $(CHECKS_DIR)/trunk

# $(call trunk_run,DIR,CASE) passes only when the session ends with its own
# PASS line
trunk_run = ( mkdir -p $(1) && \
	TRUNK_ODB=$(TRUNK_ODB) TRUNK_CASE=$(2) \
	$(PNR_EXE) -threads $(CHECK_THREADS) -exit $(PROJECT_ROOT)/checks/clock_trunk.tcl > $(1)/check.log 2>&1; \
	status=$$?; \
	grep -E '^(FAIL|PASS|case|clock trunk)' $(1)/check.log || tail -5 $(1)/check.log; \
	test $$status -eq 0 && grep -q '^clock trunk: PASS' $(1)/check.log )

.PHONY: clock-trunk-check clock-trunk-case
clock-trunk-check:
	$(call trunk_run,$(TRUNK_DIR),)

clock-trunk-case:
	! $(call trunk_run,$(TRUNK_DIR)/buffer,buffer)
	grep -q '^FAIL trunk: u_dec1/clk_core behind 1 cells outside the trunk, such as trunk_case' $(TRUNK_DIR)/buffer/check.log

# Arrival of scan_en and test_mode from their ports at every load of the
# flat design, read as the clock skew check reads it, one layout-tool
# session a corner. The enable changes at the falling edge of the clocks of
# the shift constraints.
SCAN_WINDOW_DIR = $(CHECKS_DIR)/scan_enable
SCAN_WINDOW_SDC ?= $(BUKOBA_RX_SHIFT_SDC)
SCAN_WINDOW_PARTITION_NETLIST ?= $(LDPC_DEC_SKEW_NETLIST)
SCAN_WINDOW_TOP_NETLIST ?= $(BUKOBA_RX_SKEW_NETLIST)
SCAN_WINDOW_PARTITION_SPEF_SLOW ?= $(LDPC_DEC_SKEW_SPEF_SLOW)
SCAN_WINDOW_PARTITION_SPEF_FAST ?= $(LDPC_DEC_SKEW_SPEF_FAST)
SCAN_WINDOW_TOP_SPEF_SLOW ?= $(BUKOBA_RX_SKEW_SPEF_SLOW)
SCAN_WINDOW_TOP_SPEF_FAST ?= $(BUKOBA_RX_SKEW_SPEF_FAST)
scan_window_partition_spef_slow = $(SCAN_WINDOW_PARTITION_SPEF_SLOW)
scan_window_partition_spef_fast = $(SCAN_WINDOW_PARTITION_SPEF_FAST)
scan_window_top_spef_slow = $(SCAN_WINDOW_TOP_SPEF_SLOW)
scan_window_top_spef_fast = $(SCAN_WINDOW_TOP_SPEF_FAST)

# $(call scan_window_run,CORNER,SDC,DIR) passes only when the session ends
# with its own PASS line
scan_window_run = ( mkdir -p $(3) && \
	WINDOW_CORNER=$(1) WINDOW_LIBS="$(call flat_libs,$(1))" WINDOW_SDC=$(2) WINDOW_DIR=$(3) \
	WINDOW_TOP_NETLIST=$(SCAN_WINDOW_TOP_NETLIST) WINDOW_PARTITION_NETLIST=$(SCAN_WINDOW_PARTITION_NETLIST) \
	WINDOW_TOP_SPEF=$(scan_window_top_spef_$(1)) WINDOW_PARTITION_SPEF=$(scan_window_partition_spef_$(1)) \
	$(PNR_EXE) -threads $(CHECK_THREADS) -exit $(PROJECT_ROOT)/checks/scan_enable_window.tcl > $(3)/$(1).log 2>&1; \
	status=$$?; \
	grep -E '^(FAIL|PASS|scan_en|test_mode|port|scan enable window)' $(3)/$(1).log || tail -5 $(3)/$(1).log; \
	test $$status -eq 0 && grep -q '^scan enable window $(1): PASS' $(3)/$(1).log )

.PHONY: scan-enable-window scan-enable-window-case
scan-enable-window:
	failed=0; \
	$(call scan_window_run,slow,$(SCAN_WINDOW_SDC),$(SCAN_WINDOW_DIR)) || failed=1; \
	$(call scan_window_run,fast,$(SCAN_WINDOW_SDC),$(SCAN_WINDOW_DIR)) || failed=1; \
	test $$failed -eq 0

# The same check must refuse shift clocks at 4 ns, whose falling edge comes
# 2 ns after the rising edge, before the enable reaches its slowest loads at
# the slow corner.
SCAN_WINDOW_CASE_DIR = $(SCAN_WINDOW_DIR)/short_window

scan-enable-window-case:
	rm -rf $(SCAN_WINDOW_CASE_DIR) && mkdir -p $(SCAN_WINDOW_CASE_DIR)
	sed -f $(PROJECT_ROOT)/tests/cases/scan_enable/short_window.sed $(SCAN_WINDOW_SDC) > $(SCAN_WINDOW_CASE_DIR)/shift.sdc
	! cmp -s $(SCAN_WINDOW_SDC) $(SCAN_WINDOW_CASE_DIR)/shift.sdc
	! $(call scan_window_run,slow,$(SCAN_WINDOW_CASE_DIR)/shift.sdc,$(SCAN_WINDOW_CASE_DIR))
	grep -q '^FAIL scan_en: [0-9]* loads, least setup slack -[0-9]' $(SCAN_WINDOW_CASE_DIR)/slow.log
	grep -q '^scan enable window slow: FAIL' $(SCAN_WINDOW_CASE_DIR)/slow.log

# Flat timing must refuse the llr inputs with a budget below their top side.
# The check runs on the files that its variables name, functional mode at the
# slow corner, once with the committed budget file and once with the edited
# one. Only the budget verdict is compared, since placement estimates with
# ideal clocks leave hold open.
FLAT_BUDGET_CASE_DIR = $(FLAT_DIR)/tight_budget
flat_budget_run = $(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=slow FLAT_DIR=$(FLAT_BUDGET_CASE_DIR)/$(1) \
	  LDPC_DEC_BUDGETS=$(2) LDPC_DEC_FLAT_SPEF=$(LDPC_DEC_FLAT_SPEF) BUKOBA_RX_FLAT_SPEF=$(BUKOBA_RX_FLAT_SPEF) \
	  > $(FLAT_BUDGET_CASE_DIR)/$(1).log 2>&1

.PHONY: flat-budget-case
flat-budget-case: $(LDPC_DEC_FLAT_SPEF) $(BUKOBA_RX_FLAT_SPEF)
	rm -rf $(FLAT_BUDGET_CASE_DIR) && mkdir -p $(FLAT_BUDGET_CASE_DIR)
	$(call flat_budget_run,own,$(LDPC_DEC_BUDGETS)) || true
	grep '^PASS budgets: ' $(FLAT_BUDGET_CASE_DIR)/own/func_slow.log
	sed -f $(PROJECT_ROOT)/tests/cases/flat/tight_budget.sed $(LDPC_DEC_BUDGETS) > $(FLAT_BUDGET_CASE_DIR)/budgets.toml
	test $$(diff $(LDPC_DEC_BUDGETS) $(FLAT_BUDGET_CASE_DIR)/budgets.toml | grep -c '^>') -eq 1
	! $(call flat_budget_run,tight,$(FLAT_BUDGET_CASE_DIR)/budgets.toml)
	grep '^FAIL budgets: [0-9]* partition pins, [1-9][0-9]* over a side, 0 untimed, 0 without a budget, least margin -[0-9.]* ns at u_dec[0-3]/llr_' \
	  $(FLAT_BUDGET_CASE_DIR)/tight/func_slow.log
