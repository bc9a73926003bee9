# Tool commands

FLOW_HOME ?= /opt/orfs/flow
THREADS := 4

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# Synthesis libraries
# Slow corner only. SLVT is left out while LVT and RVT meet the clock, since the layout flow reads only those two.
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
SYNTH_VT := LVT RVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VT), \
    $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SYNTH_MACRO_LIBS := $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib
SYNTH_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach tag,$(patsubst %VT,%,$(SYNTH_VT)),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
    $(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeram_256x128.lef

# Levels
# The top is built with the slice as a black box, since the slice is hardened on its own.
# Give SYNTH_EXTRA_LIBS_tcc_top the slice's slow view to build the top against it. The view must be of the current
# slice RTL, or the ports differ and synthesis stops.
SYNTH_BLACKBOXES_tcc_slice :=
SYNTH_BLACKBOXES_tcc_top := tcc_slice
SYNTH_EXTRA_LIBS_tcc_top ?=
EQUIV_JOB_tcc_slice := tools/equiv/tcc_slice.yaml
EQUIV_JOB_tcc_top := tools/equiv/tcc_top.yaml
EQUIV_JOB_tcc_top_metal := tools/equiv/tcc_top_metal.yaml

# Synthesis of one level: $(call synth_level,DESIGN,OUT_DIR,SDC,FILE_LIST)
synth_level = SYNTH_THREADS=$(THREADS) \
    SYNTH_LIBS="$(strip $(SYNTH_LIBS))" \
    SYNTH_MACRO_LIBS="$(strip $(SYNTH_MACRO_LIBS) $(SYNTH_EXTRA_LIBS_$(1)))" \
    SYNTH_LEFS="$(strip $(SYNTH_LEFS))" \
    SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" \
    $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4)

# Equivalence of a netlist against its level's RTL: $(call equiv_level,DESIGN,NETLIST,SYNTH_DIR,WORK_DIR,FILE_LIST[,JOB])
equiv_level = SYNTH=$(SYNTH) EQUIV=$(EQUIV) THREADS=$(THREADS) \
    EQUIV_LIBS="$(strip $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS))" \
    EQUIV_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" \
    EQUIV_JOB=$(strip $(or $(6),$(EQUIV_JOB_$(1)))) \
    tools/equiv/check.sh $(1) $(2) $(3)/stages $(4) $(5)

# Layout and simulation
PNR_COMMAND = $(PNR) -threads $(THREADS) -exit
SIM_COMMAND = $(SIM) sim
# Testbench runs of the own bench targets, one simulation thread each, cells without delays
BENCH_SIM_OPTIONS := --threads 1 --build-threads 1 -nospecify

# Check that the tools are installed
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool > /dev/null || { echo "tools: missing $$tool"; exit 1; }; \
	done
	@echo "tools: $(SYNTH_VERSION)"
