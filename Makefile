# PARTS
# The top names the part, and the part gives the defines, design file, pin
# table and build folder. make k4-TARGET runs any target for the K = 4
# derivative, make hs-TARGET for the speed grade.
DESIGN := crestone_dpd
ifeq ($(DESIGN),crestone_dpd)
PIN_TABLE := flow/pins_release_3x.csv
PICTURE := doc/layout.png
else ifeq ($(DESIGN),crestone_dpd_k4)
DESIGN_DEFINES := CRESTONE_DPD_K4
DESIGN_JSON := design_k4.json
PIN_TABLE := flow/pins_k4.csv
PICTURE := doc/layout_k4.png
HOLD_DOC := doc/hold_report_k4.rst
BUILD_DIR ?= build/k4
# CI and sign-off lay it out at the same thread count
THREADS ?= 4
else ifeq ($(DESIGN),crestone_dpd_hs)
# crestone_dpd at 1.1 times the clocks, on crestone_dpd's outline and pins
DESIGN_DEFINES := CRESTONE_DPD_HS
DESIGN_JSON := design_hs.json
PIN_TABLE := flow/pins_release_3x.csv
PICTURE := doc/layout_hs.png
HOLD_DOC := doc/hold_report_hs.rst
BUILD_DIR ?= build/hs
THREADS ?= 4
# Its elaboration is crestone_dpd's (make hs-same-elaboration), so mutants
# and coverage run at crestone_dpd alone
CI_FUNCTION_CHECKS := lock,design,bench
else
$(error no part is named $(DESIGN))
endif

THREADS ?= 8
BUILD_DIR ?= build

SYNTH_DIR = $(BUILD_DIR)/synth
TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC ?= constraints/func.sdc
NETLIST ?= $(BUILD_DIR)/synth/$(DESIGN).v
RTL_FILES := $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard rtl/macros/*.v))
OPENROAD ?= openroad
SIGNOFF ?= signoff
PICTURE_STAGE ?= final

export DESIGN THREADS BUILD_DIR SYNTH_DIR PLATFORM_DIR SDC NETLIST RTL_FILES

# The checks see no used spare cell unless SPARE_USED names a connection list.
SYNTH_RTL :=
unexport SPARE_USED SYNTH_RTL

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

B := $(BUILD_DIR)
FLOW_COMMON := flow/settings.tcl flow/lefs.tcl flow/libraries.tcl
# The mode SDC sources the other constraint files
SDC_FILES := $(sort $(SDC) $(wildcard constraints/*.sdc))
SYNTH_DEPS ?= $(wildcard tools/synth.tcl) $(TOOLS_MK)

.PHONY: all synth floorplan place cts route eco final picture check-floorplan check-floorplan-bad early clean-flow FORCE

# INPUT HASHES
# A stage reruns when the content of its inputs changes. The hash file is
# rewritten only when the hash differs, so its date moves only then. Files
# that exist only once the prerequisites are made go in the second argument.
define input_hash
@mkdir -p $(@D)
@{ sha256sum $(strip $(filter-out FORCE,$^) $(2)); echo '$(1)'; } | sha256sum > $@.new.$$$$; \
  if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; fi
endef

all: place

# SYNTHESIS
synth: $(B)/synth/$(DESIGN).v

$(B)/synth/inputs.sha: $(RTL_FILES) $(SDC_FILES) $(SYNTH_DEPS) FORCE
	$(call input_hash,$(SYNTH))

$(B)/synth/$(DESIGN).v: $(B)/synth/inputs.sha
	$(SYNTH) 2>&1 | tee $(B)/synth/synth.log

# FLOORPLAN
floorplan: $(B)/floorplan/$(DESIGN).odb

$(B)/floorplan/inputs.sha: flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/pins.tcl $(PIN_TABLE) $(FLOW_COMMON) $(NETLIST) FORCE
	$(call input_hash,$(PLATFORM_DIR))

$(B)/floorplan/$(DESIGN).odb: $(B)/floorplan/inputs.sha
	$(PNR) flow/floorplan.tcl 2>&1 | tee $(B)/floorplan/floorplan.log

# PLACEMENT
place: $(B)/place/$(DESIGN).odb

$(B)/place/inputs.sha: flow/place.tcl flow/pins.tcl $(PIN_TABLE) flow/scan_stitch.tcl flow/spares.tcl flow/spare_sites.tcl flow/scan_enable.tcl flow/timing_report.tcl $(FLOW_COMMON) $(SDC_FILES) $(B)/floorplan/$(DESIGN).odb FORCE
	$(call input_hash,$(PLATFORM_DIR))

$(B)/place/$(DESIGN).odb: $(B)/place/inputs.sha
	$(PNR) flow/place.tcl 2>&1 | tee $(B)/place/place.log

# CLOCK TREE
cts: $(B)/cts/$(DESIGN).odb

$(B)/cts/inputs.sha: flow/cts.tcl flow/timing_report.tcl $(FLOW_COMMON) $(SDC_FILES) $(B)/place/$(DESIGN).odb FORCE
	$(call input_hash,$(PLATFORM_DIR))

$(B)/cts/$(DESIGN).odb: $(B)/cts/inputs.sha
	$(PNR) flow/cts.tcl 2>&1 | tee $(B)/cts/cts.log

# ROUTING
route: $(B)/route/$(DESIGN).odb

$(B)/route/inputs.sha: flow/route.tcl flow/scenes.tcl flow/timing_report.tcl $(FLOW_COMMON) $(SDC_FILES) $(B)/cts/$(DESIGN).odb FORCE
	$(call input_hash,$(PLATFORM_DIR))

$(B)/route/$(DESIGN).odb: $(B)/route/inputs.sha
	$(PNR) flow/route.tcl 2>&1 | tee $(B)/route/route.log

# ECO
# Repair on the extracted routed layout, then incremental routing
eco: $(B)/eco/$(DESIGN).odb

$(B)/eco/inputs.sha: flow/eco.tcl flow/scenes.tcl flow/timing_report.tcl $(FLOW_COMMON) $(SDC_FILES) $(B)/route/$(DESIGN).odb FORCE
	$(call input_hash,$(PLATFORM_DIR))

$(B)/eco/$(DESIGN).odb: $(B)/eco/inputs.sha
	$(PNR) flow/eco.tcl 2>&1 | tee $(B)/eco/eco.log

# FINAL
$(B)/final/inputs.sha: flow/final.tcl flow/scenes.tcl flow/timing_report.tcl $(FLOW_COMMON) $(SDC_FILES) $(B)/eco/$(DESIGN).odb FORCE
	$(call input_hash,$(PLATFORM_DIR))

$(B)/final/$(DESIGN).odb: $(B)/final/inputs.sha
	$(PNR) flow/final.tcl 2>&1 | tee $(B)/final/final.log

clean-flow:
	rm -rf $(addprefix $(B)/,floorplan place cts route eco final)


# FINAL
final: $(B)/final/$(DESIGN).gds

$(B)/final/$(DESIGN).def: $(B)/final/$(DESIGN).odb ;

# The GDS has a hash of its own, so that a fresh checkout's file dates do not
# write it again under a run that reads it
$(B)/final/gds_inputs.sha: flow/final_gds.py $(B)/final/$(DESIGN).def FORCE
	$(call input_hash,$(PLATFORM_DIR))

$(B)/final/$(DESIGN).gds: $(B)/final/gds_inputs.sha
	klayout -zz -r flow/final_gds.py \
	  -rd def=$(B)/final/$(DESIGN).def -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	  2>&1 | tee $(B)/final/gds.log

# PICTURE
picture: $(PICTURE)

$(PICTURE): $(B)/$(PICTURE_STAGE)/$(DESIGN).odb flow/picture.tcl flow/picture_scale.py flow/lefs.tcl flow/settings.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(B)/$(PICTURE_STAGE)/$(DESIGN).def PICTURE_PNG=$(B)/$(PICTURE_STAGE)/layout_full.png \
	  PICTURE_BOXES=$(B)/$(PICTURE_STAGE)/spare_islands.txt $(OPENROAD) -exit -no_init flow/picture.tcl 2>&1 | tee $(B)/$(PICTURE_STAGE)/picture.log
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture_scale.py \
	  -rd source_png=$(B)/$(PICTURE_STAGE)/layout_full.png -rd boxes=$(B)/$(PICTURE_STAGE)/spare_islands.txt \
	  -rd target_png=$@ -rd target_width=800
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is 300 kB or more"; exit 1; }

# CHECKS
# Like the other own checks, these read the layout as it stands, so a
# missing stage fails them instead of starting the flow in the build folder
check-floorplan:
	@for stage in floorplan place final; do test -s $(B)/$$stage/$(DESIGN).odb || { echo "missing $(B)/$$stage/$(DESIGN).odb"; exit 1; }; done
	CHECK_STAGE=floorplan $(PNR) scripts/check_floorplan.tcl
	CHECK_STAGE=place $(PNR) scripts/check_floorplan.tcl
	CHECK_STAGE=final $(PNR) scripts/check_floorplan.tcl

check-floorplan-bad:
	@test -s $(B)/place/$(DESIGN).odb || { echo "missing $(B)/place/$(DESIGN).odb"; exit 1; }
	@mkdir -p $(REPORT_DIR)
	@if CHECK_PERTURB=tests/cases/floorplan_bad.tcl $(PNR) scripts/check_floorplan.tcl > $(REPORT_DIR)/floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a perturbed floorplan"; exit 1; \
	fi
	@grep "^MISS" $(REPORT_DIR)/floorplan_bad.log
	@moved=$$(awk -F, '$$1 == "clk_dsp" {printf "%s %.3f", $$2, $$3 + 0.048}' $(PIN_TABLE)); \
	  test -n "$$moved" && grep -q "MISS port clk_dsp at $$moved " $(REPORT_DIR)/floorplan_bad.log \
	  || { echo "check_floorplan missed the moved clk_dsp pin"; exit 1; }
	@grep -q "MISS .*gram_ram.* is not flush with the east core edge" $(REPORT_DIR)/floorplan_bad.log \
	  && grep -q "MISS .* soft blockages, expected one for each" $(REPORT_DIR)/floorplan_bad.log \
	  || { echo "check_floorplan missed the moved Gram RAM or the missing channel blockage"; exit 1; }
	@echo "check_floorplan failed on the perturbed floorplan, the moved pin, the moved Gram RAM and the missing blockage, as it must"
	@mkdir -p $(REPORT_DIR)
	@if CHECK_PERTURB=tests/cases/spare_bad.tcl $(PNR) scripts/check_floorplan.tcl > $(REPORT_DIR)/spare_bad.log 2>&1; then \
	  echo "check_floorplan passed a floorplan with a missing island and a connected spare"; exit 1; \
	fi
	@grep "^MISS" $(REPORT_DIR)/spare_bad.log
	@grep -q "MISS no island at the site" $(REPORT_DIR)/spare_bad.log && grep -q "MISS spare output spare_10_bufx2_0/Y drives" $(REPORT_DIR)/spare_bad.log
	@echo "check_floorplan failed on the missing island and the connected spare, as it must"

early: $(B)/place/$(DESIGN).odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(B)/place/$(DESIGN).def

# The folders and thread count that this make exports follow the default
# part, so the part's make must work them out afresh. A count given on the
# command line still holds.
k4-%:
	env -u BUILD_DIR -u SYNTH_DIR -u NETLIST -u THREADS $(MAKE) --no-print-directory $* DESIGN=crestone_dpd_k4

hs-%:
	env -u BUILD_DIR -u SYNTH_DIR -u NETLIST -u THREADS $(MAKE) --no-print-directory $* DESIGN=crestone_dpd_hs

FORCE:

# HAND-OFF VIEWS
# The views are written from build/final as it stands, like the checks, so a
# missing final file fails them instead of starting the flow. Every timing
# model and every hand-off SDC has a session of its own.
VIEW_DIR = $(B)/views
VIEW_MODES = func shift
VIEW_CORNERS = SS TT FF
VIEW_TIMEOUT ?= 1800
VIEW_FINAL = $(addprefix $(B)/final/$(DESIGN).,odb gds v spef)
VIEW_SDC = $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(DESIGN)_$(mode).sdc)

# $(1) kind, $(2) mode, $(3) corner
define view_session
	@echo "views: $(1) $(2) $(3)"
	@VIEW_KIND=$(1) VIEW_MODE=$(2) VIEW_CORNER=$(3) timeout $(VIEW_TIMEOUT) $(PNR) flow/views.tcl \
	  > $(VIEW_DIR)/logs/$(1)_$(2)_$(3).log 2>&1 || { tail -20 $(VIEW_DIR)/logs/$(1)_$(2)_$(3).log; exit 1; }

endef

# $(1) what is read back, $(2) mode
define view_read
	@VIEW_READ=$(1) VIEW_MODE=$(2) VIEW_DIR=$(VIEW_DIR) timeout $(VIEW_TIMEOUT) $(PNR) scripts/read_views.tcl \
	  > $(VIEW_DIR)/logs/read_$(1)_$(2).log 2>&1 || { tail -20 $(VIEW_DIR)/logs/read_$(1)_$(2).log; exit 1; }
	@grep "^read back" $(VIEW_DIR)/logs/read_$(1)_$(2).log | tee -a $(VIEW_DIR)/readback.txt

endef

.PHONY: views views-read views-bad check-sdc check-sdc-bad

views: $(B)/final/$(DESIGN).gds
	@for file in $(VIEW_FINAL); do test -s $$file || { echo "missing $$file, so there is no final layout to hand off"; exit 1; }; done
	@rm -rf $(VIEW_DIR) && mkdir -p $(VIEW_DIR)/logs
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_session,timing,$(mode),$(corner))))
	$(foreach mode,$(VIEW_MODES),$(call view_session,constraints,$(mode),TT))
	$(call view_session,abstract,none,none)
	cp $(addprefix $(B)/final/$(DESIGN).,gds v spef) $(VIEW_DIR)/
	$(MAKE) --no-print-directory check-sdc
	$(MAKE) --no-print-directory views-read

# One fresh session for each kind of view, the GDS in KLayout
views-read:
	@rm -f $(VIEW_DIR)/readback.txt
	$(call view_read,liberty,all)
	$(call view_read,lef,all)
	$(foreach mode,$(VIEW_MODES),$(call view_read,netlist,$(mode)))
	@QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/read_gds.py -rd gds=$(VIEW_DIR)/$(DESIGN).gds -rd design=$(DESIGN) \
	  -rd def_file=$(B)/final/$(DESIGN).def > $(VIEW_DIR)/logs/read_gds.log 2>&1 || { tail -5 $(VIEW_DIR)/logs/read_gds.log; exit 1; }
	@grep "^read back" $(VIEW_DIR)/logs/read_gds.log | tee -a $(VIEW_DIR)/readback.txt
	@python3 scripts/check_views.py --design $(DESIGN) --views $(VIEW_DIR) --pins $(PIN_TABLE) --def $(B)/final/$(DESIGN).def \
	  > $(VIEW_DIR)/logs/check_views.log 2>&1 || { grep -v "^read back" $(VIEW_DIR)/logs/check_views.log; exit 1; }
	@grep "^read back" $(VIEW_DIR)/logs/check_views.log | tee -a $(VIEW_DIR)/readback.txt

# The views' own read-back must fail on a netlist that names no part of
# ours, a pin table with a moved and a dropped pin, and a die of another size
VIEW_BAD = $(B)/reports/bad/views
views-bad:
	@for file in $(VIEW_FINAL); do test -s $$file || { echo "missing $$file"; exit 1; }; done
	@test -s $(VIEW_DIR)/$(DESIGN).lef || { echo "missing $(VIEW_DIR)/$(DESIGN).lef, so there are no views to read back"; exit 1; }
	@rm -rf $(VIEW_BAD) && mkdir -p $(VIEW_BAD)/views
	@for file in $(VIEW_DIR)/$(DESIGN)*; do ln -s $$(realpath $$file) $(VIEW_BAD)/views/; done
	@ln -sfn $$(realpath tests/cases/view_name_bad.v) $(VIEW_BAD)/views/$(DESIGN).v
	@awk -F, 'BEGIN {OFS = ","} $$1 == "clk_dsp" {$$3 = sprintf("%.3f", $$3 + 0.048); $$5 = sprintf("%.3f", $$5 + 0.048)} $$1 != "orx_valid"' $(PIN_TABLE) > $(VIEW_BAD)/pins.csv
	@if python3 scripts/check_views.py --design $(DESIGN) --views $(VIEW_BAD)/views --pins $(VIEW_BAD)/pins.csv \
	    --def $(B)/final/$(DESIGN).def > $(VIEW_BAD)/check_views.log 2>&1; then \
	  echo "check_views passed a foreign netlist and a pin table with a moved and a dropped pin"; exit 1; \
	fi
	@grep "^MISS" $(VIEW_BAD)/check_views.log | cut -c1-160
	@grep -q "MISS $(DESIGN).v names crestone_dpd_k8" $(VIEW_BAD)/check_views.log \
	  && grep -q "MISS $(DESIGN).lef pin clk_dsp on" $(VIEW_BAD)/check_views.log \
	  && grep -q "MISS $(DESIGN)_func_SS.lib has pin orx_valid, which the pin table does not hold" $(VIEW_BAD)/check_views.log \
	  || { echo "check_views missed the foreign netlist, the moved pin or the dropped pin"; exit 1; }
	@sed 's/^DESIGN crestone_dpd ;/DESIGN $(DESIGN) ;/' tests/cases/die_bad.def > $(VIEW_BAD)/die_bad.def
	@if QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/read_gds.py -rd gds=$(VIEW_DIR)/$(DESIGN).gds -rd design=$(DESIGN) \
	    -rd def_file=$(VIEW_BAD)/die_bad.def > $(VIEW_BAD)/read_gds.log 2>&1; then \
	  echo "read_gds passed a GDS against a die of another size"; exit 1; \
	fi
	@grep -q "MISS $(DESIGN).gds outline" $(VIEW_BAD)/read_gds.log || { cat $(VIEW_BAD)/read_gds.log; exit 1; }
	@echo "the views' read-back failed on the foreign netlist, the moved and dropped pins and the other die, as it must"

# A hand-off SDC must stand alone: no sourced script, no helper of a tool,
# no path of this machine
check-sdc:
	python3 scripts/check_sdc.py $(VIEW_SDC)

check-sdc-bad:
	@mkdir -p $(B)/reports
	@if python3 scripts/check_sdc.py tests/cases/handoff_bad.sdc > $(B)/reports/sdc_bad.log 2>&1; then \
	  echo "check_sdc passed an SDC that sources a helper by its path"; exit 1; \
	fi
	@cat $(B)/reports/sdc_bad.log
	@grep -q "runs source" $(B)/reports/sdc_bad.log && grep -q "names an absolute path" $(B)/reports/sdc_bad.log \
	  && grep -q "calls at_mean_arrival" $(B)/reports/sdc_bad.log
	@echo "check_sdc failed on the sourced helper, its path and its call, as it must"

# SIGN-OFF AND OWN CHECKS
# signoff builds the layout where its inputs changed, runs the sign-off
# command whole and then the project's own checks, and fails if either
# fails. The checks themselves read build/ as it stands and rebuild nothing.
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 1800
CHECK_MODES = func shift
CHECK_CORNERS = SS TT FF
REPORT_DIR ?= $(B)/reports
CHECK_PERTURB ?=
# The timing checks read the sign-off run's extraction of each corner
CHECK_SPEF_DIR ?= $(B)/signoff/$(DESIGN)/parasitics
CHECK_ENV = CHECK_REPORT_DIR=$(REPORT_DIR) CHECK_SPEF_DIR=$(CHECK_SPEF_DIR) $(if $(CHECK_PERTURB),CHECK_PERTURB=$(CHECK_PERTURB))
CHECKS = check-clocks check-hold check-cells check-scan check-reset check-crossings check-floorplan check-gating
export LIBS_SS LIBS_TT LIBS_FF MACRO_LIBS

include tools/checks.mk
include tools/gating.mk
include scripts/power.mk

.PHONY: signoff signoff-layout checks checks-bad hold-report integration-figures integration-figures-bad $(CHECKS) $(addsuffix -bad,$(CHECKS))

signoff: signoff-layout

signoff-layout: $(B)/final/$(DESIGN).gds
	@rm -f $(B)/signoff_failed
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(B)/signoff/$(DESIGN) || touch $(B)/signoff_failed
	$(MAKE) checks
	@if [ -e $(B)/signoff_failed ]; then echo "$(SIGNOFF_CONFIG): the sign-off run failed"; exit 1; fi

checks:
	$(MAKE) -k $(CHECKS)

checks-bad:
	$(MAKE) -k $(addsuffix -bad,$(CHECKS)) integration-figures-bad

check-clocks check-hold check-crossings check-clocks-bad check-hold-bad check-crossings-bad integration-figures integration-figures-bad path-report path-report-bad: THREADS = $(CHECK_THREADS)

# One session for each mode and corner, then one that judges them all
define timing_check
	@rm -rf $(REPORT_DIR)/$(2) && mkdir -p $(REPORT_DIR)/$(2)
	@for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  echo "$(1): $$mode $$corner"; \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner $(CHECK_ENV) timeout $(CHECK_TIMEOUT) $(PNR) $(1) \
	    > $(REPORT_DIR)/$(2)/$${mode}_$$corner.log 2>&1 || { tail -5 $(REPORT_DIR)/$(2)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	$(CHECK_ENV) timeout $(CHECK_TIMEOUT) $(PNR) $(1) 2>&1 | tee $(REPORT_DIR)/$(2).log
endef

check-clocks:
	$(call timing_check,scripts/clock_report.tcl,clocks)

check-hold:
	$(call timing_check,scripts/hold_report.tcl,hold)

check-cells:
	@mkdir -p $(REPORT_DIR)
	timeout $(CHECK_TIMEOUT) python3 scripts/cell_report.py --floorplan $(B)/floorplan/$(DESIGN).def \
	  --final $(B)/final/$(DESIGN).def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --report $(REPORT_DIR)/cells.csv

check-crossings:
	@mkdir -p $(REPORT_DIR)
	$(CHECK_ENV) timeout $(CHECK_TIMEOUT) $(PNR) scripts/crossing_sources.tcl 2>&1 | tee $(REPORT_DIR)/crossings.log

# Each bad case must fail its check for the reason that it plants
check-clocks-bad:
	@mkdir -p $(REPORT_DIR)/bad
	@if $(MAKE) --no-print-directory check-clocks REPORT_DIR=$(REPORT_DIR)/bad \
	    CHECK_PERTURB=tests/cases/clock_bad.tcl > $(REPORT_DIR)/clocks_bad.log 2>&1; then \
	  echo "clock_report passed a layout with a late clock sink"; exit 1; \
	fi
	@grep "MISS .*clk_orx skew" $(REPORT_DIR)/clocks_bad.log || { tail -20 $(REPORT_DIR)/clocks_bad.log; exit 1; }
	@echo "clock_report failed on the late clk_orx sink, as it must"
	@if $(MAKE) --no-print-directory check-clocks REPORT_DIR=$(REPORT_DIR)/bad \
	    CHECK_PERTURB=tests/cases/clock_gate_bad.tcl > $(REPORT_DIR)/clock_gates_bad.log 2>&1; then \
	  echo "clock_report passed a macro gate on the wrong branch and an open gate enable"; exit 1; \
	fi
	@grep "MISS .*gate chain of u_capture/u_delay_ram/u_macro/wclk" $(REPORT_DIR)/clock_gates_bad.log \
	  && grep "MISS .*u_config/u_read_cg/u_cell enable has no setup check" $(REPORT_DIR)/clock_gates_bad.log \
	  || { tail -20 $(REPORT_DIR)/clock_gates_bad.log; exit 1; }
	@echo "clock_report failed on the misplaced macro gate and the open enable, as it must"
	@if $(MAKE) --no-print-directory check-clocks REPORT_DIR=$(REPORT_DIR)/bad \
	    CHECK_PERTURB=tests/cases/clock_spare_bad.tcl > $(REPORT_DIR)/clock_spares_bad.log 2>&1; then \
	  echo "clock_report passed a late spare flop and a late register-file clock pin"; exit 1; \
	fi
	@grep "MISS .*spare flop spare_23_sdfhx1_0 clock at" $(REPORT_DIR)/clock_spares_bad.log \
	  && grep "MISS .*clk_dsp:all skew" $(REPORT_DIR)/clock_spares_bad.log \
	  || { tail -20 $(REPORT_DIR)/clock_spares_bad.log; exit 1; }
	@echo "clock_report failed on the late spare flop and the clk_dsp skew over all sinks, as it must"

check-hold-bad:
	@mkdir -p $(REPORT_DIR)/bad
	@if $(MAKE) --no-print-directory check-hold REPORT_DIR=$(REPORT_DIR)/bad \
	    CHECK_PERTURB=tests/cases/hold_bad.tcl > $(REPORT_DIR)/hold_bad.log 2>&1; then \
	  echo "hold_report passed a layout with 20,000 extra hold buffers"; exit 1; \
	fi
	@grep "MISS hold buffer share" $(REPORT_DIR)/hold_bad.log || { tail -20 $(REPORT_DIR)/hold_bad.log; exit 1; }
	@echo "hold_report failed on the extra hold buffers, as it must"
	@if $(MAKE) --no-print-directory check-hold REPORT_DIR=$(REPORT_DIR)/bad \
	    CHECK_PERTURB=tests/cases/domain_bad.tcl > $(REPORT_DIR)/hold_domain_bad.log 2>&1; then \
	  echo "hold_report passed a layout with a flop clocked past the root muxes"; exit 1; \
	fi
	@grep "MISS shift .* from clk_orx to unknown have no former domain" $(REPORT_DIR)/hold_domain_bad.log \
	  || { tail -20 $(REPORT_DIR)/hold_domain_bad.log; exit 1; }
	@echo "hold_report failed on the flop of no former domain, as it must"

check-crossings-bad:
	@mkdir -p $(REPORT_DIR)/bad
	@if $(MAKE) --no-print-directory check-crossings REPORT_DIR=$(REPORT_DIR)/bad \
	    CHECK_PERTURB=tests/cases/crossing_bad.tcl > $(REPORT_DIR)/crossings_bad.log 2>&1; then \
	  echo "crossing_sources passed a Gram flop fed from a configuration register"; exit 1; \
	fi
	@grep "MISS clk_dsp register u_config/lin_min" $(REPORT_DIR)/crossings_bad.log || { tail -20 $(REPORT_DIR)/crossings_bad.log; exit 1; }
	@echo "crossing_sources failed on the configuration register, as it must"

# HOLD REPORT
# doc/hold_report.rst names the run whose final layout it was timed on, and
# the commit of the scripts; the report itself does not count as a change.
RUN ?=
HOLD_DOC ?= doc/hold_report.rst
COMMIT ?= $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- . ':!$(HOLD_DOC)' || echo ' with local changes')

hold-report:
	@test -n "$(RUN)" || { echo "name the run of the final layout, as in make hold-report RUN=R07"; exit 1; }
	status=0; \
	$(MAKE) --no-print-directory check-hold || status=1; \
	python3 scripts/hold_doc.py --design $(DESIGN) --reports $(REPORT_DIR) --run '$(RUN)' --commit '$(COMMIT)' --output $(HOLD_DOC) || status=1; \
	exit $$status

# BENCH LOCK
# The benches, the reference model and the case files are locked, so that
# the speed grade's RTL changes meet the benches that judge the released
# parts. tests/bench.lock holds their hashes; make bench-lock writes it and
# make check-bench-lock compares.
LOCKED_BENCH = tb/dpd_tb_pkg.sv tb/crestone_dpd_tb.sv tests/gating/crestone_dpd_gate_tb.sv model/dpd_model.py \
  tests/cases/gen_cases.py $(sort $(wildcard tests/cases/*.hex)) $(sort $(wildcard tests/cases/k4/*.hex))

.PHONY: bench-lock check-bench-lock check-bench-lock-bad

bench-lock:
	sha256sum $(LOCKED_BENCH) > tests/bench.lock

check-bench-lock:
	@test -s tests/bench.lock || { echo "missing tests/bench.lock"; exit 1; }
	@test "$$(cut -c67- tests/bench.lock)" = "$$(printf '%s\n' $(LOCKED_BENCH))" \
	  || { echo "tests/bench.lock does not list exactly the locked files"; exit 1; }
	sha256sum --check --strict --quiet tests/bench.lock
	@echo "bench lock: $$(wc -l < tests/bench.lock) files as locked"

# A copy of the bench with one comment line more must fail the comparison
check-bench-lock-bad:
	@rm -rf $(B)/reports/bad/bench_lock && mkdir -p $(B)/reports/bad/bench_lock
	@cp --parents $(LOCKED_BENCH) tests/bench.lock $(B)/reports/bad/bench_lock/
	@echo "// planted line" >> $(B)/reports/bad/bench_lock/tb/crestone_dpd_tb.sv
	@if (cd $(B)/reports/bad/bench_lock && sha256sum --check --strict --quiet tests/bench.lock) > $(B)/reports/bench_lock_bad.log 2>&1; then \
	  echo "the bench lock passed a changed testbench"; exit 1; \
	fi
	@grep -q "tb/crestone_dpd_tb.sv: FAILED" $(B)/reports/bench_lock_bad.log || { cat $(B)/reports/bench_lock_bad.log; exit 1; }
	@echo "the bench lock failed on the changed testbench, as it must"

# PATH REPORT
# Failing endpoints by clock pair, unit and slack bin, and the worst paths
# of each unit with their depth, delays, fanout and SLVT share, at SS in
# functional mode on the sign-off extraction
.PHONY: path-report path-report-bad

path-report:
	@mkdir -p $(REPORT_DIR)
	CHECK_CORNER=SS $(CHECK_ENV) timeout $(CHECK_TIMEOUT) $(PNR) scripts/path_report.tcl 2>&1 | tee $(REPORT_DIR)/path_report.log

# With 900 ps of setup uncertainty on clk_orx, the ORx input paths must be
# listed as failing, in the FIFO's unit and below -80 ps
path-report-bad:
	@mkdir -p $(REPORT_DIR)/bad
	@CHECK_CORNER=SS CHECK_REPORT_DIR=$(REPORT_DIR)/bad CHECK_SPEF_DIR=$(CHECK_SPEF_DIR) CHECK_PERTURB=tests/cases/path_bad.tcl \
	  timeout $(CHECK_TIMEOUT) $(PNR) scripts/path_report.tcl > $(REPORT_DIR)/path_report_bad.log 2>&1 \
	  || { tail -5 $(REPORT_DIR)/path_report_bad.log; exit 1; }
	@grep "^pair clk_orx to clk_orx input_port (clk_orx): [1-9][0-9]* failing" $(REPORT_DIR)/path_report_bad.log \
	  || { echo "path_report listed no failing clk_orx path under the planted uncertainty"; exit 1; }
	@awk -F, '$$1 == "u_orx_fifo" && $$6 > 0 {found = 1} END {exit !found}' $(REPORT_DIR)/bad/paths/units_SS.csv \
	  || { echo "path_report put no u_orx_fifo endpoint below -80 ps"; exit 1; }
	@echo "path_report listed the planted clk_orx failures in u_orx_fifo below -80 ps, as it must"

# INTEGRATION FIGURES
# The outline, pins, supply straps, port registers and scan chains that the
# integration notes quote, the scan_en tree and slack at each corner, and the
# insertion delays of the clock check
integration-figures:
	@mkdir -p $(REPORT_DIR)/integration
	python3 scripts/scan_chains.py trace $(B)/final/$(DESIGN).v --chains $(REPORT_DIR)/integration/chains.txt
	CHECK_REPORT_DIR=$(REPORT_DIR) CHAIN_FILE=$(REPORT_DIR)/integration/chains.txt timeout $(CHECK_TIMEOUT) \
	  $(PNR) scripts/integration_report.tcl 2>&1 | tee $(REPORT_DIR)/integration.log
	@for corner in $(CHECK_CORNERS); do \
	  CHECK_CORNER=$$corner CHECK_REPORT_DIR=$(REPORT_DIR) timeout $(CHECK_TIMEOUT) $(PNR) scripts/scan_enable_report.tcl \
	    > $(REPORT_DIR)/integration/scan_en_$$corner.log 2>&1 || { tail -5 $(REPORT_DIR)/integration/scan_en_$$corner.log; exit 1; }; \
	  grep "^scan_en $$corner:" $(REPORT_DIR)/integration/scan_en_$$corner.log; \
	done
	@for mode in func shift; do \
	  CHECK_MODE=$$mode CHECK_CORNER=FF $(CHECK_ENV) timeout $(CHECK_TIMEOUT) $(PNR) scripts/capture_report.tcl \
	    > $(REPORT_DIR)/integration/capture_$$mode.log 2>&1 || { tail -5 $(REPORT_DIR)/integration/capture_$$mode.log; exit 1; }; \
	  grep "^capture:" $(REPORT_DIR)/integration/capture_$$mode.log; \
	done
	$(MAKE) --no-print-directory check-clocks

integration-figures-bad:
	@mkdir -p $(B)/reports/bad
	@if CHECK_CORNER=SS CHECK_REPORT_DIR=$(B)/reports/bad CHECK_PERTURB=tests/cases/scan_enable_bad.tcl \
	    timeout $(CHECK_TIMEOUT) $(PNR) scripts/scan_enable_report.tcl > $(B)/reports/scan_enable_bad.log 2>&1; then \
	  echo "scan_enable_report passed an inverted SE pin, a D pin on scan_en and a gate off the tree"; exit 1; \
	fi
	@grep -q "1 loads of scan_en see an odd number of inverters" $(B)/reports/scan_enable_bad.log
	@grep -q "neither SE nor a clock gate's test enable: .*aborted_toggle_prev" $(B)/reports/scan_enable_bad.log
	@grep -q "have a test enable off the scan_en tree: .*u_orx_cg.*u_cell" $(B)/reports/scan_enable_bad.log
	@echo "scan_enable_report failed on the inverted SE pin, the D pin on scan_en and the gate off the tree, as it must"
	@mkdir -p $(REPORT_DIR)/bad
	@for mode in func shift; do \
	  if CHECK_MODE=$$mode CHECK_CORNER=FF CHECK_REPORT_DIR=$(REPORT_DIR)/bad CHECK_SPEF_DIR=$(CHECK_SPEF_DIR) \
	      CHECK_PERTURB=tests/cases/capture_bad.tcl timeout $(CHECK_TIMEOUT) $(PNR) scripts/capture_report.tcl \
	      > $(REPORT_DIR)/capture_bad_$$mode.log 2>&1; then \
	    echo "capture_report passed a layout without the pointer flop and the reset synchronizer in $$mode mode"; exit 1; \
	  fi; \
	  grep -F 'missing in the layout: u_orx_fifo/u_write_pointer_sync/stage_q[1]$$_DFF_P_, u_clock_reset/u_slv_reset_sync/stage_q[2]$$_DFF_PP0_' \
	    $(REPORT_DIR)/capture_bad_$$mode.log || { tail -5 $(REPORT_DIR)/capture_bad_$$mode.log; exit 1; }; \
	done
	@echo "capture_report failed on the renamed pointer flop and the missing reset synchronizer, as it must"

# RESET RELEASE WINDOW
# The phases of a rst_dsp_n release that a clk_dsp edge at the port takes,
# at each corner and at all three. The window at all three must hold the one
# that the interface states for the part (Resets): a release from
# RESET_AFTER_PS after the edge to RESET_BEFORE_PS before it. The bad cases
# hold rst_dsp_n at a constant, so that no recovery check is found, and
# state a window 1 ps wider than the layout's.
RESET_WINDOW_DIR = $(REPORT_DIR)/reset_window
RESET_WINDOW_LOGS = $(addprefix $(RESET_WINDOW_DIR)/,$(addsuffix .log,$(CHECK_CORNERS)))
ifeq ($(DESIGN),crestone_dpd_k4)
RESET_AFTER_PS ?= 96
RESET_BEFORE_PS ?= 382
else ifeq ($(DESIGN),crestone_dpd_hs)
RESET_AFTER_PS ?= 86
RESET_BEFORE_PS ?= 336
else
RESET_AFTER_PS ?= 108
RESET_BEFORE_PS ?= 356
endif

# $(1) stated after, $(2) stated before
define reset_window_summary
awk -v part=$(DESIGN) -v stated_after=$(1) -v stated_before=$(2) \
  '/^reset window (SS|TT|FF): a clk_dsp edge takes/ { n++; \
    if (n == 1 || $$11 < after) after = $$11; if (n == 1 || $$16 < before) before = $$16 } \
  END { if (n != 3) { print "reset window: " n " corners of 3 reported"; exit 1 } \
    printf "reset window %s: at SS, TT and FF a clk_dsp edge takes a release from %.1f ps after it to %.1f ps before it\n", \
      part, after, before; \
    if (after < stated_after || before < stated_before) { \
      printf "reset window %s: MISS, the stated window is %s ps after to %s ps before\n", part, stated_after, stated_before; exit 1 } \
    printf "reset window %s: holds the stated window, %s ps after to %s ps before\n", part, stated_after, stated_before }' \
  $(RESET_WINDOW_LOGS)
endef

.PHONY: reset-window reset-window-bad ci-reset-window

reset-window:
	@mkdir -p $(RESET_WINDOW_DIR)
	@for corner in $(CHECK_CORNERS); do \
	  CHECK_CORNER=$$corner $(CHECK_ENV) timeout $(CHECK_TIMEOUT) $(PNR) scripts/reset_window.tcl \
	    > $(RESET_WINDOW_DIR)/$$corner.log 2>&1 || { tail -5 $(RESET_WINDOW_DIR)/$$corner.log; exit 1; }; \
	  grep "^reset window $$corner:" $(RESET_WINDOW_DIR)/$$corner.log; \
	done
	@$(call reset_window_summary,$(RESET_AFTER_PS),$(RESET_BEFORE_PS)) | tee $(RESET_WINDOW_DIR)/window.txt

reset-window-bad: reset-window
	@mkdir -p $(REPORT_DIR)/bad
	@if CHECK_CORNER=SS CHECK_REPORT_DIR=$(REPORT_DIR)/bad CHECK_SPEF_DIR=$(CHECK_SPEF_DIR) \
	    CHECK_PERTURB=tests/cases/reset_window_bad.tcl timeout $(CHECK_TIMEOUT) $(PNR) scripts/reset_window.tcl \
	    > $(REPORT_DIR)/reset_window_bad.log 2>&1; then \
	  echo "reset_window gave a window with rst_dsp_n held constant"; exit 1; \
	fi
	@grep -F 'no recovery check from rst_dsp_n to u_clock_reset/u_dsp_reset_sync/stage_q[0]' $(REPORT_DIR)/reset_window_bad.log \
	  || { tail -5 $(REPORT_DIR)/reset_window_bad.log; exit 1; }
	@echo "reset_window failed with rst_dsp_n held constant, as it must"
	@after=$$(awk '/^reset window .*: at SS, TT and FF/ { print int($$16) + 1 }' $(RESET_WINDOW_DIR)/window.txt); \
	if ( $(call reset_window_summary,$$after,0) ) > $(REPORT_DIR)/reset_window_wide.log 2>&1; then \
	  echo "the reset window check passed a stated window wider than the layout's"; exit 1; \
	fi; \
	grep "MISS, the stated window is $$after ps after" $(REPORT_DIR)/reset_window_wide.log
	@echo "the reset window check failed on a stated window 1 ps wider than the layout's, as it must"

# CI reads the parasitics of its own sign-off timing run
ci-reset-window:
	$(MAKE) --no-print-directory reset-window-bad CHECK_SPEF_DIR=$(B)/signoff/ci_layout/parasitics

check-cells-bad:
	@mkdir -p $(B)/reports/bad
	@if SPARE_USED= python3 scripts/cell_report.py --floorplan tests/cases/cell_bad.def --final tests/cases/cell_bad.def \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --report $(B)/reports/bad/cells.csv > $(B)/reports/cells_bad.log 2>&1; then \
	  echo "cell_report passed the bad floorplan"; exit 1; \
	fi
	@cat $(B)/reports/cells_bad.log
	@test $$(grep -c "^MISS" $(B)/reports/cells_bad.log) -eq 4
	@grep -q "^MISS Spare cells: .*(1 spares of" $(B)/reports/cells_bad.log
	@echo "cell_report failed on all four figures of the bad floorplan, the spare share among them, as it must"

# AREA BY UNIT AND FUNCTION
# Read from the floorplan netlist, the one whose cells set the start
# utilization. AREA_NETLIST can name another, such as a synthesis result.
AREA_NETLIST ?= $(B)/floorplan/$(DESIGN).v

.PHONY: area-report

area-report:
	@mkdir -p $(REPORT_DIR)
	python3 scripts/area_report.py $(AREA_NETLIST) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --report $(REPORT_DIR)/area.csv --table $(REPORT_DIR)/area.rst

# MASK COMPARISON
# The layers that a change alters, from its GDS against that of release 1.1.
# Like the checks, both read build/ as it stands.
MASK_BASE ?=
MASK_GDS = $(B)/final/$(DESIGN).gds

.PHONY: compare-masks compare-masks-bad

compare-masks:
	@test -n "$(MASK_BASE)" || { echo "name the GDS to compare with, as in make compare-masks MASK_BASE=old.gds"; exit 1; }
	@mkdir -p $(REPORT_DIR)
	klayout -zz -r scripts/compare_masks.py -rd before=$(MASK_BASE) -rd after=$(MASK_GDS) \
	  -rd report=$(REPORT_DIR)/masks.csv -rd platform=$(PLATFORM_DIR) 2>&1 | tee $(REPORT_DIR)/masks.log

# A copy with one M3 box more must differ on M3 alone, the GDS must not
# differ from itself, and a missing file must fail the comparison
compare-masks-bad:
	@mkdir -p $(B)/reports/bad
	klayout -zz -r tests/cases/mask_bad.py -rd source=$(MASK_GDS) -rd target=$(B)/reports/bad/mask_bad.gds
	@klayout -zz -r scripts/compare_masks.py -rd before=$(MASK_GDS) -rd after=$(B)/reports/bad/mask_bad.gds \
	  -rd report=$(B)/reports/bad/masks.csv -rd platform=$(PLATFORM_DIR) > $(B)/reports/masks_bad.log 2>&1 \
	  || { tail -5 $(B)/reports/masks_bad.log; exit 1; }
	@rm -f $(B)/reports/bad/mask_bad.gds
	@grep "^masks changed" $(B)/reports/masks_bad.log
	@grep -q "^masks changed: 1 of [0-9]* layers: 30/0 M3 drawing$$" $(B)/reports/masks_bad.log \
	  || { echo "compare_masks missed the M3 box or found more"; exit 1; }
	@klayout -zz -r scripts/compare_masks.py -rd before=$(MASK_GDS) -rd after=$(MASK_GDS) \
	  -rd report=$(B)/reports/bad/masks_same.csv -rd platform=$(PLATFORM_DIR) > $(B)/reports/masks_same.log 2>&1 \
	  || { tail -5 $(B)/reports/masks_same.log; exit 1; }
	@grep "^masks changed" $(B)/reports/masks_same.log
	@grep -q "^masks changed: 0 of" $(B)/reports/masks_same.log || { echo "compare_masks found a change between the GDS and itself"; exit 1; }
	@if klayout -zz -r scripts/compare_masks.py -rd before=$(MASK_GDS) -rd after=$(B)/reports/bad/no_such.gds \
	    -rd report=$(B)/reports/bad/masks_missing.csv > $(B)/reports/masks_missing.log 2>&1; then \
	  echo "compare_masks passed a missing file"; exit 1; \
	fi
	@cat $(B)/reports/masks_missing.log
	@echo "compare_masks found the M3 box alone, nothing between the GDS and itself, and failed on a missing file, as it must"

# EQUIVALENCE
include tools/equiv.mk

# CI
# scripts/ci.sh runs the steps of both parts side by side, each timed and
# logged in build/ci. A failed step does not stop the others, except the
# flow, on which the layout steps of its part depend.
.PHONY: ci ci-function ci-early ci-layout

ci:
	bash scripts/ci.sh

# A sign-off run counts only with exit 0 and a PASS or PARTIAL verdict that
# names no failed check. Items are excused only by rows in signoff/pending.
define signoff_step
@mkdir -p $(B)/signoff
$(SIGNOFF) run $(SIGNOFF_CONFIG) $(1) -j $(SIGNOFF_JOBS) --out $(B)/signoff/$(2) 2>&1 | tee $(B)/signoff/$(2).log
@tail -n 1 $(B)/signoff/$(2).log | grep -E '^SIGNOFF (PASS|PARTIAL) ' | grep -qv 'failed:' || { echo "$(2): the verdict is not PASS or PARTIAL with nothing failed"; exit 1; }
endef

CI_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
CI_LAYOUT_CHECKS := routing,slack

ci-function:
	$(call signoff_step,--only $(CI_FUNCTION_CHECKS),ci_function)

ci-early: $(B)/place/$(DESIGN).odb
	$(call signoff_step,--early $(B)/place/$(DESIGN).def,ci_early)

ci-layout: $(B)/final/$(DESIGN).odb
	$(call signoff_step,--only $(CI_LAYOUT_CHECKS),ci_layout)
