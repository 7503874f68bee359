# Goatfish-RNM build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all tech check-tech synth floorplan place clean

include tools/tools.mk

export BUILD_DIR := build
BUILD := $(BUILD_DIR)
export THREADS
export TOP := goatfish_rnm
export SLOTS ?= 8

all: synth

# ---------------------------------------------------------------- technology

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export TECH7_DIR := $(BUILD)/tech7
export TECH7_LEF := $(TECH7_DIR)/lef/asap7_tech_1x_201209.lef
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Standard-cell Liberty of one threshold (LVT, SLVT) at one corner (SS, TT, FF).
cell_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz

# LVT comes first, as it gives the units and the preferred cells.
VT ?= LVT SLVT
export SS_LIBS := $(foreach vt,$(VT),$(call cell_libs,$(vt),SS))
export TT_LIBS := $(foreach vt,$(VT),$(call cell_libs,$(vt),TT))
export FF_LIBS := $(foreach vt,$(VT),$(call cell_libs,$(vt),FF))
export CELL_LEFS := $(foreach vt,$(VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef)

# The SRAM views are typical only (0.7 V, 25 C) and serve every corner.
SRAMS := fakeram7_128x64 fakeram_256x64 fakeregfile_32x46
export MACRO_LIBS := $(SRAMS:%=$(LIB_DIR)/%.lib)
export MACRO_LEFS := $(SRAMS:%=$(PLATFORM_DIR)/lef/%.lef)

# Bar the platform's small and scan cells, and DFFHQx4 and DFFLQx4, which have no scan twin.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

tech: $(TECH7_LEF)

$(TECH7_LEF): tech/make_tech7.py
	mkdir -p $(TECH7_DIR)
	python3 tech/make_tech7.py --platform $(PLATFORM_DIR) $(TECH7_DIR) | tee $(TECH7_DIR)/make_tech7.log

check-tech:
	tests/tech7.sh $(PLATFORM_DIR) $(BUILD)/tech7_cases

# ---------------------------------------------------------------- synthesis

export SYNTH_DIR := $(BUILD)/synth
export SYNTH_NETLIST := $(SYNTH_DIR)/goatfish_rnm.v
export SDC_FILE := constraints/goatfish_rnm.sdc
export SHIFT_SDC_FILE := constraints/goatfish_rnm_shift.sdc

# RTL files from design.json, else the package and then the other modules
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')
ifeq ($(strip $(RTL_FILES)),)
$(error design.json lists no RTL files)
endif
else
RTL_FILES := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
RTL_INCLUDES :=
endif
export RTL_FILES RTL_INCLUDES

export SYNTH_LIBS := $(SS_LIBS) $(MACRO_LIBS)
export SYNTH_LEFS := $(TECH7_LEF) $(CELL_LEFS) $(MACRO_LEFS)

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(wildcard design.json) $(SDC_FILE) tools/synth.tcl $(TECH7_LEF)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) 2>&1 | tee $(SYNTH_DIR)/synth.log

# ---------------------------------------------------------------- floorplan and placement
# Targets, files and settings of this section belong to flow/floorplan.tcl, flow/pdn.tcl and flow/place.tcl.

export PNR_DIR := $(BUILD)/pnr

floorplan: $(SYNTH_NETLIST) $(TECH7_LEF)
	mkdir -p $(PNR_DIR)
	$(PNR) flow/floorplan.tcl 2>&1 | tee $(PNR_DIR)/floorplan.log
	$(PNR) flow/pdn.tcl 2>&1 | tee $(PNR_DIR)/pdn.log

place: floorplan
	$(PNR) flow/place.tcl 2>&1 | tee $(PNR_DIR)/place.log

# ---------------------------------------------------------------- housekeeping

clean:
	rm -rf $(TECH7_DIR) $(BUILD)/tech7_cases $(SYNTH_DIR) $(PNR_DIR)
