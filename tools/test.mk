POPPY ?= poppy
PYTHON ?= python3
TEST_SEED ?= 1
TEST_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# stitching in the place stage
# The top's stitch reads the partition's chain report.
build/eq_band/place.stamp build/tabla_eq/place.stamp: flow/scan_stitch.tcl
build/tabla_eq/place.stamp: build/eq_band/scan_chains.rpt
build/eq_band/scan_chains.rpt build/eq_band/placed.v: build/eq_band/placed.def
build/tabla_eq/scan_chains.rpt build/tabla_eq/placed.v: build/tabla_eq/placed.def

test_models = tb/models/asap7_icg.v $(PLATFORM_DIR)/verilog/fakeram_256x64.v
scan_netlists_eq_band = build/eq_band/placed.v
scan_netlists_tabla_eq = build/tabla_eq/placed.v build/eq_band/placed.v

build/%/scan/cells.v: tests/scan/cell_models.sh
	tests/scan/cell_models.sh $(PLATFORM_DIR) $@

# scan flush of a placed level
# A run passes only on exit 0 with every chain of the report counted as
# passed in the log.
scan-eq_band: $(scan_netlists_eq_band)
scan-tabla_eq: $(scan_netlists_tabla_eq)
scan-eq_band scan-tabla_eq: scan-%: build/%/scan/cells.v build/%/scan_chains.rpt \
    tests/scan/scan_flush.sv tests/scan/%_scan_tb.sv
	@mkdir -p build/$*/scan
	@printf '%s\n' build/$*/scan/cells.v $(test_models) $(scan_netlists_$*) \
	  tests/scan/scan_flush.sv tests/scan/$*_scan_tb.sv > build/$*/scan/files.f
	@chains=$$(grep -c '^chain ' build/$*/scan_chains.rpt); \
	start=$$(date +%s); \
	$(POPPY) sim -f build/$*/scan/files.f --top $*_scan_tb --seed $(TEST_SEED) --threads $(TEST_THREADS) --timescale 1ns/1ps -nospecify \
	  +chains=build/$*/scan_chains.rpt > build/$*/scan/flush.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && [ "$$chains" -gt 0 ] \
	   && grep -qx "scan flush: $$chains passed, 0 failed" build/$*/scan/flush.log; then \
	  echo "scan-$*: $$chains chains flushed in $$seconds s"; \
	else \
	  grep -m 12 -e 'scan flush' -e rror build/$*/scan/flush.log; \
	  echo "scan-$*: FAIL (exit $$status, $$chains chains in the report, log build/$*/scan/flush.log)"; \
	  exit 1; \
	fi

# four-state reset run of the top's RTL from X
xprop_files = $(filter rtl/%,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/tabla_eq.json))

# one run with tck stopped low, one high
xprop: tests/xprop/xprop_tb.sv $(xprop_files) $(test_models)
	@mkdir -p build/tabla_eq/xprop
	@printf '%s\n' $(test_models) $(xprop_files) tests/xprop/xprop_tb.sv > build/tabla_eq/xprop/files.f
	@for level in 0 1; do \
	  log=build/tabla_eq/xprop/tck_stopped_$$level.log; \
	  start=$$(date +%s); \
	  $(POPPY) sim -f build/tabla_eq/xprop/files.f --top xprop_tb --seed $(TEST_SEED) --threads $(TEST_THREADS) --timescale 1ns/1ps \
	    +tck_stopped=$$level > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 0 ] && grep -qx 'xprop: 10 passed, 0 failed' $$log; then \
	    echo "xprop: tck stopped at $$level, no control unknown after reset, $$seconds s"; \
	  else \
	    grep -m 12 -e 'xprop' -e rror $$log; \
	    echo "xprop: FAIL with tck stopped at $$level (exit $$status, log $$log)"; \
	    exit 1; \
	  fi; \
	done

.PHONY: scan-eq_band scan-tabla_eq xprop
