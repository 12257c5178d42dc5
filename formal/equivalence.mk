# Equivalence of the current RTL with the RTL of an earlier release, at the
# partition and at the top, by formal/rtl_release/prove.py. rtl-equivalence
# compares with release 1.1, rtl-equivalence-1-3 with release 1.3. Both, and
# their cases, hold at commit d5c870a (release 1.10): the stop rule and the
# frame-start marker of release 1.11 change what the ports show, so they are
# in no target list after it.
# NEW_RTL_DIR selects another RTL folder, RTL_EQUIVALENCE_METHOD one of auto,
# correspondence, induction and bounded, RTL_EQUIVALENCE_DEPTH the depth of
# the last two.
RTL_EQUIVALENCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RTL_EQUIVALENCE_RELEASE ?= 7494372
RTL_EQUIVALENCE_RELEASE_NAME ?= 1.1
RTL_EQUIVALENCE_DIR ?= $(RTL_EQUIVALENCE_ROOT)/build/formal/rtl_1_1
RTL_EQUIVALENCE_1_3_RELEASE ?= b21901d
RTL_EQUIVALENCE_1_3_DIR ?= $(RTL_EQUIVALENCE_ROOT)/build/formal/rtl_1_3
RTL_EQUIVALENCE_METHOD ?= auto
RTL_EQUIVALENCE_DEPTH ?= 4
NEW_RTL_DIR ?= $(RTL_EQUIVALENCE_ROOT)/rtl
PYTHON ?= python3

# Inputs held low in both copies, such as scan_en for a change that is equal
# in the functional mode alone. Both are free by default.
RTL_EQUIVALENCE_HELD_LOW ?=

# arguments: release commit, release name
rtl_equivalence = $(PYTHON) $(RTL_EQUIVALENCE_ROOT)/formal/rtl_release/prove.py \
	--root $(RTL_EQUIVALENCE_ROOT) --release $(1) --release-name $(2) --depth $(RTL_EQUIVALENCE_DEPTH) \
	$(if $(RTL_EQUIVALENCE_HELD_LOW),--held-low $(RTL_EQUIVALENCE_HELD_LOW))

# arguments: release commit, release name, build folder
define rtl_equivalence_levels
failed=0; \
for level in ldpc_dec bukoba_rx; do \
  $(call rtl_equivalence,$(1),$(2)) --method $(RTL_EQUIVALENCE_METHOD) --level $$level --rtl $(NEW_RTL_DIR) \
    --out $(3)/$$level || failed=1; \
done; \
test $$failed -eq 0
endef

# A case copies the current RTL, applies its sed script to cn_lane.sv, which
# must change exactly one line, and passes only when the partition proof
# refuses the copy and SBY finds the counterexample.
# arguments: release commit, release name, case folder, sed script
define rtl_equivalence_case
rm -rf $(3) && mkdir -p $(3)/rtl
cp $(NEW_RTL_DIR)/*.sv $(3)/rtl/
sed -f $(4) $(NEW_RTL_DIR)/cn_lane.sv > $(3)/rtl/cn_lane.sv
test $$(diff $(NEW_RTL_DIR)/cn_lane.sv $(3)/rtl/cn_lane.sv | grep -c '^>') -eq 1
! $(call rtl_equivalence,$(1),$(2)) --method auto --level ldpc_dec --rtl $(3)/rtl \
  --out $(3)/ldpc_dec > $(3)/ldpc_dec.log 2>&1
grep -E 'signals unproven|^rtl-equivalence|failed assertion' $(3)/ldpc_dec.log | head -20
grep -q 'DONE (FAIL' $(3)/ldpc_dec/sby.log
endef

.PHONY: rtl-equivalence rtl-equivalence-case rtl-equivalence-1-3 rtl-equivalence-case-1-3
rtl-equivalence:
	$(call rtl_equivalence_levels,$(RTL_EQUIVALENCE_RELEASE),$(RTL_EQUIVALENCE_RELEASE_NAME),$(RTL_EQUIVALENCE_DIR))

rtl-equivalence-1-3:
	$(call rtl_equivalence_levels,$(RTL_EQUIVALENCE_1_3_RELEASE),1.3,$(RTL_EQUIVALENCE_1_3_DIR))

# The proof against release 1.1 must refuse a copy of the current RTL whose Q
# buffer writes zeros to every third entry.
RTL_EQUIVALENCE_CASE ?= $(RTL_EQUIVALENCE_ROOT)/tests/cases/formal/queue_group.sed
RTL_EQUIVALENCE_CASE_DIR = $(RTL_EQUIVALENCE_DIR)/case

rtl-equivalence-case:
	$(call rtl_equivalence_case,$(RTL_EQUIVALENCE_RELEASE),$(RTL_EQUIVALENCE_RELEASE_NAME),$(RTL_EQUIVALENCE_CASE_DIR),$(RTL_EQUIVALENCE_CASE))

# The proof against release 1.3 must refuse a copy whose snapshot loads only
# the selected row group in reset, so that the other two keep old values.
RTL_EQUIVALENCE_1_3_CASE ?= $(RTL_EQUIVALENCE_ROOT)/tests/cases/formal/snapshot_reset_group.sed
RTL_EQUIVALENCE_1_3_CASE_DIR = $(RTL_EQUIVALENCE_1_3_DIR)/case

rtl-equivalence-case-1-3:
	$(call rtl_equivalence_case,$(RTL_EQUIVALENCE_1_3_RELEASE),1.3,$(RTL_EQUIVALENCE_1_3_CASE_DIR),$(RTL_EQUIVALENCE_1_3_CASE))
