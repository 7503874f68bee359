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
# Each stage restarts from the database of the one before and writes its own and a DEF into build/STAGE/.

.PHONY: pdn pictures check-floorplan check-floorplan-bad

export BUILD_DIR := $(BUILD)
export TAP_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
LAYOUT_LEFS := $(TECH7_LEF) $(CELL_LEFS) $(TAP_LEF) $(MACRO_LEFS)
FLOORPLAN_DB := $(BUILD)/floorplan/$(TOP).odb
PDN_DB := $(BUILD)/pdn/$(TOP).odb
PLACE_DB := $(BUILD)/place/$(TOP).odb

# stage folders, which clean removes
PNR_DIR := $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place $(BUILD)/pictures $(BUILD)/check_floorplan_bad

# Pictures come from OpenROAD itself, which reads the stages' DEF.
OPENROAD ?= openroad -no_init -no_splash -threads $(THREADS) -exit

floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)

$(FLOORPLAN_DB): $(SYNTH_NETLIST) $(SDC_FILE) $(TECH7_LEF) flow/setup.tcl flow/floorplan.tcl flow/pins.tcl \
                 flow/scan_swap.tcl
	mkdir -p $(@D)
	$(PNR) flow/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

$(PDN_DB): $(FLOORPLAN_DB) flow/pdn.tcl
	mkdir -p $(@D)
	$(PNR) flow/pdn.tcl 2>&1 | tee $(@D)/pdn.log

$(PLACE_DB): $(PDN_DB) flow/place.tcl flow/scan_stitch.tcl
	mkdir -p $(@D)
	$(PNR) flow/place.tcl 2>&1 | tee $(@D)/place.log

pictures: $(BUILD)/pictures/floorplan.png $(BUILD)/pictures/place.png

$(BUILD)/pictures/%.png: $(BUILD)/%/$(TOP).odb flow/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$(BUILD)/$*/$(TOP).def PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl 2>&1 \
	    | tee $(@D)/$*.log

check-floorplan: $(PLACE_DB)
	python3 scripts/check_floorplan.py $(BUILD)/place/$(TOP).def $(LAYOUT_LEFS:%=--lef %) 2>&1 \
	    | tee $(BUILD)/place/check_floorplan.log

# The bad case breaks every rule once: the check must fail, and on exactly the expected rules.
check-floorplan-bad:
	mkdir -p $(BUILD)/check_floorplan_bad
	if python3 scripts/check_floorplan.py tests/cases/floorplan_bad.def $(LAYOUT_LEFS:%=--lef %) \
	    > $(BUILD)/check_floorplan_bad/check.log 2>&1; then \
	    cat $(BUILD)/check_floorplan_bad/check.log; echo "check-floorplan-bad: the bad case passed"; exit 1; fi
	cat $(BUILD)/check_floorplan_bad/check.log
	sed -n 's/^check_floorplan: FAIL: \([^:]*\):.*/\1/p' $(BUILD)/check_floorplan_bad/check.log \
	    > $(BUILD)/check_floorplan_bad/failed.txt
	diff tests/cases/floorplan_bad.expected $(BUILD)/check_floorplan_bad/failed.txt
	@echo "check-floorplan-bad: every broken rule was found"

# ---------------------------------------------------------------- housekeeping

clean:
	rm -rf $(TECH7_DIR) $(BUILD)/tech7_cases $(SYNTH_DIR) $(PNR_DIR)
