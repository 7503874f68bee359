# Goatfish-RNM build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all tech check-tech synth floorplan place clean

include tools/tools.mk
include tools/checks.mk
include tools/bench.mk

export BUILD_DIR := build
BUILD := $(BUILD_DIR)
export THREADS
export TOP := goatfish_rnm
export SLOTS ?= 7

# stage that sign-off and the own checks of the routed layout read
SIGNOFF_STAGE ?= eco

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
export TAP_LEF :=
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

# routed layout as an overview and with the clock's wiring alone, and the global route's congestion
# over the tree's placement
$(BUILD)/pictures/routed.png: $(BUILD)/$(SIGNOFF_STAGE)/$(TOP).odb flow/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$(BUILD)/$(SIGNOFF_STAGE)/$(TOP).def PICTURE=$@ PICTURE_WIRING=overview QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -gui flow/picture.tcl 2>&1 | tee $(@D)/routed.log

$(BUILD)/pictures/clock.png: $(BUILD)/$(SIGNOFF_STAGE)/$(TOP).odb flow/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$(BUILD)/$(SIGNOFF_STAGE)/$(TOP).def PICTURE=$@ PICTURE_WIRING=clock QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/picture.tcl 2>&1 | tee $(@D)/clock.log

$(BUILD)/pictures/congestion.png: $(BUILD)/cts/$(TOP).odb flow/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$(BUILD)/cts/$(TOP).def PICTURE=$@ PICTURE_CONGESTION=1 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/picture.tcl 2>&1 | tee $(@D)/congestion.log

# Small copies for the README and the run records, made with ImageMagick, which CI does not need.
.PHONY: doc-pictures
doc-pictures: $(BUILD)/pictures/routed.png $(BUILD)/pictures/clock.png $(BUILD)/pictures/place.png \
              $(BUILD)/pictures/congestion.png
	mkdir -p doc/images runs/images
	convert $(BUILD)/pictures/routed.png -resize 560x560 -colors 64 doc/images/layout.png
	convert $(BUILD)/pictures/clock.png -resize 560x560 -colors 64 runs/images/clock.png
	convert $(BUILD)/pictures/place.png -resize 560x560 -colors 64 runs/images/place.png
	convert $(BUILD)/pictures/congestion.png -resize 560x560 -colors 64 runs/images/congestion.png
	ls -l doc/images/layout.png runs/images/clock.png runs/images/place.png runs/images/congestion.png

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

# ---------------------------------------------------------------- clock tree, routing and GDS
# Each stage restarts from the saved database of the one before. Its rule depends on checksum files,
# which are rewritten only when a checksum changes, so that a stage runs again only when the content
# of one of its inputs has changed.

.PHONY: check-floorplan-routed check-floorplan-routed-bad check-outline-bad
.PHONY: cts route eco gds views final check-stack check-slvt check-clock check-route check-route-notch check-route-bad check-stack-bad check-slvt-bad \
        check-clock-bad check-ports-bad

# Skew allowed between any two registers of a clock (ps), which keeps the port registers close to
# the mean arrival that the port budgets count from. The clock tree and the clock check both use it.
export CLOCK_MAX_SKEW := 30

# Hold slack kept in hand at every repair (ps), for extraction and for flat timing at the top. With
# 10 ps, one scan input missed by 1 ps at FF after detailed routing in the first whole sign-off.
export HOLD_MARGIN := 15

# Setup slack that the ECO aims for on the failing paths (ps), for the wires of the nets that it
# changes, which are timed on global routes until they are routed again.
export ECO_SETUP_MARGIN := 20

CTS_DB := $(BUILD)/cts/$(TOP).odb
ROUTE_DB := $(BUILD)/route/$(TOP).odb
ROUTED_DEF := $(BUILD)/route/routed.def
FINAL_DB := $(BUILD)/final/$(TOP).odb
FINAL_DEF := $(BUILD)/final/$(TOP).def
FINAL_GDS := $(BUILD)/final/$(TOP).gds
ECO_ROUTE_DB := $(BUILD)/eco/route/$(TOP).odb
ECO_ROUTED_DEF := $(BUILD)/eco/route/routed.def
ECO_DB := $(BUILD)/eco/$(TOP).odb
ECO_GDS := $(BUILD)/eco/$(TOP).gds

# The stage that is signed off and that the own checks read: the ECO on the routed database.
SO_DIR := $(BUILD)/$(SIGNOFF_STAGE)
SO_DB := $(SO_DIR)/$(TOP).odb
SO_DEF := $(SO_DIR)/$(TOP).def
SO_GDS := $(SO_DIR)/$(TOP).gds
PNR_DIR += $(BUILD)/cts $(BUILD)/route $(BUILD)/final $(BUILD)/eco $(BUILD)/views $(BUILD)/hash \
           $(BUILD)/check_bad

# checksum of each input, rewritten only when it differs, through a file of the make's own so that two
# makes side by side do not meet
hashed = $(patsubst %,$(BUILD)/hash/%.sha256,$(1))

# Kept after the build: a missing checksum would be written anew and make its stage run again.
.PRECIOUS: $(BUILD)/hash/%.sha256
$(BUILD)/hash/%.sha256: %
	@mkdir -p $(@D)
	@sha256sum $< > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "hash: $< changed"; fi

# The kit's cell layouts, one file for each library of LEF views.
CELL_GDS := $(patsubst %.lef,%.gds,$(subst /lef/,/gds/,$(subst _1x_,_,$(CELL_LEFS) $(TAP_LEF))))
KIT_LYT := $(PLATFORM_DIR)/KLayout/asap7.lyt
PYTHON_EXE ?= python3

cts: $(CTS_DB)
route: $(FINAL_DB)
gds: $(FINAL_GDS)
eco: $(ECO_DB) $(ECO_GDS)
final: $(FINAL_GDS)

$(CTS_DB): $(call hashed,$(PLACE_DB) $(SDC_FILE) flow/setup.tcl flow/cts.tcl)
	mkdir -p $(@D)
	$(PNR) flow/cts.tcl 2>&1 | tee $(@D)/cts.log

# global route, repair on its wires, antennas and fill
$(ROUTE_DB): $(call hashed,$(CTS_DB) $(SDC_FILE) flow/setup.tcl flow/ports.tcl flow/route.tcl)
	mkdir -p $(@D)
	$(PNR) flow/route.tcl 2>&1 | tee $(@D)/route.log

# detailed route, by the router that tools.mk names
$(ROUTED_DEF): $(call hashed,$(ROUTE_DB) flow/detail_route.tcl)
	ROUTE_DIR=$(@D) $(DROUTE) flow/detail_route.tcl 2>&1 | tee $(@D)/detail_route.log

# routed database and DEF for sign-off, with timing on extracted wires
$(FINAL_DB): $(call hashed,$(ROUTED_DEF) $(SDC_FILE) flow/setup.tcl flow/finish.tcl)
	mkdir -p $(@D)
	ROUTE_DIR=$(BUILD)/route STAGE=final $(PNR) flow/finish.tcl 2>&1 | tee $(@D)/finish.log

# The ECO repairs what the routed database still misses and routes only the nets that it touched.
$(ECO_ROUTE_DB): $(call hashed,$(FINAL_DB) $(SDC_FILE) flow/setup.tcl flow/ports.tcl flow/eco.tcl)
	mkdir -p $(@D)
	$(PNR) flow/eco.tcl 2>&1 | tee $(@D)/eco.log

$(ECO_ROUTED_DEF): $(call hashed,$(ECO_ROUTE_DB) flow/detail_route.tcl)
	ROUTE_DIR=$(@D) $(DROUTE) flow/detail_route.tcl 2>&1 | tee $(@D)/detail_route.log

$(ECO_DB): $(call hashed,$(ECO_ROUTED_DEF) $(SDC_FILE) flow/setup.tcl flow/finish.tcl)
	ROUTE_DIR=$(BUILD)/eco/route STAGE=eco $(PNR) flow/finish.tcl 2>&1 | tee $(@D)/finish.log

# GDS of a routed stage, with the kit's cells merged in
$(BUILD)/%/$(TOP).gds: $(call hashed,$(BUILD)/%/$(TOP).odb flow/gds.py $(TECH7_LEF))
	$(PYTHON_EXE) flow/gds.py $(BUILD)/$*/$(TOP).def $@ --lyt $(TECH7_DIR)/KLayout/asap7.lyt \
	    $(LAYOUT_LEFS:%=--lef %) $(CELL_GDS:%=--gds %) 2>&1 | tee $(@D)/gds.log

# ---------------------------------------------------------------- hand-off views
# Views for the chip of the released stage (VIEWS_FROM, the bank-stall fix of release 1.5 by default), in build/views.
# Each rule depends on the checksums of its inputs, so that a view is written again only when the
# content of one of them changes.

.PHONY: check-views check-views-bad

VIEWS_FROM ?= stall
export VIEWS_FROM
VIEWS_SRC := $(BUILD)/$(VIEWS_FROM)
VIEWS_DIR := $(BUILD)/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEW_CORNERS := SS TT FF
VIEW_RC := $(TECH7_DIR)/rcx_patterns.rules $(TECH7_DIR)/setRC.tcl
PNR_DIR += $(BUILD)/check_views_bad

# the stage that the views come from, in a file rewritten only when it changes, so that the views are
# written again when VIEWS_FROM names another stage
.PHONY: views-source
VIEWS_SOURCE := $(VIEWS_WORK)/source.txt
$(VIEWS_SOURCE): views-source
	@mkdir -p $(@D)
	@echo "$(VIEWS_FROM)" > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "views: source changed to $(VIEWS_FROM)"; fi

# Timing views are written from the SDC without its port drivers, which the top supplies.
VIEW_SDC := $(VIEWS_WORK)/timing_model.sdc

VIEW_FILES := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).sdc \
              $(VIEWS_DIR)/$(TOP)_shift.sdc $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.lib) \
              $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.spef)

views: $(VIEW_FILES)

$(VIEWS_DIR)/$(TOP).gds: $(call hashed,$(VIEWS_SRC)/$(TOP).gds) $(VIEWS_SOURCE)
	mkdir -p $(@D)
	cp $(VIEWS_SRC)/$(TOP).gds $@

$(VIEW_SDC): $(call hashed,$(SDC_FILE))
	mkdir -p $(@D)
	{ echo "# Generated by make views from $(SDC_FILE), without set_driving_cell"; \
	  sed '/^set_driving_cell/d' $(SDC_FILE); } > $@

# Each corner is written in a session of its own, as a view written with several corners loaded can
# take the slow clock-to-output, which hides hold at the top.
$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(call hashed,$(VIEWS_SRC)/$(TOP).odb $(VIEW_RC) \
                                                      flow/setup.tcl flow/views.tcl) $(VIEW_SDC) $(VIEWS_SOURCE)
	mkdir -p $(VIEWS_WORK)
	VIEW_CORNER=$* SDC_FILE=$(VIEW_SDC) $(PNR) flow/views.tcl 2>&1 | tee $(VIEWS_WORK)/views_$*.log

# The SDC of each mode is written out by the tool. Its driving cells lose the library name, which
# names the corner that the session read first.
write_view_sdc = \
	mkdir -p $(VIEWS_WORK); \
	SDC_FILE=$(1) VIEW_SDC=$(VIEWS_WORK)/$(notdir $@) $(PNR) flow/view_sdc.tcl 2>&1 \
	    | tee $(VIEWS_WORK)/$(basename $(notdir $@))_sdc.log; \
	sed 's/^\(set_driving_cell\) -library [^ ]* /\1 /' $(VIEWS_WORK)/$(notdir $@) > $@

$(VIEWS_DIR)/$(TOP).sdc: $(call hashed,$(VIEWS_SRC)/$(TOP).odb $(SDC_FILE) flow/setup.tcl flow/view_sdc.tcl) \
                         $(VIEWS_SOURCE)
	$(call write_view_sdc,$(SDC_FILE))

$(VIEWS_DIR)/$(TOP)_shift.sdc: $(call hashed,$(VIEWS_SRC)/$(TOP).odb $(SHIFT_SDC_FILE) flow/setup.tcl \
                                             flow/view_sdc.tcl) $(VIEWS_SOURCE)
	$(call write_view_sdc,$(SHIFT_SDC_FILE))

$(VIEWS_WORK)/$(TOP)_abstract.lef $(VIEWS_DIR)/$(TOP).v &: $(call hashed,$(VIEWS_SRC)/$(TOP).odb flow/setup.tcl \
                                                           flow/abstract.tcl) $(VIEWS_SOURCE)
	mkdir -p $(VIEWS_WORK)
	ABSTRACT_LEF=$(VIEWS_WORK)/$(TOP)_abstract.lef $(PNR) flow/abstract.tcl 2>&1 | tee $(VIEWS_WORK)/abstract.log

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_WORK)/$(TOP)_abstract.lef $(call hashed,$(VIEWS_SRC)/$(TOP).def scripts/abstract_lef.py) \
                         $(VIEWS_SOURCE)
	python3 scripts/abstract_lef.py $< $(VIEWS_SRC)/$(TOP).def $@ 2>&1 | tee $(VIEWS_WORK)/abstract_lef.log

# The block's own port timing at each corner, from the routed database and the corner's SPEF alone
$(VIEWS_WORK)/block_%.rpt: $(call hashed,$(VIEWS_SRC)/$(TOP).odb flow/setup.tcl scripts/block_timing.tcl) \
                           $(VIEWS_DIR)/$(TOP)_%.spef $(VIEW_SDC) $(VIEWS_SOURCE)
	VIEW_CORNER=$* BLOCK_DB=$(VIEWS_SRC)/$(TOP).odb BLOCK_SPEF=$(VIEWS_DIR)/$(TOP)_$*.spef BLOCK_REPORT=$@ \
	    SDC_FILE=$(VIEW_SDC) $(PNR) scripts/block_timing.tcl 2>&1 | tee $(VIEWS_WORK)/block_$*.log

COMPARE_VIEWS = python3 scripts/compare_views.py --top $(TOP) --def $(VIEWS_SRC)/$(TOP).def \
                --source-sdc $(SDC_FILE) --source-sdc $(SHIFT_SDC_FILE) $(VIEW_CORNERS:%=--corner %)

check-views: $(VIEW_FILES) $(VIEW_CORNERS:%=$(VIEWS_WORK)/block_%.rpt)
	$(COMPARE_VIEWS) --views $(VIEWS_DIR) --reports $(VIEWS_WORK) 2>&1 | tee $(VIEWS_WORK)/compare_views.log

# One pin moved in the LEF, one arc changed in the SS Liberty and a source line in the shift SDC
check-views-bad: $(VIEW_FILES) $(VIEW_CORNERS:%=$(VIEWS_WORK)/block_%.rpt)
	mkdir -p $(BUILD)/check_bad
	python3 tests/cases/views_bad.py $(VIEWS_DIR) $(BUILD)/check_views_bad $(VIEWS_SRC)/$(TOP).def
	$(call expect_failures,views_bad,$(COMPARE_VIEWS) --views $(BUILD)/check_views_bad --reports $(VIEWS_WORK))

# ---------------------------------------------------------------- integration figures
# Figures of the integration notes from the signed-off stage, and from the sign-off folder SIGNOFF_OUT where it holds
# the static IR output (signoff run ... --only ir,power --out FOLDER gives one).

.PHONY: integration-figures integration-figures-bad signoff-out-listing

SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)
FIGURES_DIR := $(BUILD)/integration
FIGURE_CLOCKS := $(VIEW_CORNERS:%=$(FIGURES_DIR)/clock_%.txt)
FIGURE_SCRIPTS := scripts/integration_figures.py scripts/check_floorplan.py scripts/check_scan.py scripts/netlist.py \
                  scripts/simulate.py
PNR_DIR += $(FIGURES_DIR)

# Clock insertion of one corner, in a session with that corner alone and the view's SPEF. The views must come from
# the same stage, as their SPEF and reference registers are read. The SPEF checksums are kept, as make would
# otherwise delete them as intermediate files and run every corner again.
.SECONDARY: $(call hashed,$(VIEW_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.spef))
$(FIGURES_DIR)/clock_%.txt: $(call hashed,$(SO_DB) $(VIEWS_DIR)/$(TOP)_%.spef $(VIEWS_DIR)/$(TOP).sdc flow/setup.tcl \
                            scripts/clock_insertion.tcl)
	@if [ "$(VIEWS_FROM)" != "$(SIGNOFF_STAGE)" ]; then \
	    echo "integration figures: the views are of $(VIEWS_FROM), not of $(SIGNOFF_STAGE)"; exit 1; fi
	mkdir -p $(@D)
	FIGURE_CORNER=$* FIGURE_DB=$(SO_DB) FIGURE_SPEF=$(VIEWS_DIR)/$(TOP)_$*.spef \
	    FIGURE_HANDOFF_SDC=$(VIEWS_DIR)/$(TOP).sdc FIGURE_OUTPUT=$@ $(PNR) scripts/clock_insertion.tcl 2>&1 \
	    | tee $(@D)/clock_$*.log

# The sign-off folder may lack its IR output, which the script reports, so its files are listed with their checksums
# and the list is rewritten only when it differs.
$(FIGURES_DIR)/signoff_out.sha256: signoff-out-listing
	@mkdir -p $(@D)
	@{ echo "$(SIGNOFF_OUT)"; for file in report.json ir/VDD.current.csv ir/VSS.current.csv; do \
	    if [ -f $(SIGNOFF_OUT)/$$file ]; then sha256sum $(SIGNOFF_OUT)/$$file; else echo "missing $$file"; fi; \
	  done; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "hash: $(SIGNOFF_OUT) changed"; fi

FIGURES = python3 scripts/integration_figures.py --netlist $(SO_DIR)/$(TOP).v $(FIGURE_CLOCKS:%=--clock %) \
          $(if $(SCAN_SPARES),--spare '$(SCAN_SPARES)')

integration-figures: $(FIGURES_DIR)/figures.txt

$(FIGURES_DIR)/figures.txt: $(call hashed,$(SO_DEF) $(SO_DIR)/$(TOP).v $(FIGURE_SCRIPTS)) $(FIGURE_CLOCKS) \
                            $(FIGURES_DIR)/signoff_out.sha256
	$(FIGURES) --def $(SO_DEF) --signoff $(SIGNOFF_OUT) --stage $(SIGNOFF_STAGE) --output $@ 2>&1 \
	    | tee $(@D)/figures.log

# A DEF without the pins of the north-facing notch edge, and a sign-off folder without the VDD current
integration-figures-bad: $(call hashed,$(SO_DIR)/$(TOP).v $(FIGURE_SCRIPTS)) $(FIGURE_CLOCKS)
	mkdir -p $(BUILD)/check_bad
	python3 tests/cases/figures_bad_signoff.py tests/cases/figures_bad.def $(BUILD)/check_bad/figures_bad_signoff
	$(call expect_failures,figures_bad,$(FIGURES) --def tests/cases/figures_bad.def \
	    --signoff $(BUILD)/check_bad/figures_bad_signoff --stage bad --output $(BUILD)/check_bad/figures_bad.txt)

# own measurements of the routed layout
check-stack: $(SO_GDS)
	python3 scripts/check_stack.py $(SO_DEF) $(LAYOUT_LEFS:%=--lef %) --gds $(SO_GDS) --lyt $(KIT_LYT) 2>&1 \
	    | tee $(SO_DIR)/check_stack.log

check-slvt: $(SO_DB)
	python3 scripts/check_slvt.py $(SO_DEF) $(LAYOUT_LEFS:%=--lef %) 2>&1 | tee $(SO_DIR)/check_slvt.log

check-route: $(SO_DB)
	python3 scripts/check_route.py $(SO_DIR)/finish.log 2>&1 | tee $(SO_DIR)/check_route.log

# The routed layout's outline, notch, pins, layers and strap shares
check-floorplan-routed: $(SO_DB)
	python3 scripts/check_floorplan.py --routed $(SO_DEF) $(LAYOUT_LEFS:%=--lef %) 2>&1 \
	    | tee $(SO_DIR)/check_floorplan_routed.log

# A netlist with 8,000 flops more than synthesis gives must stop the floorplan of the fixed outline.
check-outline-bad: $(SYNTH_NETLIST) $(TECH7_LEF)
	mkdir -p $(BUILD)/check_outline_bad
	python3 tests/cases/outline_bad_netlist.py $(SYNTH_NETLIST) $(BUILD)/check_outline_bad/netlist.v 8000
	if SYNTH_NETLIST=$(BUILD)/check_outline_bad/netlist.v BUILD_DIR=$(BUILD)/check_outline_bad \
	    $(PNR) flow/floorplan.tcl > $(BUILD)/check_outline_bad/floorplan.log 2>&1; then \
	    tail -5 $(BUILD)/check_outline_bad/floorplan.log; echo "check-outline-bad: the floorplan took the netlist"; exit 1; fi
	grep "no longer fits the outline" $(BUILD)/check_outline_bad/floorplan.log
	echo "check-outline-bad: the floorplan stopped"

check-floorplan-routed-bad:
	mkdir -p $(BUILD)/check_bad
	$(call expect_failures,floorplan_routed_bad,python3 scripts/check_floorplan.py --routed \
	    tests/cases/floorplan_bad.def $(LAYOUT_LEFS:%=--lef %))

check-route-notch: $(SO_DB)
	python3 scripts/check_route.py --notch $(SO_DIR)/finish.log 2>&1 | tee $(SO_DIR)/check_route_notch.log

check-clock: $(SO_DB)
	CHECK_DEF=$(SO_DEF) CHECK_SPEF=$(SO_DIR)/$(TOP).spef CHECK_SDC=$(SDC_FILE) \
	    $(OPENROAD) scripts/check_clock.tcl 2>&1 | tee $(SO_DIR)/check_clock.log

# Each bad case must fail, on exactly the rules that its .expected file lists.
expect_failures = \
	if $(2) > $(BUILD)/check_bad/$(1).log 2>&1; then \
	    cat $(BUILD)/check_bad/$(1).log; echo "$(1): the bad case passed"; exit 1; fi; \
	cat $(BUILD)/check_bad/$(1).log; \
	sed -n 's/^[a-z_]*: FAIL: \([^:]*\):.*/\1/p' $(BUILD)/check_bad/$(1).log > $(BUILD)/check_bad/$(1).failed; \
	diff tests/cases/$(1).expected $(BUILD)/check_bad/$(1).failed; \
	echo "$(1): every broken rule was found"

check-stack-bad:
	mkdir -p $(BUILD)/check_bad
	$(PYTHON_EXE) tests/cases/stack_bad_gds.py $(BUILD)/check_bad/stack_bad.gds
	$(call expect_failures,stack_bad,python3 scripts/check_stack.py tests/cases/stack_bad.def \
	    $(LAYOUT_LEFS:%=--lef %) --gds $(BUILD)/check_bad/stack_bad.gds --lyt $(KIT_LYT))

check-slvt-bad:
	mkdir -p $(BUILD)/check_bad
	$(call expect_failures,slvt_bad,python3 scripts/check_slvt.py tests/cases/slvt_bad.def $(LAYOUT_LEFS:%=--lef %))

check-route-bad:
	mkdir -p $(BUILD)/check_bad
	$(call expect_failures,route_bad,python3 scripts/check_route.py tests/cases/route_bad.log)
	$(call expect_failures,route_notch_bad,python3 scripts/check_route.py --notch tests/cases/route_bad.log)

# The port-buffer guard of flow/ports.tcl passes on the clock tree stage's database and stops once a
# gate meets a port net beside its buffer, naming that port alone.
check-ports-bad: $(CTS_DB)
	mkdir -p $(BUILD)/check_bad
	if $(PNR) tests/cases/ports_bad.tcl > $(BUILD)/check_bad/ports_bad.log 2>&1; then \
	    cat $(BUILD)/check_bad/ports_bad.log; echo "ports_bad: the bad case passed"; exit 1; fi
	grep "^ports: " $(BUILD)/check_bad/ports_bad.log
	grep -q "^ports: before the fault: 0 ports meet logic" $(BUILD)/check_bad/ports_bad.log
	grep -q "^ports: after the fault: 1 ports meet logic" $(BUILD)/check_bad/ports_bad.log
	grep -q "ports: after the fault: dec_valid (ports_bad_nand NAND2xp5_ASAP7_75t_L)" $(BUILD)/check_bad/ports_bad.log
	@echo "ports_bad: the guard stopped on the one broken port"

check-clock-bad:
	mkdir -p $(BUILD)/check_bad
	$(call expect_failures,clock_bad,CHECK_DEF=tests/cases/clock_bad.def CHECK_SPEF= \
	    CHECK_SDC=tests/cases/clock_bad.sdc $(OPENROAD) scripts/check_clock.tcl)

# ---------------------------------------------------------------- scan shift and reset X checks
# Both read a netlist of any stage (default: placement) and fail if it is missing.

.PHONY: check-scan check-scan-bad check-xprop check-xprop-bad

NETLIST ?= $(BUILD)/place/$(TOP).v
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
XPROP_RTL ?= $(RTL_FILES)
XPROP_SOURCES = --rtl $(XPROP_RTL) --rtl-cell tb/cells/ICGx1_ASAP7_75t_L.sv $(SRAMS:%=--macro macros/%.sv) \
                --bench tests/xprop_tb.sv --rtl-sim '$(CHECK_RTL_SIM)'

# Scan flops matching SCAN_SPARES are spares, which must stay off the chains. The spares stage has them.
# The scan and reset checks work in a folder of the stage's own, so that the checks of two stages can
# run side by side.
SCAN_SPARES ?= $(if $(filter spares inject,$(SIGNOFF_STAGE)),spare_*)
check-scan:
	mkdir -p $(BUILD)/check_scan/$(SIGNOFF_STAGE)
	python3 scripts/check_scan.py $(NETLIST) --cells $(CELL_MODELS) $(SRAMS:%=--macro macros/%.sv) \
	    $(if $(SCAN_SPARES),--spare '$(SCAN_SPARES)') --sim '$(CHECK_GATE_SIM)' --work $(BUILD)/check_scan/$(SIGNOFF_STAGE) \
	    2>&1 | tee $(BUILD)/check_scan/$(SIGNOFF_STAGE)/check_scan.log

check-scan-bad:
	mkdir -p $(BUILD)/check_bad
	python3 tests/cases/scan_bad_netlist.py $(BUILD)/check_bad/scan_bad.v
	$(call expect_failures,scan_bad,python3 scripts/check_scan.py $(BUILD)/check_bad/scan_bad.v \
	    --cells $(CELL_MODELS) --sim '$(CHECK_GATE_SIM)' --work $(BUILD)/check_bad/scan_bad)

check-xprop:
	mkdir -p $(BUILD)/check_xprop/$(SIGNOFF_STAGE)
	python3 scripts/check_xprop.py $(XPROP_SOURCES) --netlist $(NETLIST) --cells $(CELL_MODELS) \
	    --gate-sim '$(CHECK_GATE_SIM)' --work $(BUILD)/check_xprop/$(SIGNOFF_STAGE) 2>&1 \
	    | tee $(BUILD)/check_xprop/$(SIGNOFF_STAGE)/check_xprop.log

check-xprop-bad:
	mkdir -p $(BUILD)/check_bad
	python3 tests/cases/xprop_bad_decode_buffer.py rtl/rnm_decode_buffer.sv $(BUILD)/check_bad/xprop_bad_decode_buffer.sv
	$(call expect_failures,xprop_bad,python3 scripts/check_xprop.py $(XPROP_SOURCES) \
	    --swap rtl/rnm_decode_buffer.sv=$(BUILD)/check_bad/xprop_bad_decode_buffer.sv --work $(BUILD)/check_bad/xprop_bad)

# ---------------------------------------------------------------- equivalence
# make equiv proves NETLIST (default build/place/goatfish_rnm.v) equal to the RTL with scan off.

include tools/equiv.mk

# ---------------------------------------------------------------- sign-off
# make signoff builds release 1.6 from the committed files: the base layout (release 1.1), the counters
# ECO (release 1.2), the spares ECO (release 1.3), the metal fix of ECC_INJECT (release 1.4) and the
# bank-stall fix on it (release 1.5), whose layout release 1.6 keeps. It checks that the routed DEF of
# each release is the released one byte for byte (runs/releases.sha256), runs the project's own checks
# and the proofs on release 1.6, and then the sign-off command, and fails if any of them fails. It runs
# outside CI. signoff-base, signoff-counters, signoff-spares, signoff-inject and signoff-stall judge
# releases 1.1 to 1.5 on their own.
OWN_CHECKS := check-route check-route-notch check-floorplan-routed check-stack check-slvt check-clock check-scan check-xprop equiv
SIGNOFF_JOBS ?= 4

.PHONY: signoff signoff-base check-releases check-releases-bad
signoff: $(BUILD)/stall/$(TOP).gds $(RESTORE_JSON)
	@status=0; \
	$(MAKE) --no-print-directory check-releases || { status=1; echo "signoff: check-releases failed"; }; \
	$(MAKE) --no-print-directory signoff-restore || status=1; \
	exit $$status

# The routed DEF of releases 1.1 to 1.5, each equal to the released one (release 1.6 has release 1.5's)
check-releases: $(ECO_DB) $(BUILD)/counters/$(TOP).odb $(BUILD)/spares/$(TOP).odb $(BUILD)/inject/$(TOP).odb \
                $(BUILD)/stall/$(TOP).odb
	sha256sum -c runs/releases.sha256

# A checksum that no file has must fail the comparison.
check-releases-bad:
	if sha256sum -c tests/cases/releases_bad.sha256; then echo "releases_bad: the bad case passed"; exit 1; fi
	@echo "releases_bad: the comparison failed on the wrong checksum"

# release 1.1: the base layout's own checks and sign-off
signoff-base: $(SO_GDS)
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  echo "signoff-base: make $$check"; \
	  $(MAKE) --no-print-directory $$check NETLIST=$(SO_DIR)/$(TOP).v || { status=1; echo "signoff-base: $$check failed"; }; \
	done; \
	signoff run signoff/$(TOP).toml -D build=$(BUILD) -D stage=$(SIGNOFF_STAGE) -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/$(TOP) || status=1; \
	exit $$status

# ---------------------------------------------------------------- release 1.2: counters ECO
# Release 1.1's rtl/, tb/, model/ and its layout stay as they are. The ECO's patches in eco/counters apply to a
# copy of the sources in build/counters/src, whose design.json names the copy. The patched RTL is synthesized
# again, its changed cones are put into the base ECO stage's routed database, and only those are placed and
# routed (build/counters). signoff/goatfish_rnm_counters.toml judges the result against the same limits.

.PHONY: counters counters-src counters-synth counters-bench counters-equiv signoff-counters

COUNTERS := $(BUILD)/counters
COUNTERS_SRC := $(COUNTERS)/src
COUNTERS_JSON := $(COUNTERS)/design.json
COUNTERS_PATCHES := $(sort $(wildcard eco/counters/*.patch))
COUNTERS_COPIED := design.json $(wildcard rtl/*.sv tb/*.sv tb/cells/*.sv model/*.py)
COUNTERS_SYNTH := $(COUNTERS)/synth/$(TOP).v
COUNTERS_CONES := $(COUNTERS)/cones/patch.tcl
COUNTERS_ROUTE_DB := $(COUNTERS)/route/$(TOP).odb
COUNTERS_DB := $(COUNTERS)/$(TOP).odb
PNR_DIR += $(COUNTERS)

# RTL files of the patched copy, read when a recipe runs
counters_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(COUNTERS_JSON)"))["files"]))')

# Registers whose next state the ECO changes; their fan-in cones are replaced.
COUNTERS_REGISTERS := u_registers.fold_q u_registers.ecc_count_q

# Hold slack kept in hand on the new paths (ps). The repair reads hold on the flow's own estimates, which
# read up to 2.1 ps above sign-off near the margin in release 1.1, so 18 ps keeps sign-off at the base
# HOLD_MARGIN (runs/extraction-compare.rst); 2 ps more cover the endpoints whose gap reached 4.2 ps.
export COUNTERS_HOLD_MARGIN := 20

counters-src: $(COUNTERS_JSON)
counters-synth: $(COUNTERS_SYNTH)
counters: $(COUNTERS_DB) $(COUNTERS)/$(TOP).gds

# The copy is made afresh and patched; its RTL checksum file changes only when the patched RTL does.
$(COUNTERS_JSON): $(call hashed,$(COUNTERS_PATCHES) $(COUNTERS_COPIED) scripts/eco_design.py)
	rm -rf $(COUNTERS_SRC)
	mkdir -p $(COUNTERS_SRC)
	cp -r rtl tb model design.json $(COUNTERS_SRC)/
	for patch in $(COUNTERS_PATCHES); do \
	  echo "counters: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(COUNTERS_SRC) < $$patch; \
	done
	python3 scripts/eco_design.py $(COUNTERS_SRC) $@
	( cd $(COUNTERS_SRC) && find rtl -type f | sort | xargs sha256sum ) > $(COUNTERS)/rtl.sha256.new
	if cmp -s $(COUNTERS)/rtl.sha256.new $(COUNTERS)/rtl.sha256; then rm $(COUNTERS)/rtl.sha256.new; \
	  else mv $(COUNTERS)/rtl.sha256.new $(COUNTERS)/rtl.sha256; echo "counters: patched RTL changed"; fi

# checksums of the patched RTL, which synthesis reads; the bench and the model do not start it again
$(COUNTERS)/rtl.sha256: | $(COUNTERS_JSON)

counters-bench: $(COUNTERS_JSON)
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(COUNTERS_JSON) BENCH_DIR=$(COUNTERS)/bench

$(COUNTERS_SYNTH): $(COUNTERS)/rtl.sha256 $(call hashed,$(SDC_FILE) tools/synth.tcl) $(TECH7_LEF)
	mkdir -p $(@D)
	RTL_FILES="$(counters_rtl)" SYNTH_DIR=$(@D) $(SYNTH) 2>&1 | tee $(@D)/synth.log

# the new cones, as commands on the base ECO stage's database
$(COUNTERS_CONES): $(call hashed,$(COUNTERS_SYNTH) $(ECO_DB) scripts/eco_cones.py scripts/netlist.py)
	mkdir -p $(@D)
	python3 scripts/eco_cones.py --old $(BUILD)/eco/$(TOP).v --new $(COUNTERS_SYNTH) \
	    $(COUNTERS_REGISTERS:%=--register %) $(SS_LIBS:%=--lib %) --output $@ 2>&1 | tee $(@D)/eco_cones.log

$(COUNTERS_ROUTE_DB): $(call hashed,$(ECO_DB) $(COUNTERS_CONES) $(SDC_FILE) flow/setup.tcl flow/ports.tcl \
                      flow/eco_counters.tcl)
	mkdir -p $(@D)
	$(PNR) flow/eco_counters.tcl 2>&1 | tee $(@D)/eco_counters.log

$(COUNTERS)/route/routed.def: $(call hashed,$(COUNTERS_ROUTE_DB) flow/detail_route.tcl)
	ROUTE_DIR=$(@D) $(DROUTE) flow/detail_route.tcl 2>&1 | tee $(@D)/detail_route.log

$(COUNTERS_DB): $(call hashed,$(COUNTERS)/route/routed.def $(SDC_FILE) flow/setup.tcl flow/finish.tcl)
	ROUTE_DIR=$(COUNTERS)/route STAGE=counters $(PNR) flow/finish.tcl 2>&1 | tee $(@D)/finish.log

# The ECO's [frozen] table, with every start cell that it removed, is committed as
# signoff/goatfish_rnm_counters_frozen.toml. counters-frozen writes it again from the layouts, and
# check-counters-frozen fails when the committed table differs from the one that the layouts give.
COUNTERS_FROZEN := signoff/$(TOP)_counters_frozen.toml
COUNTERS_FROZEN_ARGS = --start $(BUILD)/eco/$(TOP).def --final $(COUNTERS)/$(TOP).def --start-name '$$build/eco/$(TOP).def'
.PHONY: counters-frozen check-counters-frozen
counters-frozen: $(COUNTERS_DB)
	python3 scripts/eco_frozen.py $(COUNTERS_FROZEN_ARGS) --output $(COUNTERS_FROZEN)

check-counters-frozen: $(COUNTERS_DB)
	python3 scripts/eco_frozen.py $(COUNTERS_FROZEN_ARGS) --output $(COUNTERS)/frozen.toml
	diff $(COUNTERS_FROZEN) $(COUNTERS)/frozen.toml
	@echo "check-counters-frozen: the committed table is the layouts' own"

# A start cell moved by one site in the bad case must stop the table, naming that cell alone.
.PHONY: check-counters-frozen-bad
check-counters-frozen-bad:
	mkdir -p $(BUILD)/check_bad
	if python3 scripts/eco_frozen.py --start tests/cases/frozen_bad_start.def --final tests/cases/frozen_bad_final.def \
	    --start-name bad --output $(BUILD)/check_bad/frozen_bad.toml > $(BUILD)/check_bad/frozen_bad.log 2>&1; then \
	    cat $(BUILD)/check_bad/frozen_bad.log; echo "frozen_bad: the bad case passed"; exit 1; fi
	cat $(BUILD)/check_bad/frozen_bad.log
	test "$$(grep -c 'FAIL: moved or changed' $(BUILD)/check_bad/frozen_bad.log)" = 1
	grep -q "FAIL: moved or changed: moved " $(BUILD)/check_bad/frozen_bad.log
	@echo "frozen_bad: the table stopped on the one moved cell"

# worst paths into and out of the changed counters on the ECO's extracted wires
.PHONY: counters-report
counters-report: $(COUNTERS_DB)
	$(PNR) flow/report_counters.tcl 2>&1 | tee $(COUNTERS)/report_counters.log

# proof of the ECO's netlist against the patched RTL, with the patched synthesis as hints
counters-equiv: $(COUNTERS_DB)
	$(MAKE) --no-print-directory equiv NETLIST=$(COUNTERS)/$(TOP).v EQUIV_RTL="$(counters_rtl)" \
	    EQUIV_SYNTH=$(COUNTERS)/synth

# The own checks of the routed layout, scan and reset on the ECO, its frozen table and its paths into the counters
.PHONY: counters-checks
counters-checks: $(COUNTERS)/$(TOP).gds
	@status=0; \
	for check in $(filter-out equiv,$(OWN_CHECKS)); do \
	  echo "counters-checks: make $$check"; \
	  $(MAKE) --no-print-directory $$check SIGNOFF_STAGE=counters NETLIST=$(COUNTERS)/$(TOP).v \
	      XPROP_RTL="$(counters_rtl)" || { status=1; echo "counters-checks: $$check failed"; }; \
	done; \
	for check in check-counters-frozen counters-report; do \
	  echo "counters-checks: make $$check"; \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "counters-checks: $$check failed"; }; \
	done; \
	exit $$status

# the own checks and the proof, then the ECO's sign-off
COUNTERS_SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)_counters
signoff-counters: $(COUNTERS)/$(TOP).gds
	@status=0; \
	$(MAKE) --no-print-directory counters-checks || status=1; \
	$(MAKE) --no-print-directory counters-equiv || { status=1; echo "signoff-counters: counters-equiv failed"; }; \
	signoff run signoff/$(TOP)_counters.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --record \
	    --out $(COUNTERS_SIGNOFF_OUT) || status=1; \
	exit $$status

# ---------------------------------------------------------------- release 1.3: spares and decoupling fill
# Clusters of spare cells and DECAP fill on the counters ECO's routed database, which stays as it is
# apart from the filler cells (build/spares). Only the spares' tie nets are routed. The sources are
# release 1.2's patched copy. signoff/goatfish_rnm_spares.toml judges the result against the same limits.

.PHONY: spares

SPARES := $(BUILD)/spares
SPARES_ROUTE_DB := $(SPARES)/route/$(TOP).odb
SPARES_DB := $(SPARES)/$(TOP).odb
PNR_DIR += $(SPARES)

# Distance within which every standard cell has a spare of each kind, and the pitch of the cluster grid
# that gives it (specification, section ECO readiness).
export SPARE_DISTANCE := 25
export SPARE_PITCH := 22

# Spares of one cluster, as LVT master and count
export SPARE_MIX := INVx2=2 BUFx2=1 BUFx4=1 NAND2x1=2 NOR2x1=2 AOI21x1=1 OAI21x1=1 AOI22x1=1 OAI22x1=1 \
                    XOR2x2=1 XNOR2x2=1 SDFHx1=1 TIEHIx1=1

# the two settings, in a file rewritten only when they change
.PHONY: spare-settings
$(SPARES)/settings.txt: spare-settings
	@mkdir -p $(@D)
	@echo "SPARE_DISTANCE=$(SPARE_DISTANCE) SPARE_PITCH=$(SPARE_PITCH) SPARE_MIX=$(SPARE_MIX)" > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "spares: settings changed"; fi

spares: $(SPARES_DB) $(SPARES)/$(TOP).gds

# The figures of the spare distance: setup slack at every standard-cell output of release 1.2 and the
# delay that a fix through a spare adds, from the kit's Liberty and the wire settings
.PHONY: spare-distance
spare-distance: $(COUNTERS_DB)
	mkdir -p $(SPARES)
	SLACK_DB=$(COUNTERS_DB) SLACK_SPEF=$(COUNTERS)/$(TOP).spef SLACK_OUTPUT=$(SPARES)/slacks.txt \
	    $(PNR) scripts/spare_slack.tcl 2>&1 | tee $(SPARES)/spare_slack.log
	python3 scripts/spare_distance.py --lib $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
	    --rc $(TECH7_DIR)/setRC.tcl --slacks $(SPARES)/slacks.txt --margin $(ECO_SETUP_MARGIN) 2>&1 \
	    | tee $(SPARES)/spare_distance.log

$(SPARES_ROUTE_DB): $(call hashed,$(COUNTERS_DB) $(SDC_FILE) flow/setup.tcl flow/eco_spares.tcl) $(SPARES)/settings.txt
	mkdir -p $(@D)
	$(PNR) flow/eco_spares.tcl 2>&1 | tee $(@D)/eco_spares.log

$(SPARES)/route/routed.def: $(call hashed,$(SPARES_ROUTE_DB) flow/detail_route.tcl)
	ROUTE_DIR=$(@D) $(DROUTE) flow/detail_route.tcl 2>&1 | tee $(@D)/detail_route.log

$(SPARES_DB): $(call hashed,$(SPARES)/route/routed.def $(SDC_FILE) flow/setup.tcl flow/finish.tcl)
	ROUTE_DIR=$(SPARES)/route STAGE=spares $(PNR) flow/finish.tcl 2>&1 | tee $(@D)/finish.log

# The ECO's [frozen] table is committed as signoff/goatfish_rnm_spares_frozen.toml. spares-frozen writes it
# again from the layouts, and check-spares-frozen fails when the committed table differs or when a start
# cell moved, changed or went.
SPARES_FROZEN := signoff/$(TOP)_spares_frozen.toml
SPARES_FROZEN_ARGS = --spares --start $(COUNTERS)/$(TOP).def --final $(SPARES)/$(TOP).def \
                     --start-name '$$build/counters/$(TOP).def'
.PHONY: spares-frozen check-spares-frozen check-spares check-spares-bad spares-equiv spares-checks signoff-spares
spares-frozen: $(SPARES_DB)
	python3 scripts/eco_frozen.py $(SPARES_FROZEN_ARGS) --output $(SPARES_FROZEN)

check-spares-frozen: $(SPARES_DB)
	python3 scripts/eco_frozen.py $(SPARES_FROZEN_ARGS) --output $(SPARES)/frozen.toml
	diff $(SPARES_FROZEN) $(SPARES)/frozen.toml
	@echo "check-spares-frozen: the committed table is the layouts' own"

# Every standard cell within SPARE_DISTANCE of a spare of each kind, and every spare tied, open, LVT and
# reachable, each spare within SPARE_DISTANCE of its cluster's point
SPARE_KINDS = $(foreach entry,$(SPARE_MIX),--kind $(word 1,$(subst =, ,$(entry)))_ASAP7_75t_L=$(word 2,$(subst =, ,$(entry))))
CHECK_SPARES = python3 scripts/check_spares.py $(LAYOUT_LEFS:%=--lef %) --distance $(SPARE_DISTANCE) \
               --spread $(SPARE_DISTANCE) --halo 1.08 $(SPARE_KINDS)
check-spares: $(SPARES_DB)
	$(CHECK_SPARES) $(SPARES)/$(TOP).def 2>&1 | tee $(SPARES)/check_spares.log

# The bad case breaks each rule once; the bad scan netlist puts a spare flop on a chain.
check-spares-bad:
	mkdir -p $(BUILD)/check_bad
	python3 tests/cases/spares_bad_def.py $(BUILD)/check_bad/spares_bad.def
	$(call expect_failures,spares_bad,$(CHECK_SPARES) $(BUILD)/check_bad/spares_bad.def)
	python3 tests/cases/spares_bad_scan_netlist.py $(BUILD)/check_bad/spares_bad_scan.v
	$(call expect_failures,spares_bad_scan,python3 scripts/check_scan.py $(BUILD)/check_bad/spares_bad_scan.v \
	    --cells $(CELL_MODELS) --sim '$(CHECK_GATE_SIM)' --work $(BUILD)/check_bad/spares_bad_scan --spare 'spare_*')

# Setup and hold of the spares ECO's sign-off within the record's 2% of release 1.2's
COMPARE_TIMING = python3 scripts/compare_timing.py --record runs/signoff.csv --reference $(TOP)_counters \
                 --figure setup_slack_ns --figure hold_slack_ns
.PHONY: check-spares-timing check-spares-timing-bad
check-spares-timing:
	$(COMPARE_TIMING) --report $(SPARES_SIGNOFF_OUT)/report.json

check-spares-timing-bad:
	mkdir -p $(BUILD)/check_bad
	$(call expect_failures,timing_bad,$(COMPARE_TIMING) --report tests/cases/timing_bad_report.json)

# proof of the spares netlist against release 1.2's patched RTL, with its synthesis as hints
spares-equiv: $(SPARES_DB)
	$(MAKE) --no-print-directory equiv NETLIST=$(SPARES)/$(TOP).v EQUIV_RTL="$(counters_rtl)" \
	    EQUIV_SYNTH=$(COUNTERS)/synth

# The own checks of the routed layout, scan and reset on the spares ECO, its frozen table and the spares
spares-checks: $(SPARES)/$(TOP).gds
	@status=0; \
	for check in $(filter-out equiv,$(OWN_CHECKS)); do \
	  echo "spares-checks: make $$check"; \
	  $(MAKE) --no-print-directory $$check SIGNOFF_STAGE=spares NETLIST=$(SPARES)/$(TOP).v \
	      XPROP_RTL="$(counters_rtl)" SCAN_SPARES='spare_*' || { status=1; echo "spares-checks: $$check failed"; }; \
	done; \
	for check in check-spares-frozen check-spares; do \
	  echo "spares-checks: make $$check"; \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "spares-checks: $$check failed"; }; \
	done; \
	exit $$status

# the own checks and the proof, then the ECO's sign-off
SPARES_SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)_spares
signoff-spares: $(SPARES)/$(TOP).gds
	@status=0; \
	$(MAKE) --no-print-directory spares-checks || status=1; \
	$(MAKE) --no-print-directory spares-equiv || { status=1; echo "signoff-spares: spares-equiv failed"; }; \
	signoff run signoff/$(TOP)_spares.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --record \
	    --out $(SPARES_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory check-spares-timing || { status=1; echo "signoff-spares: check-spares-timing failed"; }; \
	exit $$status

# ---------------------------------------------------------------- housekeeping

clean:
	rm -rf $(TECH7_DIR) $(BUILD)/tech7_cases $(SYNTH_DIR) $(PNR_DIR)

# ---------------------------------------------------------------- continuous integration

.PHONY: ci
ci:
	scripts/ci_steps.sh

# free disk space for CI, whose clean build peaked at 12.8 GB (run record ci-disk)
DISK_NEED_GB ?= 20
.PHONY: check-disk check-disk-bad
check-disk:
	mkdir -p $(BUILD)
	scripts/disk_room.sh $(BUILD) $(DISK_NEED_GB)

check-disk-bad:
	mkdir -p $(BUILD)
	if scripts/disk_room.sh $(BUILD) 1000000; then echo "disk_bad: the bad case passed"; exit 1; fi
	@echo "disk_bad: the check failed on a need of 1,000,000 GB"

# CI ranks its steps by the step times of a clean-clone run, written by scripts/ci_seconds.py from
# what .ci/run printed (make ci-seconds CI_LOG=FILE CI_RUN=COMMIT). A step missing from the table
# is ranked as 0 s, with a note. The bad cases: a log with a step that never ended, a table with an
# unreadable line and a table that is not there.
.PHONY: ci-seconds check-ci-seconds-bad
ci-seconds:
	python3 scripts/ci_seconds.py $(CI_LOG) --run $(CI_RUN) --out scripts/ci_seconds.txt

check-ci-seconds-bad:
	mkdir -p $(BUILD)/check_bad
	if python3 scripts/ci_seconds.py tests/cases/ci_seconds_bad.log --run bad --out $(BUILD)/check_bad/ci_seconds.txt; then \
	  echo "ci_seconds_bad: the bad log passed"; exit 1; fi
	sed 's/^tech [0-9]*$$/tech 12 s/' scripts/ci_seconds.txt > $(BUILD)/check_bad/ci_seconds_unreadable.txt
	rm -f $(BUILD)/check_bad/ci_seconds_absent.txt
	for table in unreadable absent; do \
	  if CI_DRY_RUN=1 CI_SECONDS_FILE=$(BUILD)/check_bad/ci_seconds_$$table.txt scripts/ci_steps.sh > $(BUILD)/check_bad/ci_seconds_$$table.log 2>&1; then \
	    echo "ci_seconds_bad: the $$table table passed"; exit 1; fi; \
	  grep '^ci: FAILED before any step' $(BUILD)/check_bad/ci_seconds_$$table.log || { echo "ci_seconds_bad: the $$table table failed for another reason"; exit 1; }; \
	done
	@echo "ci_seconds_bad: the log and both tables were rejected"

# worst paths by unit and the ready/valid ports, at a stage (default: placement)
README_STAGE ?= place
.PHONY: report-stages
report-stages:
	REPORT_STAGE=$(README_STAGE) $(PNR) flow/report_stages.tcl 2>&1 | tee $(BUILD)/$(README_STAGE)/stages.log

# ---------------------------------------------------------------- release 1.4: metal-only fix of ECC_INJECT
# Release 1.3's layout stays as it is apart from the metal layers. The fix takes spare cells of release 1.3
# and cuts only their tie nets; the router routes the fix's nets alone, with every other wire held
# (build/inject). The RTL, model and bench patches in eco/inject apply after those of eco/counters to a copy
# of the sources in build/inject/src. signoff/goatfish_rnm_inject.toml judges the result against the same
# limits.

.PHONY: inject inject-src inject-synth inject-bench

INJECT := $(BUILD)/inject
INJECT_SRC := $(INJECT)/src
INJECT_JSON := $(INJECT)/design.json
INJECT_PATCHES := $(sort $(wildcard eco/inject/*.patch))
INJECT_SYNTH := $(INJECT)/synth/$(TOP).v
INJECT_DB := $(INJECT)/$(TOP).odb
PNR_DIR += $(INJECT)

# Extra distance (um) that the fix accepts to a spare whose cluster keeps a second spare of its kind
export INJECT_SPARE_DETOUR := 10

# the netlist edits on release 1.3's routed database, the spares used and the fix's nets and pins
$(INJECT)/route/fix_pins.tsv $(INJECT)/route/fix_nets.txt: $(INJECT)/route/patched.def
$(INJECT)/route/patched.def: $(call hashed,$(SPARES_DB) flow/setup.tcl flow/eco_inject.tcl)
	mkdir -p $(@D)
	$(PNR) flow/eco_inject.tcl 2>&1 | tee $(@D)/eco_inject.log

# the wiring to the pins that left their nets cut back
$(INJECT)/route/pruned.def: $(call hashed,$(INJECT)/route/patched.def $(INJECT)/route/fix_pins.tsv scripts/eco_prune.py)
	python3 scripts/eco_prune.py $(INJECT)/route/patched.def --pins $(INJECT)/route/fix_pins.tsv --lef $(TECH7_LEF) \
	    --output $@ 2>&1 | tee $(@D)/eco_prune.log

# the fix's nets routed with every other wire held
$(INJECT)/route/fix_routed.def: $(call hashed,$(INJECT)/route/pruned.def $(INJECT)/route/fix_nets.txt flow/eco_inject_route.tcl)
	$(DROUTE) flow/eco_inject_route.tcl 2>&1 | tee $(@D)/eco_inject_route.log

# the fix's wiring in the patched DEF; every piece that it adds or takes away lies on INJECT_LAYERS
export INJECT_LAYERS := M1,V1,M2,V2,M3
$(INJECT)/route/routed.def: $(call hashed,$(INJECT)/route/fix_routed.def scripts/eco_splice.py)
	python3 scripts/eco_splice.py $(INJECT)/route/pruned.def $(INJECT)/route/fix_routed.def \
	    --nets $(INJECT)/route/fix_nets.txt --layers $(INJECT_LAYERS) --branches $(INJECT)/route/branches.tsv \
	    --output $@ 2>&1 | tee $(@D)/eco_splice.log

$(INJECT_DB): $(call hashed,$(INJECT)/route/routed.def $(INJECT)/route/drc.rpt $(SDC_FILE) flow/setup.tcl flow/finish.tcl)
	ROUTE_DIR=$(INJECT)/route STAGE=inject $(PNR) flow/finish.tcl 2>&1 | tee $(@D)/finish.log

inject: $(INJECT_DB) $(INJECT)/$(TOP).gds

# worst paths through the spares that the fix took, on its extracted wires
.PHONY: inject-report
inject-report: $(INJECT_DB)
	$(PNR) flow/report_inject.tcl 2>&1 | tee $(INJECT)/report_inject.log

# The copy is made afresh and patched, release 1.2's patches first; its RTL checksum file changes only
# when the patched RTL does.
$(INJECT_JSON): $(call hashed,$(COUNTERS_PATCHES) $(INJECT_PATCHES) $(COUNTERS_COPIED) scripts/eco_design.py)
	rm -rf $(INJECT_SRC)
	mkdir -p $(INJECT_SRC)
	cp -r rtl tb model design.json $(INJECT_SRC)/
	for patch in $(COUNTERS_PATCHES) $(INJECT_PATCHES); do \
	  echo "inject: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(INJECT_SRC) < $$patch; \
	done
	python3 scripts/eco_design.py $(INJECT_SRC) $@
	( cd $(INJECT_SRC) && find rtl -type f | sort | xargs sha256sum ) > $(INJECT)/rtl.sha256.new
	if cmp -s $(INJECT)/rtl.sha256.new $(INJECT)/rtl.sha256; then rm $(INJECT)/rtl.sha256.new; \
	  else mv $(INJECT)/rtl.sha256.new $(INJECT)/rtl.sha256; echo "inject: patched RTL changed"; fi

$(INJECT)/rtl.sha256: | $(INJECT_JSON)

# RTL files of the patched copy, read when a recipe runs
inject_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(INJECT_JSON)"))["files"]))')

inject-src: $(INJECT_JSON)
inject-synth: $(INJECT_SYNTH)

inject-bench: $(INJECT_JSON)
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(INJECT_JSON) BENCH_DIR=$(INJECT)/bench

# The patched RTL's synthesis, which sign-off's equiv compares with and the proof takes for hints. The
# layout does not come from it: the fix is drawn by hand with spares.
$(INJECT_SYNTH): $(INJECT)/rtl.sha256 $(call hashed,$(SDC_FILE) tools/synth.tcl) $(TECH7_LEF)
	mkdir -p $(@D)
	RTL_FILES="$(inject_rtl)" SYNTH_DIR=$(@D) $(SYNTH) 2>&1 | tee $(@D)/synth.log

# proof of the fix's netlist against the patched RTL, with the patched synthesis as hints
.PHONY: inject-equiv
inject-equiv: $(INJECT_DB) $(INJECT_SYNTH)
	$(MAKE) --no-print-directory equiv NETLIST=$(INJECT)/$(TOP).v EQUIV_RTL="$(inject_rtl)" \
	    EQUIV_SYNTH=$(INJECT)/synth

# The spares that the fix took, connected as its list says; every other spare still tied and open; the
# reach of the spares that are left, by kind
.PHONY: check-inject-spares check-spares-used-bad
check-inject-spares: $(INJECT_DB)
	$(CHECK_SPARES) --used $(INJECT)/route/spares_used.tsv $(INJECT)/$(TOP).def 2>&1 | tee $(INJECT)/check_spares.log

# A fix on the spares of a small DEF: the fix as wired passes, and each fault of the bad list is found.
check-spares-used-bad:
	mkdir -p $(BUILD)/check_bad
	python3 tests/cases/spares_used_bad.py --good $(BUILD)/check_bad/spares_used_good.def $(BUILD)/check_bad/spares_used_good.tsv
	$(CHECK_SPARES) --used $(BUILD)/check_bad/spares_used_good.tsv $(BUILD)/check_bad/spares_used_good.def 2>&1 \
	    | tee $(BUILD)/check_bad/spares_used_good.log
	python3 tests/cases/spares_used_bad.py $(BUILD)/check_bad/spares_used_bad.def $(BUILD)/check_bad/spares_used_bad.tsv
	$(call expect_failures,spares_used_bad,$(CHECK_SPARES) --used $(BUILD)/check_bad/spares_used_bad.tsv \
	    $(BUILD)/check_bad/spares_used_bad.def)
	sed -n 's/^check_spares: used fault: //p' $(BUILD)/check_bad/spares_used_bad.log \
	    | diff tests/cases/spares_used_bad_faults.expected -
	@echo "spares_used_bad: every listed fault was found"

# Every cell of release 1.3, fill included, where it was, and the bad case of one moved cell
.PHONY: check-inject-frozen check-inject-frozen-bad
INJECT_FROZEN_ARGS = --metal --start $(SPARES)/$(TOP).def --final $(INJECT)/$(TOP).def --start-name '$$build/spares/$(TOP).def'
check-inject-frozen: $(INJECT_DB)
	python3 scripts/eco_frozen.py $(INJECT_FROZEN_ARGS) 2>&1 | tee $(INJECT)/check_frozen.log

check-inject-frozen-bad:
	mkdir -p $(BUILD)/check_bad
	if python3 scripts/eco_frozen.py --metal --start tests/cases/frozen_bad_start.def \
	    --final tests/cases/frozen_bad_final.def --start-name bad > $(BUILD)/check_bad/inject_frozen_bad.log 2>&1; then \
	    cat $(BUILD)/check_bad/inject_frozen_bad.log; echo "inject_frozen_bad: the bad case passed"; exit 1; fi
	cat $(BUILD)/check_bad/inject_frozen_bad.log
	grep -q "FAIL: moved or changed: " $(BUILD)/check_bad/inject_frozen_bad.log
	@echo "inject_frozen_bad: the check stopped on the moved cell"

# Masks of release 1.4 against release 1.3's, layer by layer: the cells' layers (devices, local
# interconnect, V0 and M1) must be equal, and the table lists the layers that the fix changed.
.PHONY: check-inject-layers check-layers-bad
LAYER_MAP := $(KIT_LYT)
check-inject-layers: $(SPARES)/$(TOP).gds $(INJECT)/$(TOP).gds
	$(PYTHON_EXE) scripts/compare_layers.py $(SPARES)/$(TOP).gds $(INJECT)/$(TOP).gds --layers $(LAYER_MAP) \
	    --threads $(THREADS) --table $(INJECT)/layers.rst 2>&1 | tee $(INJECT)/check_layers.log

# A copy of release 1.3's GDS with one cell moved must fail on the cells' layers.
check-layers-bad: $(SPARES)/$(TOP).gds
	mkdir -p $(BUILD)/check_bad
	$(PYTHON_EXE) tests/cases/layers_bad_gds.py $(SPARES)/$(TOP).gds $(BUILD)/check_bad/layers_bad.gds
	$(call expect_failures,layers_bad,$(PYTHON_EXE) scripts/compare_layers.py $(SPARES)/$(TOP).gds \
	    $(BUILD)/check_bad/layers_bad.gds --layers $(LAYER_MAP) --threads $(THREADS))

# The own checks of the routed layout, scan and reset on the fix, its frozen cells and spares, the
# paths through it and every endpoint's slack against release 1.3's
.PHONY: inject-checks signoff-inject
# The reset check reads the patched RTL, which the fix's layout does not need, so the copy is made first.
inject-checks: $(INJECT)/$(TOP).gds $(INJECT_JSON)
	@status=0; \
	for check in $(filter-out equiv,$(OWN_CHECKS)); do \
	  echo "inject-checks: make $$check"; \
	  $(MAKE) --no-print-directory $$check SIGNOFF_STAGE=inject NETLIST=$(INJECT)/$(TOP).v \
	      XPROP_RTL="$(inject_rtl)" SCAN_SPARES='spare_*' || { status=1; echo "inject-checks: $$check failed"; }; \
	done; \
	for check in check-inject-frozen check-inject-spares inject-report check-inject-timing; do \
	  echo "inject-checks: make $$check"; \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "inject-checks: $$check failed"; }; \
	done; \
	exit $$status

# the own checks and the proof, then the fix's sign-off
INJECT_SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)_inject
signoff-inject: $(INJECT)/$(TOP).gds $(INJECT_JSON)
	@status=0; \
	$(MAKE) --no-print-directory inject-checks || status=1; \
	$(MAKE) --no-print-directory check-inject-layers || { status=1; echo "signoff-inject: check-inject-layers failed"; }; \
	$(MAKE) --no-print-directory inject-equiv || { status=1; echo "signoff-inject: inject-equiv failed"; }; \
	signoff run signoff/$(TOP)_inject.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --record \
	    --out $(INJECT_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory check-inject-signoff-timing || { status=1; echo "signoff-inject: check-inject-signoff-timing failed"; }; \
	exit $$status

# Setup and hold of the fix's sign-off within 2% of the period of release 1.3's recorded figures
.PHONY: check-inject-signoff-timing
check-inject-signoff-timing:
	python3 scripts/compare_timing.py --record runs/signoff.csv --reference $(TOP)_spares \
	    --figure setup_slack_ns --figure hold_slack_ns --report $(INJECT_SIGNOFF_OUT)/report.json

# Every endpoint's setup (SS) and hold (FF) slack of release 1.4 within 2% of the period of release
# 1.3's, by the flow's own timing of both stages, apart from the endpoints that a net of the fix reaches
.PHONY: check-inject-timing check-inject-timing-bad
INJECT_SLACKS := $(INJECT)/slacks
PERIOD_PCT_PS := 17.4
check-inject-timing: $(INJECT_DB) $(SPARES_DB)
	mkdir -p $(INJECT_SLACKS)
	SLACK_STAGE=spares SLACK_OUTPUT=$(INJECT_SLACKS)/spares $(PNR) scripts/endpoint_slacks.tcl 2>&1 \
	    | tee $(INJECT_SLACKS)/spares.log
	SLACK_STAGE=inject SLACK_OUTPUT=$(INJECT_SLACKS)/inject SLACK_FIX_NETS=$(INJECT)/route/fix_nets.txt \
	    $(PNR) scripts/endpoint_slacks.tcl 2>&1 | tee $(INJECT_SLACKS)/inject.log
	python3 scripts/compare_endpoints.py --before $(INJECT_SLACKS)/spares --after $(INJECT_SLACKS)/inject \
	    --fix $(INJECT_SLACKS)/inject.fix --limit $(PERIOD_PCT_PS) 2>&1 | tee $(INJECT_SLACKS)/compare.log

# One endpoint outside the fix that lost 20 ps must stop the comparison.
check-inject-timing-bad:
	mkdir -p $(BUILD)/check_bad/endpoints_bad
	python3 tests/cases/endpoints_bad.py $(BUILD)/check_bad/endpoints_bad
	if python3 scripts/compare_endpoints.py --before $(BUILD)/check_bad/endpoints_bad/before \
	    --after $(BUILD)/check_bad/endpoints_bad/after --fix $(BUILD)/check_bad/endpoints_bad/after.fix \
	    --limit $(PERIOD_PCT_PS) > $(BUILD)/check_bad/endpoints_bad.log 2>&1; then \
	    cat $(BUILD)/check_bad/endpoints_bad.log; echo "endpoints_bad: the bad case passed"; exit 1; fi
	cat $(BUILD)/check_bad/endpoints_bad.log
	test "$$(grep -c 'FAIL: setup: u_b.q_reg/D changed by -20.00 ps' $(BUILD)/check_bad/endpoints_bad.log)" = 1
	! grep -q 'FAIL: hold' $(BUILD)/check_bad/endpoints_bad.log
	@echo "endpoints_bad: the comparison stopped on the one endpoint"

# ---------------------------------------------------------------- release 1.5: the bank-stall fix
# Stage F asks a free-list head only for the slots that take a register, so that a group whose add
# immediates fold does not wait for the free list. The fix is a functional ECO on release 1.4's routed
# database (build/stall): new cells give the stall logic each slot's allocation bit, read from register
# I's fold flops through buffers beside them, and only their nets and the start nets whose pins changed
# are routed again. No start cell moves or changes, and DECAP fill makes room for the new cells. The
# patches in eco/stall apply after those of eco/counters and eco/inject to a copy of the sources in
# build/stall/src. signoff/goatfish_rnm_stall.toml judges the result against the same limits.

.PHONY: stall stall-src stall-synth stall-bench

STALL := $(BUILD)/stall
STALL_SRC := $(STALL)/src
STALL_JSON := $(STALL)/design.json
STALL_PATCHES := $(sort $(wildcard eco/stall/*.patch))
STALL_SYNTH := $(STALL)/synth/$(TOP).v
STALL_DB := $(STALL)/$(TOP).odb
PNR_DIR += $(STALL)

# The copy is made afresh and patched in release order; its RTL checksum file changes only when the
# patched RTL does.
$(STALL_JSON): $(call hashed,$(COUNTERS_PATCHES) $(INJECT_PATCHES) $(STALL_PATCHES) $(COUNTERS_COPIED) scripts/eco_design.py)
	rm -rf $(STALL_SRC)
	mkdir -p $(STALL_SRC)
	cp -r rtl tb model design.json $(STALL_SRC)/
	for patch in $(COUNTERS_PATCHES) $(INJECT_PATCHES) $(STALL_PATCHES); do \
	  echo "stall: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(STALL_SRC) < $$patch; \
	done
	python3 scripts/eco_design.py $(STALL_SRC) $@
	( cd $(STALL_SRC) && find rtl -type f | sort | xargs sha256sum ) > $(STALL)/rtl.sha256.new
	if cmp -s $(STALL)/rtl.sha256.new $(STALL)/rtl.sha256; then rm $(STALL)/rtl.sha256.new; \
	  else mv $(STALL)/rtl.sha256.new $(STALL)/rtl.sha256; echo "stall: patched RTL changed"; fi

$(STALL)/rtl.sha256: | $(STALL_JSON)

# RTL files of the patched copy, read when a recipe runs
stall_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(STALL_JSON)"))["files"]))')

stall-src: $(STALL_JSON)
stall-synth: $(STALL_SYNTH)

stall-bench: $(STALL_JSON)
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(STALL_JSON) BENCH_DIR=$(STALL)/bench

# The patched RTL's synthesis, which sign-off's equiv compares with, the proof takes for hints and the
# fix's cone analysis reads. The layout does not come from it.
$(STALL_SYNTH): $(STALL)/rtl.sha256 $(call hashed,$(SDC_FILE) tools/synth.tcl) $(TECH7_LEF)
	mkdir -p $(@D)
	RTL_FILES="$(stall_rtl)" SYNTH_DIR=$(@D) $(SYNTH) 2>&1 | tee $(@D)/synth.log

# arrival and slack of every net of release 1.4, from which the fix's gates are chosen
$(STALL)/cone/arrivals.tsv: $(call hashed,$(INJECT_DB) flow/report_arrivals.tcl)
	mkdir -p $(@D)
	ARRIVAL_STAGE=inject ARRIVAL_OUTPUT=$@ $(PNR) flow/report_arrivals.tcl 2>&1 | tee $(@D)/report_arrivals.log

# the new cells of the fix and the pins of the stall's logic that move to them, from release 1.4's
# netlist and arrivals and the patched synthesis
$(STALL)/cone/stall.tcl: $(call hashed,$(INJECT_DB) $(STALL_SYNTH) $(STALL)/cone/arrivals.tsv scripts/eco_stall_cone.py scripts/eco_cones.py scripts/netlist.py)
	mkdir -p $(@D)
	python3 scripts/eco_stall_cone.py --netlist $(INJECT)/$(TOP).v --patched $(STALL_SYNTH) --arrivals $(STALL)/cone/arrivals.tsv \
	    $(SS_LIBS:%=--lib %) --output $@ 2>&1 | tee $(@D)/eco_stall_cone.log

# Distance (um) around each new cell within which DECAP fill makes room for it
export STALL_ROOM := 1.0

# Setup slack (ps) that the repair of the new cells aims for on the global routes
export STALL_SETUP_MARGIN := 20

# Buffer put beside each register whose output the new cells read
export STALL_ISOLATION_BUFFER := BUFx4_ASAP7_75t_SL

# Nets downstream of the stall, counted from its tops, that the repair may buffer
export STALL_REPAIR_NETS := 3000

# the settings, in a file rewritten only when they change
.PHONY: stall-settings
$(STALL)/settings.txt: stall-settings
	@mkdir -p $(@D)
	@echo "STALL_ROOM=$(STALL_ROOM) STALL_SETUP_MARGIN=$(STALL_SETUP_MARGIN) STALL_ISOLATION_BUFFER=$(STALL_ISOLATION_BUFFER)" \
	    "STALL_REPAIR_NETS=$(STALL_REPAIR_NETS) COUNTERS_HOLD_MARGIN=$(COUNTERS_HOLD_MARGIN)" > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "stall: settings changed"; fi

# the new cells placed and legalized on release 1.4's database, repaired, and globally routed
STALL_ROUTE_DB := $(STALL)/route/$(TOP).odb
$(STALL_ROUTE_DB): $(call hashed,$(INJECT_DB) $(STALL)/cone/stall.tcl $(SDC_FILE) flow/setup.tcl flow/ports.tcl flow/eco_stall.tcl \
                   $(STALL)/settings.txt)
	mkdir -p $(@D)
	$(PNR) flow/eco_stall.tcl 2>&1 | tee $(@D)/eco_stall.log

$(STALL)/route/routed.def: $(call hashed,$(STALL_ROUTE_DB) flow/detail_route.tcl)
	ROUTE_DIR=$(@D) $(DROUTE) flow/detail_route.tcl 2>&1 | tee $(@D)/detail_route.log

$(STALL_DB): $(call hashed,$(STALL)/route/routed.def $(SDC_FILE) flow/setup.tcl flow/finish.tcl)
	ROUTE_DIR=$(STALL)/route STAGE=stall $(PNR) flow/finish.tcl 2>&1 | tee $(@D)/finish.log

stall: $(STALL_DB) $(STALL)/$(TOP).gds

# worst paths through the cells that the fix added, on its extracted wires
.PHONY: stall-report
stall-report: $(STALL_DB)
	$(PNR) flow/report_stall.tcl 2>&1 | tee $(STALL)/report_stall.log

# Proof of the fix's netlist against the patched RTL in two steps: the patched synthesis against the
# RTL, then the fix's netlist against the patched synthesis. Proved against the RTL at once, with the
# synthesis as hints, it gave no answer within 900 s, with 1,500 s and the reset named, and with
# 2,400 s (record eco-stall).
.PHONY: stall-equiv
stall-equiv: $(STALL_DB) $(STALL_SYNTH)
	$(MAKE) --no-print-directory equiv NETLIST=$(STALL_SYNTH) EQUIV_STAGE=stall_synth EQUIV_RTL="$(stall_rtl)" \
	    EQUIV_SYNTH=$(STALL)/synth
	$(MAKE) --no-print-directory equiv-netlists NETLIST=$(STALL)/$(TOP).v EQUIV_GOLDEN=$(STALL_SYNTH) \
	    EQUIV_RTL="$(stall_rtl)"

# The netlist of release 1.4, whose stall waits for the folded slots, against the patched synthesis
# must not pass the second step of the proof.
.PHONY: check-stall-equiv-bad
check-stall-equiv-bad: $(INJECT_DB) $(STALL_SYNTH)
	mkdir -p $(BUILD)/check_bad
	if $(MAKE) --no-print-directory equiv-netlists NETLIST=$(INJECT)/$(TOP).v EQUIV_GOLDEN=$(STALL_SYNTH) \
	    EQUIV_RTL="$(stall_rtl)" EQUIV_STAGE=stall_bad > $(BUILD)/check_bad/stall_equiv_bad.log 2>&1; then \
	    cat $(BUILD)/check_bad/stall_equiv_bad.log; echo "stall_equiv_bad: the bad case passed"; exit 1; fi
	grep '^equiv:' $(BUILD)/check_bad/stall_equiv_bad.log
	@echo "stall_equiv_bad: release 1.4's netlist was not proved equal to release 1.5's synthesis"

# The spares that release 1.4 took, still connected as its list says; every other spare still tied and
# open; the reach of the spares by kind, with the fix's new cells in place
.PHONY: check-stall-spares
check-stall-spares: $(STALL_DB)
	$(CHECK_SPARES) --used $(INJECT)/route/spares_used.tsv $(STALL)/$(TOP).def 2>&1 | tee $(STALL)/check_spares.log

# The fix's [frozen] table in signoff/goatfish_rnm_stall_frozen.toml: stall-frozen writes it again from
# the layouts, and check-stall-frozen fails when the committed table differs from the one that they give
# or when a start cell other than DECAP fill was moved, changed or removed.
STALL_FROZEN := signoff/$(TOP)_stall_frozen.toml
STALL_FROZEN_ARGS = --stall --start $(INJECT)/$(TOP).def --final $(STALL)/$(TOP).def --start-name '$$build/inject/$(TOP).def'
.PHONY: stall-frozen check-stall-frozen
stall-frozen: $(STALL_DB)
	python3 scripts/eco_frozen.py $(STALL_FROZEN_ARGS) --output $(STALL_FROZEN)

check-stall-frozen: $(STALL_DB)
	python3 scripts/eco_frozen.py $(STALL_FROZEN_ARGS) --output $(STALL)/frozen.toml 2>&1 | tee $(STALL)/check_frozen.log
	diff $(STALL_FROZEN) $(STALL)/frozen.toml

# Every endpoint's setup (SS) and hold (FF) slack of release 1.5 within 2% of the period of release
# 1.4's, by the flow's own timing of both stages, apart from the endpoints that a net of the fix reaches
.PHONY: check-stall-timing
STALL_SLACKS := $(STALL)/slacks
check-stall-timing: $(STALL_DB) $(INJECT_DB)
	mkdir -p $(STALL_SLACKS)
	SLACK_STAGE=inject SLACK_OUTPUT=$(STALL_SLACKS)/inject $(PNR) scripts/endpoint_slacks.tcl 2>&1 \
	    | tee $(STALL_SLACKS)/inject.log
	SLACK_STAGE=stall SLACK_OUTPUT=$(STALL_SLACKS)/stall SLACK_FIX_NETS=$(STALL)/route/fix_nets.txt \
	    $(PNR) scripts/endpoint_slacks.tcl 2>&1 | tee $(STALL_SLACKS)/stall.log
	python3 scripts/compare_endpoints.py --before $(STALL_SLACKS)/inject --after $(STALL_SLACKS)/stall \
	    --fix $(STALL_SLACKS)/stall.fix --limit $(PERIOD_PCT_PS) 2>&1 | tee $(STALL_SLACKS)/compare.log

# The own checks of the routed layout, scan and reset on the fix, its frozen cells and spares, the
# paths through it and every endpoint's slack against release 1.4's. The fix adds cells, so every mask
# may change and the layers are not compared.
.PHONY: stall-checks signoff-stall
# The reset check reads the patched RTL, which the fix's layout does not need, so the copy is made first.
# Release 1.6 names its own copy.
STALL_CHECK_RTL = $(stall_rtl)
stall-checks: $(STALL)/$(TOP).gds $(STALL_JSON)
	@status=0; \
	for check in $(filter-out equiv,$(OWN_CHECKS)); do \
	  echo "stall-checks: make $$check"; \
	  $(MAKE) --no-print-directory $$check SIGNOFF_STAGE=stall NETLIST=$(STALL)/$(TOP).v \
	      XPROP_RTL="$(STALL_CHECK_RTL)" SCAN_SPARES='spare_*' || { status=1; echo "stall-checks: $$check failed"; }; \
	done; \
	for check in check-stall-frozen check-stall-spares stall-report check-stall-timing; do \
	  echo "stall-checks: make $$check"; \
	  $(MAKE) --no-print-directory $$check || { status=1; echo "stall-checks: $$check failed"; }; \
	done; \
	exit $$status

# the own checks and the proof, then the fix's sign-off
STALL_SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)_stall
signoff-stall: $(STALL)/$(TOP).gds $(STALL_JSON)
	@status=0; \
	$(MAKE) --no-print-directory stall-checks || status=1; \
	$(MAKE) --no-print-directory stall-equiv || { status=1; echo "signoff-stall: stall-equiv failed"; }; \
	signoff run signoff/$(TOP)_stall.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --record \
	    --out $(STALL_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory check-stall-signoff-timing || { status=1; echo "signoff-stall: check-stall-signoff-timing failed"; }; \
	exit $$status

# Setup and hold of the fix's sign-off within 2% of the period of release 1.4's recorded figures
.PHONY: check-stall-signoff-timing
check-stall-signoff-timing:
	python3 scripts/compare_timing.py --record runs/signoff.csv --reference $(TOP)_inject \
	    --figure setup_slack_ns --figure hold_slack_ns --report $(STALL_SIGNOFF_OUT)/report.json

# ---------------------------------------------------------------- release 1.6: the pool-bound assertion
# The free list's pool bound allows for the step of a checkpoint restore that an older checkpoint flush
# cancels. The change touches assertions only, so release 1.6 is release 1.5's routed database with
# the sources patched by eco/restore after the patches of releases 1.2, 1.4 and 1.5, in build/restore/src.
# signoff/goatfish_rnm_restore.toml judges release 1.5's layout and synthesis against these sources.

.PHONY: restore-src restore-synth restore-bench restore-equiv

RESTORE := $(BUILD)/restore
RESTORE_SRC := $(RESTORE)/src
RESTORE_JSON := $(RESTORE)/design.json
RESTORE_PATCHES := $(sort $(wildcard eco/restore/*.patch))
RESTORE_SYNTH := $(RESTORE)/synth/$(TOP).v

$(RESTORE_JSON): $(call hashed,$(COUNTERS_PATCHES) $(INJECT_PATCHES) $(STALL_PATCHES) $(RESTORE_PATCHES) $(COUNTERS_COPIED) scripts/eco_design.py)
	rm -rf $(RESTORE_SRC)
	mkdir -p $(RESTORE_SRC)
	cp -r rtl tb model design.json $(RESTORE_SRC)/
	for patch in $(COUNTERS_PATCHES) $(INJECT_PATCHES) $(STALL_PATCHES) $(RESTORE_PATCHES); do \
	  echo "restore: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(RESTORE_SRC) < $$patch; \
	done
	python3 scripts/eco_design.py $(RESTORE_SRC) $@
	( cd $(RESTORE_SRC) && find rtl -type f | sort | xargs sha256sum ) > $(RESTORE)/rtl.sha256.new
	if cmp -s $(RESTORE)/rtl.sha256.new $(RESTORE)/rtl.sha256; then rm $(RESTORE)/rtl.sha256.new; \
	  else mv $(RESTORE)/rtl.sha256.new $(RESTORE)/rtl.sha256; echo "restore: patched RTL changed"; fi

$(RESTORE)/rtl.sha256: | $(RESTORE_JSON)

restore_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RESTORE_JSON)"))["files"]))')

restore-src: $(RESTORE_JSON)
restore-synth: $(RESTORE_SYNTH)

restore-bench: $(RESTORE_JSON)
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(RESTORE_JSON) BENCH_DIR=$(RESTORE)/bench

# synthesis of the patched RTL, only to show that it gives release 1.5's netlist
$(RESTORE_SYNTH): $(RESTORE)/rtl.sha256 $(call hashed,$(SDC_FILE) tools/synth.tcl) $(TECH7_LEF)
	mkdir -p $(@D)
	RTL_FILES="$(restore_rtl)" SYNTH_DIR=$(@D) $(SYNTH) 2>&1 | tee $(@D)/synth.log

# Proof that the change leaves the netlist as it was: release 1.5's synthesis against the patched RTL,
# and the patched RTL's synthesis against release 1.5's. The proof of release 1.5's routed netlist
# against its synthesis (make stall-equiv) carries over.
restore-equiv: $(STALL_SYNTH) $(RESTORE_SYNTH)
	$(MAKE) --no-print-directory equiv NETLIST=$(STALL_SYNTH) EQUIV_STAGE=restore_release EQUIV_RTL="$(restore_rtl)" \
	    EQUIV_SYNTH=$(STALL)/synth
	$(MAKE) --no-print-directory equiv-netlists NETLIST=$(RESTORE_SYNTH) EQUIV_GOLDEN=$(STALL_SYNTH) \
	    EQUIV_STAGE=restore_synth EQUIV_RTL="$(restore_rtl)"

# Release 1.4's synthesis, whose stall waits for the folded slots, must not pass the first step.
.PHONY: check-restore-equiv-bad
check-restore-equiv-bad: $(INJECT_SYNTH) $(RESTORE_JSON)
	mkdir -p $(BUILD)/check_bad
	if $(MAKE) --no-print-directory equiv NETLIST=$(INJECT_SYNTH) EQUIV_STAGE=restore_bad EQUIV_RTL="$(restore_rtl)" \
	    EQUIV_SYNTH=$(STALL)/synth > $(BUILD)/check_bad/restore_equiv_bad.log 2>&1; then \
	    cat $(BUILD)/check_bad/restore_equiv_bad.log; echo "restore_equiv_bad: the bad case passed"; exit 1; fi
	grep '^equiv:' $(BUILD)/check_bad/restore_equiv_bad.log
	@echo "restore_equiv_bad: release 1.4's synthesis was not proved equal to release 1.6's RTL"

# release 1.6: release 1.5's own layout checks with the reset check on the patched RTL, both proofs of
# release 1.5's netlist and this one, then the sign-off command, whose setup and hold must be within 2%
# of the period of release 1.5's recorded figures
RESTORE_SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)_restore
.PHONY: signoff-restore check-restore-signoff-timing
signoff-restore: $(STALL)/$(TOP).gds $(RESTORE_JSON)
	@status=0; \
	$(MAKE) --no-print-directory stall-checks STALL_CHECK_RTL="$(restore_rtl)" || status=1; \
	$(MAKE) --no-print-directory stall-equiv || { status=1; echo "signoff-restore: stall-equiv failed"; }; \
	$(MAKE) --no-print-directory restore-equiv || { status=1; echo "signoff-restore: restore-equiv failed"; }; \
	signoff run signoff/$(TOP)_restore.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS) --record \
	    --out $(RESTORE_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory check-restore-signoff-timing || { status=1; echo "signoff-restore: check-restore-signoff-timing failed"; }; \
	exit $$status

check-restore-signoff-timing:
	python3 scripts/compare_timing.py --record runs/signoff.csv --reference $(TOP)_stall \
	    --figure setup_slack_ns --figure hold_slack_ns --report $(RESTORE_SIGNOFF_OUT)/report.json
