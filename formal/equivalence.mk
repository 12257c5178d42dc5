# Equivalence of the current RTL with the release 1.1 RTL, at the partition
# and at the top, by formal/rtl_1_1/prove.py. NEW_RTL_DIR selects another RTL
# folder, RTL_EQUIVALENCE_METHOD one of auto, correspondence, induction and
# bounded, RTL_EQUIVALENCE_DEPTH the depth of the last two.
RTL_EQUIVALENCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RTL_EQUIVALENCE_RELEASE ?= 7494372
RTL_EQUIVALENCE_DIR ?= $(RTL_EQUIVALENCE_ROOT)/build/formal/rtl_1_1
RTL_EQUIVALENCE_METHOD ?= auto
RTL_EQUIVALENCE_DEPTH ?= 4
NEW_RTL_DIR ?= $(RTL_EQUIVALENCE_ROOT)/rtl
PYTHON ?= python3

# Inputs held low in both copies, such as scan_en for a change that is equal
# in the functional mode alone. Both are free by default.
RTL_EQUIVALENCE_HELD_LOW ?=

rtl_equivalence = $(PYTHON) $(RTL_EQUIVALENCE_ROOT)/formal/rtl_1_1/prove.py \
	--root $(RTL_EQUIVALENCE_ROOT) --release $(RTL_EQUIVALENCE_RELEASE) --depth $(RTL_EQUIVALENCE_DEPTH) \
	$(if $(RTL_EQUIVALENCE_HELD_LOW),--held-low $(RTL_EQUIVALENCE_HELD_LOW))

.PHONY: rtl-equivalence rtl-equivalence-case
rtl-equivalence:
	failed=0; \
	for level in ldpc_dec bukoba_rx; do \
	  $(rtl_equivalence) --method $(RTL_EQUIVALENCE_METHOD) --level $$level --rtl $(NEW_RTL_DIR) \
	    --out $(RTL_EQUIVALENCE_DIR)/$$level || failed=1; \
	done; \
	test $$failed -eq 0

# The proof must refuse a copy of the current RTL whose Q buffer writes zeros
# to every third entry, and SBY must find the counterexample.
RTL_EQUIVALENCE_CASE ?= $(RTL_EQUIVALENCE_ROOT)/tests/cases/formal/queue_group.sed
RTL_EQUIVALENCE_CASE_DIR = $(RTL_EQUIVALENCE_DIR)/case

rtl-equivalence-case:
	rm -rf $(RTL_EQUIVALENCE_CASE_DIR) && mkdir -p $(RTL_EQUIVALENCE_CASE_DIR)/rtl
	cp $(NEW_RTL_DIR)/*.sv $(RTL_EQUIVALENCE_CASE_DIR)/rtl/
	sed -f $(RTL_EQUIVALENCE_CASE) $(NEW_RTL_DIR)/cn_lane.sv > $(RTL_EQUIVALENCE_CASE_DIR)/rtl/cn_lane.sv
	test $$(diff $(NEW_RTL_DIR)/cn_lane.sv $(RTL_EQUIVALENCE_CASE_DIR)/rtl/cn_lane.sv | grep -c '^>') -eq 1
	! $(rtl_equivalence) --method auto --level ldpc_dec --rtl $(RTL_EQUIVALENCE_CASE_DIR)/rtl \
	  --out $(RTL_EQUIVALENCE_CASE_DIR)/ldpc_dec > $(RTL_EQUIVALENCE_CASE_DIR)/ldpc_dec.log 2>&1
	grep -E 'signals unproven|^rtl-equivalence|failed assertion' $(RTL_EQUIVALENCE_CASE_DIR)/ldpc_dec.log | head -20
	grep -q 'DONE (FAIL' $(RTL_EQUIVALENCE_CASE_DIR)/ldpc_dec/sby.log
