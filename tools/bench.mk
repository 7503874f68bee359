# Testbench runs in poppy

BENCH_THREADS ?= 4
BENCH_SIM ?= poppy sim --threads $(BENCH_THREADS)
BENCH_DIR ?= build/bench
BENCH_PERIOD_NS ?= 0.87
BENCH_MACROS = macros/fakeram7_128x64.sv macros/fakeram_256x64.sv macros/fakeregfile_32x46.sv

# design and bench sources, and one word per run, from design.json
DESIGN_JSON ?= design.json
BENCH_FILES = $(shell python3 -c "import json; d = json.load(open('$(DESIGN_JSON)')); print(' '.join(d['files']))") \
              $(BENCH_MACROS) \
              $(shell python3 -c "import json; d = json.load(open('$(DESIGN_JSON)')); print(' '.join(d['bench']['files']))")
BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(p.replace(' ', ':') for p in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))")

.PHONY: bench

bench:
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_FILES) > $(BENCH_DIR)/files.f
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr ':+=' '_  ' | tr -d ' '); \
	  log=$(BENCH_DIR)/$$name.log; \
	  echo "bench $$run"; \
	  if $(BENCH_SIM) -f $(BENCH_DIR)/files.f --top goatfish_rnm_tb --timescale 1ns/1ps \
	    --cache $(BENCH_DIR)/cache $$(echo $$run | tr ':' ' ') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 \
	    && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "  passed"; \
	  else \
	    { grep 'BENCH FAIL' $$log || true; } | head -n 1; echo "  failed, see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status
