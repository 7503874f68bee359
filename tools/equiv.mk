# Equivalence of a netlist to the RTL

.PHONY: equiv equiv-bad equiv-netlists

# netlist of any stage, such as build/synth, build/place or build/final
NETLIST ?= $(BUILD)/place/$(TOP).v
EQUIV_STAGE = $(notdir $(patsubst %/,%,$(dir $(NETLIST))))
EQUIV_WALL_S ?= 900
EQUIV_THREADS ?= $(THREADS)
EQUIV_REF = gatesyn ref
EQUIV_RUN = eqcheck --config

# RTL and synthesis stages of the reference, which an ECO names for its patched copy
EQUIV_RTL ?= $(RTL_FILES)
EQUIV_SYNTH ?= $(SYNTH_DIR)

# eqcheck refuses a path through a symbolic link, and build is one, so it runs in the real folder.
EQUIV_ROOT = $(or $(realpath $(BUILD)),$(error equiv: no build folder $(BUILD)))/equiv

# Check NETLIST in build/equiv/$(1), the copy made with netlist_copy.py options $(2), and judge the
# report with equiv_result.py options $(3). The inputs lie in in/, because eqcheck refuses inputs in
# its working folder.
define equiv_run
	@test -f $(NETLIST) || { echo "equiv: FAIL: no netlist $(NETLIST)"; exit 1; }
	@test -d $(EQUIV_SYNTH)/stages || { echo "equiv: FAIL: no $(EQUIV_SYNTH)/stages from synthesis"; exit 1; }
	rm -rf $(EQUIV_ROOT)/$(1)
	mkdir -p $(EQUIV_ROOT)/$(1)/in
	@echo "equiv: $(NETLIST) against the RTL in $(EQUIV_ROOT)/$(1)"

	# reference from the RTL, without the scan outputs, which the RTL ties low
	@echo "equiv: reference from $(words $(EQUIV_RTL)) RTL files at SLOTS=$(SLOTS)"
	@$(EQUIV_REF) --top $(TOP) -G SLOTS=$(SLOTS) $(RTL_INCLUDES:%=-I %) $(SYNTH_LIBS:%=--lib %) \
	    --remove-port scan_out --findings $(EQUIV_ROOT)/$(1)/findings.txt -o $(EQUIV_ROOT)/$(1)/in/ref.v \
	    $(EQUIV_RTL) 2>&1 | tee $(EQUIV_ROOT)/$(1)/ref.log
	@grep -v -E '^(wire|memory|module|file) ' $(EQUIV_ROOT)/$(1)/findings.txt | sed 's/^/equiv: reference finding: /' || true

	# netlist copy with scan_out internal, and synthesis stages as hints
	python3 scripts/netlist_copy.py $(NETLIST) $(EQUIV_ROOT)/$(1)/in/net.v --internal scan_out $(2) \
	    | tee $(EQUIV_ROOT)/$(1)/netlist_copy.log
	cp -r -l $(EQUIV_SYNTH)/stages $(EQUIV_ROOT)/$(1)/in/stages

	# job
	@{ cat tools/equiv.yaml; \
	  echo "liberty_files: [$$(echo $(SYNTH_LIBS) | sed 's/ /, /g')]"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; } > $(EQUIV_ROOT)/$(1)/job.yaml

	# The outer time-out only catches a run that overstays its own budget by five minutes.
	@echo "equiv: checking with a budget of $(EQUIV_WALL_S) s on $(EQUIV_THREADS) threads"
	@status=0; \
	( cd $(EQUIV_ROOT)/$(1) && timeout $$(( $(EQUIV_WALL_S) + 300 )) $(EQUIV_RUN) job.yaml ) 2>&1 \
	    | tee $(EQUIV_ROOT)/$(1)/run.log || status=$$?; \
	python3 tools/equiv_result.py $(EQUIV_ROOT)/$(1)/report.json $$status $(3)
endef

equiv:
	$(call equiv_run,$(EQUIV_STAGE),,--expect equal)

# One cell of the netlist changes function, as tests/cases/equiv_bad.swap says, and the check must
# find it.
equiv-bad:
	$(call equiv_run,$(EQUIV_STAGE)_bad,--swap tests/cases/equiv_bad.swap,--expect different \
	    --suspect $$(sed -n 's/^netlist_copy: \([^ ]*\) changed from .*/\1/p' $(EQUIV_ROOT)/$(EQUIV_STAGE)_bad/netlist_copy.log))

# NETLIST against another netlist, EQUIV_GOLDEN (the patched synthesis of an ECO, which equiv proves
# against the RTL), with the SRAM boxes of the RTL's reference. A routed ECO netlist whose stall logic
# differs in structure from the synthesized one gave no answer against the RTL within 900 s, where the
# two steps take a minute each.
EQUIV_GOLDEN ?=
equiv-netlists:
	@test -f $(NETLIST) || { echo "equiv: FAIL: no netlist $(NETLIST)"; exit 1; }
	@test -f "$(EQUIV_GOLDEN)" || { echo "equiv: FAIL: no golden netlist '$(EQUIV_GOLDEN)'"; exit 1; }
	rm -rf $(EQUIV_ROOT)/$(EQUIV_STAGE)_netlists
	mkdir -p $(EQUIV_ROOT)/$(EQUIV_STAGE)_netlists/in
	@echo "equiv: $(NETLIST) against $(EQUIV_GOLDEN) in $(EQUIV_ROOT)/$(EQUIV_STAGE)_netlists"

	# SRAM boxes from the RTL's reference, and both netlists with scan_out internal
	@$(EQUIV_REF) --top $(TOP) -G SLOTS=$(SLOTS) $(RTL_INCLUDES:%=-I %) $(SYNTH_LIBS:%=--lib %) \
	    --remove-port scan_out -o $(EQUIV_ROOT)/$(EQUIV_STAGE)_netlists/in/ref.v \
	    $(EQUIV_RTL) 2>&1 | tee $(EQUIV_ROOT)/$(EQUIV_STAGE)_netlists/ref.log
	rm $(EQUIV_ROOT)/$(EQUIV_STAGE)_netlists/in/ref.v
	python3 scripts/netlist_copy.py $(EQUIV_GOLDEN) $(EQUIV_ROOT)/$(EQUIV_STAGE)_netlists/in/golden.v --internal scan_out \
	    | tee $(EQUIV_ROOT)/$(EQUIV_STAGE)_netlists/golden_copy.log
	python3 scripts/netlist_copy.py $(NETLIST) $(EQUIV_ROOT)/$(EQUIV_STAGE)_netlists/in/net.v --internal scan_out \
	    | tee $(EQUIV_ROOT)/$(EQUIV_STAGE)_netlists/netlist_copy.log

	# job
	@{ cat tools/equiv_netlists.yaml; \
	  echo "liberty_files: [$$(echo $(SYNTH_LIBS) | sed 's/ /, /g')]"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; } > $(EQUIV_ROOT)/$(EQUIV_STAGE)_netlists/job.yaml

	@echo "equiv: checking with a budget of $(EQUIV_WALL_S) s on $(EQUIV_THREADS) threads"
	@status=0; \
	( cd $(EQUIV_ROOT)/$(EQUIV_STAGE)_netlists && timeout $$(( $(EQUIV_WALL_S) + 300 )) $(EQUIV_RUN) job.yaml ) 2>&1 \
	    | tee $(EQUIV_ROOT)/$(EQUIV_STAGE)_netlists/run.log || status=$$?; \
	python3 tools/equiv_result.py $(EQUIV_ROOT)/$(EQUIV_STAGE)_netlists/report.json $$status --expect equal
