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

# scan flush: $(1) name, $(2) files, $(3) testbench, $(4) chain report,
# $(5) folder. A run passes only on exit 0 with every chain of the report
# counted as passed in the log.
scan_flush_sim = $(POPPY) sim -f $(1) --top $(2) --seed $(TEST_SEED) --threads $(TEST_THREADS) \
  --timescale 1ns/1ps -nospecify +chains=$(3) > $(4) 2>&1

define scan_flush
@mkdir -p $(5)
@printf '%s\n' $(2) > $(5)/files.f
@chains=$$(grep -c '^chain ' $(4)); \
start=$$(date +%s); \
$(call scan_flush_sim,$(5)/files.f,$(3),$(4),$(5)/flush.log); \
status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
if [ $$status -eq 0 ] && [ "$$chains" -gt 0 ] \
   && grep -qx "scan flush: $$chains passed, 0 failed" $(5)/flush.log; then \
  echo "$(1): $$chains chains flushed in $$seconds s"; \
else \
  grep -m 12 -e 'scan flush' -e rror $(5)/flush.log; \
  echo "$(1): FAIL (exit $$status, $$chains chains in the report, log $(5)/flush.log)"; \
  exit 1; \
fi
endef

# scan flush of a placed level
scan-eq_band: $(scan_netlists_eq_band)
scan-tabla_eq: $(scan_netlists_tabla_eq)
scan-eq_band scan-tabla_eq: scan-%: build/%/scan/cells.v build/%/scan_chains.rpt \
    tests/scan/scan_flush.sv tests/scan/%_scan_tb.sv
	$(call scan_flush,scan-$*,build/$*/scan/cells.v $(test_models) $(scan_netlists_$*) \
	  tests/scan/scan_flush.sv tests/scan/$*_scan_tb.sv,$*_scan_tb,build/$*/scan_chains.rpt,build/$*/scan)

# four-state reset runs, one with tck stopped low, one high: $(1) name,
# $(2) files, $(3) folder, $(4) further simulator options
define xprop_runs
@mkdir -p $(3)
@printf '%s\n' $(2) > $(3)/files.f
@for level in 0 1; do \
  log=$(3)/tck_stopped_$$level.log; \
  start=$$(date +%s); \
  $(POPPY) sim -f $(3)/files.f --top xprop_tb --seed $(TEST_SEED) --threads $(TEST_THREADS) --timescale 1ns/1ps $(4) \
    +tck_stopped=$$level > $$log 2>&1; \
  status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  if [ $$status -eq 0 ] && grep -qx 'xprop: 10 passed, 0 failed' $$log; then \
    echo "$(1): tck stopped at $$level, no control unknown after reset, $$seconds s"; \
  else \
    grep -m 12 -e 'xprop' -e rror $$log; \
    echo "$(1): FAIL with tck stopped at $$level (exit $$status, log $$log)"; \
    exit 1; \
  fi; \
done
endef

# four-state reset run of the top's RTL from X
xprop_files = $(filter rtl/%,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/tabla_eq.json))

xprop: tests/xprop/xprop_tb.sv $(xprop_files) $(test_models)
	$(call xprop_runs,xprop,$(test_models) $(xprop_files) tests/xprop/xprop_tb.sv,build/tabla_eq/xprop)

.PHONY: scan-eq_band scan-tabla_eq xprop

# flat timing of the top
# Six sessions, one a mode and corner, three at a time. The netlists and
# parasitics are read as they stand: no layout stage is rerun from here.
FLAT_THREADS ?= 2
TIMING_TIMEOUT ?= 900
flat_timing_modes = func shift mbist
# the top's routed level: build/tabla_eq, or the ECO'd top
FLAT_TOP ?= build/tabla_eq
flat_timing_corners = SS FF
flat_timing_files = $(FLAT_TOP)/final.v $(FLAT_TOP)/final.spef \
  build/eq_band/views/eq_band.v build/eq_band/views/eq_band.spef
flat_timing_inputs = FLAT_TOP_NETLIST=$(FLAT_TOP)/final.v FLAT_TOP_SPEF=$(FLAT_TOP)/final.spef \
  FLAT_BLOCK_NETLIST=build/eq_band/views/eq_band.v FLAT_BLOCK_SPEF=build/eq_band/views/eq_band.spef \
  PLATFORM_DIR=$(PLATFORM_DIR)

timing-force:

.PHONY: timing-force flat-timing
.PRECIOUS: $(FLAT_TOP)/flat_timing.stamp

flat-timing: $(FLAT_TOP)/flat_timing.pass

$(FLAT_TOP)/flat_timing.stamp: timing-force
	@mkdir -p $(@D)
	@set -o pipefail; { $(LAYPNR) -version; echo $(PLATFORM_DIR) $(flat_timing_modes) $(flat_timing_corners); \
	  sha256sum $(flat_timing_files) scripts/flat_timing.tcl constraints/tabla_eq.*.sdc /opt/signoff/sdc.tcl; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A session passes only on exit 0 with its report's last line saying done.
$(FLAT_TOP)/flat_timing.pass: $(FLAT_TOP)/flat_timing.stamp
	@rm -f $@ $(FLAT_TOP)/flat/*.rpt
	@mkdir -p $(FLAT_TOP)/flat
	@start=$$(date +%s); failed=0; \
	for corner in $(flat_timing_corners); do \
	  pids=""; \
	  for mode in $(flat_timing_modes); do \
	    $(flat_timing_inputs) FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_REPORT=$(FLAT_TOP)/flat/$${mode}_$$corner.rpt \
	      timeout $(TIMING_TIMEOUT) $(LAYPNR) -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl \
	      > $(FLAT_TOP)/flat/$${mode}_$$corner.log 2>&1 & \
	    pids="$$pids $$!:$$mode"; \
	  done; \
	  for job in $$pids; do \
	    wait $${job%%:*}; status=$$?; mode=$${job#*:}; \
	    report=$(FLAT_TOP)/flat/$${mode}_$$corner.rpt; \
	    if [ $$status -ne 0 ] || [ "$$(tail -n 1 $$report 2>/dev/null)" != "flat timing $$mode $$corner: done" ]; then \
	      failed=1; echo "flat timing $$mode $$corner: exit $$status, log $(FLAT_TOP)/flat/$${mode}_$$corner.log"; \
	    fi; \
	  done; \
	done; \
	seconds=$$(( $$(date +%s) - start )); \
	{ echo "Flat timing of tabla_eq: $(FLAT_TOP)/final.v with build/eq_band/views/eq_band.v in each band,"; \
	  echo "each level's parasitics, clocks propagated, one session a mode and corner"; echo; \
	  for corner in $(flat_timing_corners); do for mode in $(flat_timing_modes); do \
	    grep -E '^(func|shift|mbist) .* WNS ' $(FLAT_TOP)/flat/$${mode}_$$corner.rpt 2>/dev/null \
	      || echo "$$mode $$corner: no figures"; \
	  done; done; echo; \
	  for corner in $(flat_timing_corners); do for mode in $(flat_timing_modes); do \
	    tail -n 1 $(FLAT_TOP)/flat/$${mode}_$$corner.rpt 2>/dev/null || echo "flat timing $$mode $$corner: no report"; \
	  done; done; \
	  for corner in $(flat_timing_corners); do for mode in $(flat_timing_modes); do \
	    echo; echo "==== $$mode $$corner"; cat $(FLAT_TOP)/flat/$${mode}_$$corner.rpt 2>/dev/null; \
	  done; done; } > $(FLAT_TOP)/flat_timing.rpt; \
	sed -n '4,/^$$/p' $(FLAT_TOP)/flat_timing.rpt; \
	if [ $$failed -ne 0 ]; then \
	  grep -h -A 12 'endpoints at zero slack or less' $(FLAT_TOP)/flat/*.rpt 2>/dev/null | head -n 60; \
	  grep -h 'FAIL in' $(FLAT_TOP)/flat/*.rpt 2>/dev/null; \
	  echo "flat-timing: FAIL after $$seconds s ($(FLAT_TOP)/flat_timing.rpt)"; exit 1; \
	fi; \
	echo "flat-timing: no negative slack, $$seconds s ($(FLAT_TOP)/flat_timing.rpt)"
	@touch $@

# clock insertion and skew of each level at both corners
# The top is read flat, as for flat timing.
CLOCK_THREADS ?= 4
clock_report_files_eq_band = build/eq_band/final.v build/eq_band/final.spef
clock_report_files_tabla_eq = build/tabla_eq/final.v build/tabla_eq/final.spef \
  build/eq_band/views/eq_band.v build/eq_band/views/eq_band.spef
clock_report_inputs_eq_band = CLOCK_BLOCK_NETLIST=build/eq_band/final.v CLOCK_BLOCK_SPEF=build/eq_band/final.spef
clock_report_inputs_tabla_eq = CLOCK_TOP_NETLIST=build/tabla_eq/final.v CLOCK_TOP_SPEF=build/tabla_eq/final.spef \
  CLOCK_BLOCK_NETLIST=build/eq_band/views/eq_band.v CLOCK_BLOCK_SPEF=build/eq_band/views/eq_band.spef

.PHONY: clock-report-eq_band clock-report-tabla_eq
.PRECIOUS: build/%/clock_report.stamp

clock-report-eq_band clock-report-tabla_eq: clock-report-%: build/%/clock.rpt
	@sed -n '/insertion delay/,/^latest/p' build/$*/clock.rpt

build/%/clock_report.stamp: timing-force
	@mkdir -p $(@D)
	@set -o pipefail; { $(LAYPNR) -version; echo $(PLATFORM_DIR); \
	  sha256sum $(clock_report_files_$*) scripts/clock_report.tcl constraints/$*.func.sdc constraints/$*.common.sdc \
	    /opt/signoff/sdc.tcl; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/%/clock.rpt: build/%/clock_report.stamp
	@mkdir -p build/$*/clock
	@failed=0; pids=""; \
	for corner in SS FF; do \
	  rm -f build/$*/clock/$$corner.rpt; \
	  $(clock_report_inputs_$*) PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_LEVEL=$* CLOCK_CORNER=$$corner \
	    CLOCK_REPORT=build/$*/clock/$$corner.rpt \
	    timeout $(TIMING_TIMEOUT) $(LAYPNR) -no_splash -threads $(CLOCK_THREADS) -exit scripts/clock_report.tcl \
	    > build/$*/clock/$$corner.log 2>&1 & \
	  pids="$$pids $$!:$$corner"; \
	done; \
	for job in $$pids; do \
	  wait $${job%%:*}; status=$$?; corner=$${job#*:}; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 build/$*/clock/$$corner.rpt 2>/dev/null)" != "clock report $* $$corner: done" ]; then \
	    failed=1; echo "clock-report-$* at $$corner: exit $$status, log build/$*/clock/$$corner.log"; \
	  fi; \
	done; \
	[ $$failed -eq 0 ] || exit 1
	@cat build/$*/clock/SS.rpt build/$*/clock/FF.rpt > $@.new
	@mv $@.new $@

