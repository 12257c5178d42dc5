# Bukoba-RX build and checks. `make ci` is the landing test; `make signoff`
# rebuilds every level and runs the full sign-off outside CI.

include tools/tools.mk
include model/murphi/models.mk

SIGNOFF ?= signoff
SIGNOFF_OUT = build/signoff
LEVELS = ldpc_dec bukoba_rx

.PHONY: ci model-tests cases lock bench mutants coverage early floorplan-check signoff

# reference model and its committed cases
model-tests:
	$(PYTHON) -m pytest -q model/tests

cases:
	$(PYTHON) model/gen_cases.py ldpc_dec bukoba_rx
	$(PYTHON) model/gen_sched_rom.py rtl/sched_rom.sv

# sign-off groups run while working; each --only run has its own folder
lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run signoff/ldpc_dec.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ldpc_dec.bench
	$(SIGNOFF) run signoff/bukoba_rx.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bukoba_rx.bench

mutants:
	$(SIGNOFF) run signoff/ldpc_dec.toml --only mutants --out $(SIGNOFF_OUT)/ldpc_dec.mutants
	$(SIGNOFF) run signoff/bukoba_rx.toml --only mutants --out $(SIGNOFF_OUT)/bukoba_rx.mutants

coverage:
	$(SIGNOFF) run signoff/ldpc_dec.toml --only coverage --out $(SIGNOFF_OUT)/ldpc_dec.coverage
	$(SIGNOFF) run signoff/bukoba_rx.toml --only coverage --out $(SIGNOFF_OUT)/bukoba_rx.coverage

ci: model-tests lock bench
