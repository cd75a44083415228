# THREADS
THREADS ?= 8
SYNTH_THREADS ?= 4
SIM_THREADS ?= 4
EQUIV_THREADS ?= 4

# DESIGN
DESIGN_DEFINES ?=
SYNTH_DIR ?= build/synth

# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR = $(PLATFORM_DIR)/lef

# Standard cells of one corner ($(1): SS, TT or FF) for the flavours in $(2)
kit_libs = $(foreach vt,$(2),\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

# Flavours in order of preference. The synthesis script holds the SLVT share
# under 25% of the cells.
VT_LIST = LVT RVT SLVT
LIBS_SS = $(call kit_libs,SS,$(VT_LIST))
LIBS_TT = $(call kit_libs,TT,$(VT_LIST))
LIBS_FF = $(call kit_libs,FF,$(VT_LIST))

# The register files have a typical view only, in ns and pF, so they are
# always read after the standard cells.
MACRO_NAMES = fakeregfile_128x64 fakeregfile_64x64
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(KIT_LIB_DIR)/$(macro).lib)
MACRO_LEFS = $(foreach macro,$(MACRO_NAMES),$(KIT_LEF_DIR)/$(macro).lef)
TECH_LEF = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach flavour,L R SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

# SYNTHESIS
export SYNTH_THREADS DESIGN_DEFINES SYNTH_DIR
export SYNTH_LIBS = $(LIBS_SS)
export SYNTH_MACRO_LIBS = $(MACRO_LIBS)
SYNTH = gatesyn tools/synth.tcl

# PLACE AND ROUTE
PNR = laypnr -no_init -no_splash -threads $(THREADS) -exit

# SIMULATION
SIM = poppy sim --threads $(SIM_THREADS)

# EQUIVALENCE
# The thread count goes into the job file (threads: $(EQUIV_THREADS)).
EQUIV = eqcheck --config
