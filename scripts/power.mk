# POWER BY TEST CASE
# Included by the root Makefile, after tools.mk. Like the checks, it reads the
# final folder as it stands and rebuilds nothing of the layout. Runs on one
# netlist share the Verilator build in $(POWER_SIM_DIR).
POWER_FINAL ?= $(B)/final
POWER_TEST ?= learn_basic
POWER_DIR ?= $(B)/power/$(POWER_TEST)
POWER_SIM_DIR ?= $(patsubst %/,%,$(dir $(POWER_DIR)))/sim
POWER_COMPARE ?=
POWER_THREADS ?= 4
POWER_TIMEOUT ?= 10800
POWER_BAD_DIR ?= $(B)/power/bad

POWER_CASE = timeout $(POWER_TIMEOUT) python3 scripts/power_case.py --design $(DESIGN) $(addprefix --define ,$(DESIGN_DEFINES)) --platform $(PLATFORM_DIR) \
  --liberty $(LIBS_TT) --macro-liberty $(MACRO_LIBS) --openroad "$(OPENROAD)" --threads $(POWER_THREADS)

.PHONY: power-case power-case-bad

power-case:
	@mkdir -p $(POWER_DIR)
	@echo "power-case: +test=$(POWER_TEST) on $(POWER_FINAL) into $(POWER_DIR)"
	@set -o pipefail; $(POWER_CASE) --final $(POWER_FINAL) --test $(POWER_TEST) --output $(POWER_DIR) \
	  --sim-dir $(POWER_SIM_DIR) $(if $(POWER_COMPARE),--compare $(POWER_COMPARE)) 2>&1 | tee $(POWER_DIR)/power_case.log

# Each bad input must fail for the reason that it plants: an activity file
# of the root clock muxes alone, and a final folder without its SPEF
power-case-bad:
	@rm -rf $(POWER_BAD_DIR) && mkdir -p $(POWER_BAD_DIR)/no_spef
	@if $(POWER_CASE) --final $(POWER_FINAL) --test power_bad --saif tests/cases/power_bad.saif \
	    --output $(POWER_BAD_DIR)/coverage > $(POWER_BAD_DIR)/coverage.log 2>&1; then \
	  echo "power_case passed an activity file of two cells"; exit 1; \
	fi
	@grep "^MISS activity covers 0\.[0-9]*% of the instance pins, below" $(POWER_BAD_DIR)/coverage.log \
	  || { tail -20 $(POWER_BAD_DIR)/coverage.log; exit 1; }
	@ln -s $(abspath $(POWER_FINAL)/$(DESIGN).v) $(abspath $(POWER_FINAL)/$(DESIGN).def) $(POWER_BAD_DIR)/no_spef/
	@if $(POWER_CASE) --final $(POWER_BAD_DIR)/no_spef --test $(POWER_TEST) --output $(POWER_BAD_DIR)/no_spef_out \
	    > $(POWER_BAD_DIR)/no_spef.log 2>&1; then \
	  echo "power_case passed a final folder without SPEF"; exit 1; \
	fi
	@grep "^MISS no SPEF" $(POWER_BAD_DIR)/no_spef.log || { tail -20 $(POWER_BAD_DIR)/no_spef.log; exit 1; }
	@echo "power_case failed on the activity of two cells and on the missing SPEF, as it must"
