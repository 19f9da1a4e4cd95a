# checks of the ECO'd top against its chain report and the base

ECO_NETLIST ?= build/tabla_eq_eco/final.v
ECO_CHAINS ?= build/tabla_eq_eco/scan_chains.rpt
ECO_SPEF ?= build/tabla_eq_eco/final.spef
ECO_BASE_NETLIST ?= build/tabla_eq/final.v
ECO_BASE_SPEF ?= build/tabla_eq/final.spef
ECO_CHECKS_DIR ?= build/tabla_eq_eco/checks
ECO_SCAN_BLOCK ?= build/eq_band/placed.v
ECO_XPROP_BLOCK ?= build/eq_band/views/eq_band.v
ECO_FAULT_SPARE ?=
ECO_CLOCK_TOLERANCE ?= 0.5

.PHONY: eco-scan eco-scan-fault eco-xprop eco-clock-arrivals eco-checks-force

eco-checks-force:

# simulation copy of the netlist
# The reset testbench reads the BIST's busy flag and request by their RTL
# names, so the copy carries those two registers' values on nets so named.
eco_register_nets = bist_busy=u_bist.busy$$_DFFE_PP_ tap_bist_req=u_tap.bist_req$$_DFFE_PN0P_

$(ECO_CHECKS_DIR)/netlist.stamp: eco-checks-force
	@mkdir -p $(@D)
	@set -o pipefail; { echo $(ECO_NETLIST) '$(eco_register_nets)'; sha256sum $(ECO_NETLIST) scripts/sim_netlist.py; } \
	  | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_CHECKS_DIR)/tabla_eq.v: $(ECO_CHECKS_DIR)/netlist.stamp $(ECO_NETLIST) scripts/sim_netlist.py
	$(PYTHON) scripts/sim_netlist.py $(ECO_NETLIST) $@ $(foreach net,$(eco_register_nets),--register-net '$(net)')

# scan flush
# The flush reads only the chains' lengths, so the spares' places in their
# chains are checked against the report's spare lines first.
eco_scan_files = build/tabla_eq/scan/cells.v $(test_models) $(ECO_CHECKS_DIR)/tabla_eq.v $(ECO_SCAN_BLOCK) \
  tests/scan/scan_flush.sv tests/scan/tabla_eq_scan_tb.sv

eco-scan: build/tabla_eq/scan/cells.v $(ECO_CHECKS_DIR)/tabla_eq.v $(ECO_SCAN_BLOCK) $(ECO_CHAINS) \
    scripts/spare_links.py tests/scan/scan_flush.sv tests/scan/tabla_eq_scan_tb.sv
	@mkdir -p $(ECO_CHECKS_DIR)/scan
	@set -o pipefail; $(PYTHON) scripts/spare_links.py --netlist $(ECO_CHECKS_DIR)/tabla_eq.v --chains $(ECO_CHAINS) \
	  | tee $(ECO_CHECKS_DIR)/scan/spare_links.txt
	$(call scan_flush,eco-scan,$(eco_scan_files),tabla_eq_scan_tb,$(ECO_CHAINS),$(ECO_CHECKS_DIR)/scan)

# scan flush of a copy with one spare bypassed: the register after it takes
# the link from the register before again, so its chain is one flop short of
# the report. This passes only when the flush fails on that chain alone.
eco_fault_dir = $(ECO_CHECKS_DIR)/scan_fault

eco-scan-fault: build/tabla_eq/scan/cells.v $(ECO_CHECKS_DIR)/tabla_eq.v $(ECO_SCAN_BLOCK) $(ECO_CHAINS) \
    scripts/spare_links.py tests/scan/scan_flush.sv tests/scan/tabla_eq_scan_tb.sv
	@mkdir -p $(eco_fault_dir)
	@read -r chain spare <<< "$$(awk -v spare='$(ECO_FAULT_SPARE)' \
	  '$$1 == "spare" && $$2 == "chain" && (spare == "" || $$4 == spare) { print $$3, $$4; exit }' $(ECO_CHAINS))"; \
	if [ -z "$$spare" ]; then echo "eco-scan-fault: no spare line$(if $(ECO_FAULT_SPARE), for $(ECO_FAULT_SPARE)) in $(ECO_CHAINS)"; exit 1; fi; \
	$(PYTHON) scripts/spare_links.py --netlist $(ECO_CHECKS_DIR)/tabla_eq.v --chains $(ECO_CHAINS) \
	  --bypass $$spare --out $(eco_fault_dir)/tabla_eq.v || exit 1; \
	printf '%s\n' $(subst $(ECO_CHECKS_DIR)/tabla_eq.v,$(eco_fault_dir)/tabla_eq.v,$(eco_scan_files)) \
	  > $(eco_fault_dir)/files.f; \
	chains=$$(grep -c '^chain ' $(ECO_CHAINS)); \
	start=$$(date +%s); \
	if $(call scan_flush_sim,$(eco_fault_dir)/files.f,tabla_eq_scan_tb,$(ECO_CHAINS),$(eco_fault_dir)/flush.log); then \
	  echo "eco-scan-fault: the flush passed with $$spare bypassed (log $(eco_fault_dir)/flush.log)"; exit 1; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	if ! grep -q "scan flush: chain $$chain, [0-9]* mismatches" $(eco_fault_dir)/flush.log \
	   || ! grep -qx "scan flush: $$(( chains - 1 )) passed, 1 failed" $(eco_fault_dir)/flush.log; then \
	  grep -m 12 -e 'scan flush' -e rror $(eco_fault_dir)/flush.log; \
	  echo "eco-scan-fault: FAIL, the flush did not fail on chain $$chain alone (log $(eco_fault_dir)/flush.log)"; \
	  exit 1; \
	fi; \
	grep -e "scan flush: chain $$chain" -e 'scan flush: .* passed' $(eco_fault_dir)/flush.log | sed 's/^/  /'; \
	echo "eco-scan-fault: $$spare bypassed, the flush fails on chain $$chain alone, $$seconds s"

# four-state reset run of the gate-level top, on the same testbench as the
# RTL's
eco_xprop_files = build/tabla_eq/scan/cells.v $(test_models) $(ECO_CHECKS_DIR)/tabla_eq.v $(ECO_XPROP_BLOCK) \
  tests/xprop/xprop_tb.sv

eco-xprop: build/tabla_eq/scan/cells.v $(ECO_CHECKS_DIR)/tabla_eq.v $(ECO_XPROP_BLOCK) tests/xprop/xprop_tb.sv
	$(call xprop_runs,eco-xprop,$(eco_xprop_files),$(ECO_CHECKS_DIR)/xprop,-nospecify)

# clock arrivals of every register, base and ECO, at both corners
# Each side is read flat with the partition's routed netlist and parasitics
# in every band, as for the clock report. Its stamp holds the hashes of its
# files, which are not prerequisites, so no layout stage runs from here.
eco_clock_dir = $(ECO_CHECKS_DIR)/clock
eco_arrival_block = build/eq_band/views/eq_band.v build/eq_band/views/eq_band.spef
eco_arrival_top_base = $(ECO_BASE_NETLIST) $(ECO_BASE_SPEF)
eco_arrival_top_eco = $(ECO_NETLIST) $(ECO_SPEF)

.PRECIOUS: $(eco_clock_dir)/%.stamp

$(eco_clock_dir)/%.stamp: timing-force
	@mkdir -p $(@D)
	@set -o pipefail; { $(LAYPNR) -version; echo $(PLATFORM_DIR); \
	  sha256sum $(eco_arrival_top_$*) $(eco_arrival_block) scripts/clock_arrivals.tcl \
	    constraints/tabla_eq.func.sdc constraints/tabla_eq.common.sdc /opt/signoff/sdc.tcl; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eco_clock_dir)/%.pass: $(eco_clock_dir)/%.stamp
	@rm -f $@
	@failed=0; pids=""; start=$$(date +%s); \
	for corner in SS FF; do \
	  rm -f $(eco_clock_dir)/$*_$$corner.txt; \
	  PLATFORM_DIR=$(PLATFORM_DIR) ARRIVAL_LABEL=$* ARRIVAL_CORNER=$$corner \
	    ARRIVAL_TOP_NETLIST=$(word 1,$(eco_arrival_top_$*)) ARRIVAL_TOP_SPEF=$(word 2,$(eco_arrival_top_$*)) \
	    ARRIVAL_BLOCK_NETLIST=$(word 1,$(eco_arrival_block)) ARRIVAL_BLOCK_SPEF=$(word 2,$(eco_arrival_block)) \
	    ARRIVAL_LIST=$(eco_clock_dir)/$*_$$corner.txt \
	    timeout $(TIMING_TIMEOUT) $(LAYPNR) -no_splash -threads $(CLOCK_THREADS) -exit scripts/clock_arrivals.tcl \
	    > $(eco_clock_dir)/$*_$$corner.log 2>&1 & \
	  pids="$$pids $$!:$$corner"; \
	done; \
	for job in $$pids; do \
	  wait $${job%%:*}; status=$$?; corner=$${job#*:}; \
	  if [ $$status -ne 0 ] || ! tail -n 1 $(eco_clock_dir)/$*_$$corner.txt 2>/dev/null | grep -q "^# clock arrivals $* $$corner: done"; then \
	    failed=1; echo "clock arrivals of $* at $$corner: exit $$status, log $(eco_clock_dir)/$*_$$corner.log"; \
	  fi; \
	done; \
	[ $$failed -eq 0 ] || exit 1; \
	echo "clock arrivals of $* ($(word 1,$(eco_arrival_top_$*))): $$(( $$(date +%s) - start )) s"
	@touch $@

# Each side runs two sessions of CLOCK_THREADS, so the sides go one after
# the other even under make -j.
.NOTPARALLEL: eco-clock-arrivals

eco-clock-arrivals: $(eco_clock_dir)/base.pass $(eco_clock_dir)/eco.pass scripts/clock_compare.py
	@set -o pipefail; $(PYTHON) scripts/clock_compare.py --tolerance $(ECO_CLOCK_TOLERANCE) \
	  --before $(foreach corner,SS FF,$(corner)=$(eco_clock_dir)/base_$(corner).txt) \
	  --after $(foreach corner,SS FF,$(corner)=$(eco_clock_dir)/eco_$(corner).txt) \
	  | tee $(eco_clock_dir)/compare.txt

# worst setup and hold into and out of each new register, in function and
# shift mode at SS and FF, read flat as for flat timing
eco_paths_dir = $(ECO_CHECKS_DIR)/paths

.PHONY: eco-register-paths
eco-register-paths: $(ECO_NETLIST) $(ECO_SPEF) scripts/register_paths.tcl
	@mkdir -p $(eco_paths_dir)
	@failed=0; pids=""; \
	for corner in SS FF; do for mode in func shift; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) PATHS_CORNER=$$corner PATHS_MODE=$$mode \
	    PATHS_TOP_NETLIST=$(ECO_NETLIST) PATHS_TOP_SPEF=$(ECO_SPEF) \
	    PATHS_BLOCK_NETLIST=build/eq_band/views/eq_band.v PATHS_BLOCK_SPEF=build/eq_band/views/eq_band.spef \
	    PATHS_SPARES=$(eco_out)/spare_use.csv PATHS_REPORT=$(eco_paths_dir)/$${mode}_$$corner.rpt \
	    timeout $(TIMING_TIMEOUT) $(LAYPNR) -no_splash -threads $(FLAT_THREADS) -exit scripts/register_paths.tcl \
	    > $(eco_paths_dir)/$${mode}_$$corner.log 2>&1 & \
	  pids="$$pids $$!:$${mode}_$$corner"; \
	done; done; \
	for job in $$pids; do \
	  wait $${job%%:*}; status=$$?; name=$${job#*:}; \
	  if [ $$status -ne 0 ] || ! tail -n 1 $(eco_paths_dir)/$$name.rpt 2>/dev/null | grep -q ': done$$'; then \
	    failed=1; echo "register paths $$name: exit $$status, log $(eco_paths_dir)/$$name.log"; \
	  fi; \
	done; \
	[ $$failed -eq 0 ] || exit 1
	@cat $(eco_paths_dir)/func_SS.rpt; for name in func_FF shift_SS shift_FF; do sed -n '2,7p' $(eco_paths_dir)/$$name.rpt; done
