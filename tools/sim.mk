# Testbench of tabla_eq in Poppy, run from the project's root:
#   make -f tools/sim.mk sim            every run of tb/bench.mk
#   make -f tools/sim.mk sim-run RUN="+test=acq16" SEED=3

include tb/bench.mk

SIM_DIR ?= build/poppy
SEED ?= 1

$(SIM_DIR)/bench.f: $(BENCH_FILES) tb/tabla_eq_tb_tests.svh
	mkdir -p $(SIM_DIR)
	printf '%s\n' --timescale 1ns/1ps --threads 4 +incdir+tb $(BENCH_FILES) > $@

.PHONY: sim sim-run

sim-run: $(SIM_DIR)/bench.f
	@name=$$(echo '$(RUN)' | tr -d '+' | tr ' @' ',,'); \
	log=$(SIM_DIR)/$$name.log; \
	start=$$(date +%s.%N); \
	timeout 1200 poppy sim -f $(SIM_DIR)/bench.f --top tabla_eq_tb --seed $(SEED) \
	  $(subst @, ,$(RUN)) +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log \
	   && ! grep -q -e 'BENCH FAIL' -e 'rror' -e 'ssertion' $$log; then \
	  printf 'PASS  %-28s %6.1f s\n' "$$name" $$seconds; \
	else \
	  printf 'FAIL  %-28s %6.1f s  %s\n' "$$name" $$seconds "$$(grep -m1 -e 'BENCH FAIL' -e 'rror' -e 'ssertion' $$log)"; \
	  exit 1; \
	fi

sim: $(SIM_DIR)/bench.f
	@failed=0; \
	for entry in $(BENCH_RUNS); do \
	  $(MAKE) -s -f tools/sim.mk sim-run RUN="$$entry" || failed=1; \
	done; \
	exit $$failed
