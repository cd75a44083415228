# SIMULATION CHECKS
# Included by the root Makefile, after tools.mk. Both runs use poppy in
# four states and end with a PASS or FAIL line that is checked as well as
# the exit code, so a run that stops early never passes.
CHECK_DIR = $(REPORT_DIR)/checks
SIM_TIMEOUT ?= 1800

# The part's defines from its design file, for the RTL and the benches alike
DESIGN_JSON ?= design.json
design_defines = $(shell python3 -c "import json; design = json.load(open('$(DESIGN_JSON)')); \
  print(' '.join(sorted(set(design.get('defines', []) + design['bench'].get('defines', [])))))")
SIM_CHECK_FLAGS = --timescale 1ns/1ps $(addprefix +define+,$(design_defines))

# The kit has cell models for RVT only. The LVT and SLVT cells have the same
# function, so their models are the RVT ones renamed, kept outside the tree.
KIT_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS = $(filter-out %/dff.v,$(sort $(wildcard $(KIT_MODEL_DIR)/*.v)))
CELL_MODELS = $(foreach flavour,R L SL,$(CHECK_DIR)/models/cells_$(flavour).v)

$(CHECK_DIR)/models/cells_%.v: $(KIT_MODELS)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(KIT_MODELS) > $@

# SCAN SHIFT
# The chain order stitched at placement is the reference, and the final
# netlist must shift it exactly
SCAN_DIR = $(CHECK_DIR)/scan
SCAN_NETLIST ?= $(BUILD_DIR)/final/$(DESIGN).v
SCAN_BENCH ?= tests/scan/scan_shift_tb.sv

define scan_shift
	@mkdir -p $(1)
	python3 scripts/scan_chains.py trace $(BUILD_DIR)/place/$(DESIGN).v --chains $(1)/chains.txt
	python3 scripts/scan_chains.py bench $(1)/chains.txt --lengths $(1)/lengths.txt --checks $(1)/scan_stage_checks.svh
	timeout $(SIM_TIMEOUT) $(SIM) $(SIM_CHECK_FLAGS) -nospecify +incdir+$(1) --top scan_shift_tb \
	  $(CELL_MODELS) $(2) $(sort $(wildcard rtl/macros/*.v)) $(SCAN_BENCH) \
	  +chains=$(1)/lengths.txt > $(1)/sim.log 2>&1 || { tail -40 $(1)/sim.log; exit 1; }
	grep -v warning $(1)/sim.log | tail -20
	grep -q "^SCAN PASS" $(1)/sim.log
endef

check-scan: $(CELL_MODELS)
	$(call scan_shift,$(SCAN_DIR),$(SCAN_NETLIST))

check-scan-bad: $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/scan_bad
	python3 scripts/scan_chains.py trace $(BUILD_DIR)/place/$(DESIGN).v --chains $(CHECK_DIR)/scan_bad/chains.txt
	python3 scripts/scan_chains.py perturb $(SCAN_NETLIST) tests/cases/scan_bad.txt \
	  --chains $(CHECK_DIR)/scan_bad/chains.txt --output $(CHECK_DIR)/scan_bad/$(DESIGN).v
	@if $(MAKE) --no-print-directory check-scan SCAN_DIR=$(CHECK_DIR)/scan_bad/run \
	    SCAN_NETLIST=$(CHECK_DIR)/scan_bad/$(DESIGN).v > $(CHECK_DIR)/scan_bad/make.log 2>&1; then \
	  echo "the scan shift passed a netlist with a swapped and a cut chain"; exit 1; \
	fi
	@grep -q "SCAN FAIL" $(CHECK_DIR)/scan_bad/run/sim.log || { tail -20 $(CHECK_DIR)/scan_bad/make.log; exit 1; }
	@grep "^chain\|SCAN FAIL" $(CHECK_DIR)/scan_bad/run/sim.log | grep -v " 0 mismatches"
	@echo "the scan shift failed on the perturbed chains, as it must"

# FOUR-STATE RESET
RESET_DIR = $(CHECK_DIR)/reset
RESET_FLAGS ?=
RESET_BENCH ?= tests/reset/reset_x_tb.sv
DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

check-reset:
	@mkdir -p $(RESET_DIR)
	timeout $(SIM_TIMEOUT) $(SIM) $(SIM_CHECK_FLAGS) --top reset_x_tb $(addprefix -v ,$(KIT_MODELS)) \
	  $(DESIGN_FILES) $(sort $(wildcard rtl/macros/*.v)) $(RESET_BENCH) $(RESET_FLAGS) \
	  > $(RESET_DIR)/sim.log 2>&1 || { tail -20 $(RESET_DIR)/sim.log; exit 1; }
	tail -3 $(RESET_DIR)/sim.log
	grep -q "^RESET PASS" $(RESET_DIR)/sim.log

check-reset-bad:
	@if $(MAKE) --no-print-directory check-reset RESET_DIR=$(CHECK_DIR)/reset_bad \
	    RESET_FLAGS="-f tests/cases/reset_bad.f" > /dev/null 2>&1; then \
	  echo "the reset check passed a run without rst_dsp_n"; exit 1; \
	fi
	@grep -q "RESET FAIL: unknown outputs" $(CHECK_DIR)/reset_bad/sim.log || { tail -20 $(CHECK_DIR)/reset_bad/sim.log; exit 1; }
	@grep "^unknown\|RESET FAIL" $(CHECK_DIR)/reset_bad/sim.log
	@echo "the reset check failed without rst_dsp_n, as it must"
