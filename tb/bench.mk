# Testbench of tabla_eq in Verilator, run from the project's root:
#   make -f tb/bench.mk bench            every run below
#   make -f tb/bench.mk run RUN="+test=acq16"

BENCH_DIR ?= build/bench
BENCH_THREADS ?= 1
PERIOD_NS ?= 0.7407

BENCH_RTL := rtl/eq_pkg.sv $(filter-out rtl/eq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := tb/models/asap7_icg.v tb/models/fakeram_256x64.sv
BENCH_FILES := $(BENCH_RTL) $(BENCH_MODELS) tb/tabla_eq_tb_pkg.sv tb/tabla_eq_tb.sv
BENCH_DATA := $(wildcard tests/cases/*.mem)

BENCH_RUNS := \
  +test=sustained \
  +test=virus \
  +test=acq16,acq30 \
  +test=reset_core,reset_ack,reset_once \
  +test=reset_reg \
  +test=reset_tap \
  +test=collide \
  +test=noinput \
  +test=bist \
  +test=bist@+sram_fault=3.0,5.1 \
  +test=quadrant,windows,t3rise \
  +test=lockreplay,pullin,t3step

BENCH_BINARY := $(BENCH_DIR)/obj/Vtabla_eq_tb

.PHONY: bench bench-build run

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_FILES) tb/tabla_eq_tb_tests.svh
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -j 4 --threads $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tabla_eq_tb -Itb --Mdir $(BENCH_DIR)/obj $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# A run passes when its last line is BENCH PASS and nothing failed before it.
# We skip the simulator's own closing report, whose lines start with a dash.
run: $(BENCH_BINARY)
	@name=$$(echo '$(RUN)' | tr -d '+' | tr ' @' ',,'); \
	log=$(BENCH_DIR)/$$name.log; \
	start=$$(date +%s.%N); \
	timeout 120 $(BENCH_BINARY) $(subst @, ,$(RUN)) +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
	   && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	  printf 'PASS  %-28s %6.1f s\n' "$$name" $$seconds; \
	else \
	  printf 'FAIL  %-28s %6.1f s  %s\n' "$$name" $$seconds "$$(grep -m1 -e 'BENCH FAIL' -e '%Error' -e 'Assertion' $$log)"; \
	  exit 1; \
	fi

bench: $(BENCH_BINARY)
	@failed=0; \
	for entry in $(BENCH_RUNS); do \
	  $(MAKE) -s -f tb/bench.mk run RUN="$$entry" || failed=1; \
	done; \
	exit $$failed
