# CLOCK GATE LOCKSTEP
# Included by the root Makefile after tools.mk and checks.mk, whose
# variables it uses.
GATING_DIR = $(CHECK_DIR)/gating
GATING_BAD_DIR = $(CHECK_DIR)/gating_bad
GATING_SEED ?= 1
GATING_TESTS ?= learn_basic learn_sweep orx_faults reset_solve learn_host config learn_reject reset_min
GATING_BAD_TESTS = learn_basic
GATING_BAD_GATE = dut.u_capture.u_row_cg
GATING_SOURCES = tests/gating/gating_monitor.sv tests/gating/gating_gate_probe.sv
GATING_BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))")

GATING_SIM = $(SIM) $(SIM_CHECK_FLAGS) --seed $(GATING_SEED) --top crestone_dpd_tb --top gating_monitor \
  $(addprefix -v ,$(KIT_MODELS)) $(DESIGN_FILES) $(sort $(wildcard rtl/macros/*.v)) $(GATING_BENCH_FILES) $(GATING_SOURCES)

# $(1) folder, $(2) runs, $(3) more options of the runner
gating_lockstep = timeout $(SIM_TIMEOUT) python3 tests/gating/lockstep.py --simulate "$(GATING_SIM)" \
  --design $(DESIGN_JSON) --tests $(2) --out $(1) $(3)

.PHONY: check-gating check-gating-bad

check-gating:
	@rm -rf $(GATING_DIR) && mkdir -p $(GATING_DIR)
	$(call gating_lockstep,$(GATING_DIR),$(GATING_TESTS)) 2>&1 | tee $(GATING_DIR)/lockstep.log
	@grep -q "^GATING PASS" $(GATING_DIR)/lockstep.log

# u_row_cg held closed for four edges in the rows of the first capture must
# give a trace that leaves the open run's
check-gating-bad:
	@rm -rf $(GATING_BAD_DIR) && mkdir -p $(GATING_BAD_DIR)
	@if $(call gating_lockstep,$(GATING_BAD_DIR),$(GATING_BAD_TESTS),--plant $(GATING_BAD_GATE)) \
	    > $(GATING_BAD_DIR)/lockstep.log 2>&1; then \
	  echo "the lockstep check passed with $(GATING_BAD_GATE) held closed in a capture"; exit 1; \
	fi
	@grep "^gating: plant holds $(GATING_BAD_GATE) closed" $(GATING_BAD_DIR)/$(GATING_BAD_TESTS)/gated.log \
	  || { tail -20 $(GATING_BAD_DIR)/lockstep.log; exit 1; }
	@grep "^MISS $(GATING_BAD_TESTS): trace differs\|^GATING FAIL" $(GATING_BAD_DIR)/lockstep.log
	@grep -q "^MISS $(GATING_BAD_TESTS): trace differs" $(GATING_BAD_DIR)/lockstep.log \
	  || { tail -20 $(GATING_BAD_DIR)/lockstep.log; exit 1; }
	@echo "the lockstep check failed on the held gate, as it must"
