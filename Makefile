# Tabla-EQ build: bench, synthesis, layout and sign-off of eq_band and tabla_eq

SHELL := /bin/bash
.DEFAULT_GOAL := help
LEVELS := eq_band tabla_eq

include tools/flow.mk
include tools/layout.mk
include tools/test.mk
include tests/port_compare.mk

.PHONY: help ci ci-bench ci-flow lint

help:
	@echo "make ci         landing checks (README)"
	@echo "make lint       RTL lint"
	@echo "make synth-LEVEL, place-LEVEL, route-LEVEL, final-LEVEL, early-LEVEL, equiv-LEVEL"
	@echo "make equiv-final-LEVEL, scan-LEVEL, xprop, flat-timing, clock-report-LEVEL"
	@echo "make signoff   whole sign-off of both levels and the project's own checks"
	@echo "make pictures  routed layout pictures and IR maps (after make signoff)"
	@echo "make pull-in   carrier pull-in in the reference model (pull-in-sweep for its range)"
	@echo "make handoff   GDS, LEF, Liberty, netlists, SPEF, SDC, pin orders and spare lists in build/handoff"
	@echo "make spare-faults   the spare checks on a layout with one spare removed and one input left open"
	@echo "make since-1.1, handoff-since-1.1   cells and hand-off files against release 1.1"
	@echo "make unlock-margin   T3's step excess and the unlock delays in the model"
	@echo "make power-breakdown   power by unit and kind at both workloads (after make signoff)"
	@echo "make since-1.3   both levels against release 1.3 (after make signoff)"
	@echo "make -f tb/bench.mk bench"


# RTL lint, with waivers only for the simulation model of the ICG cell and the
# package constants that one level does not use
lint:
	verilator --lint-only -Wall tb/lint.vlt tb/models/asap7_icg.v \
	  $(call synth_files,tabla_eq) tb/models/fakeram_256x64.sv --top-module tabla_eq

# Landing checks: sign-off's source checks at both levels with coverage and
# mutants, the flow at full size through routing, the floorplan and spare
# checks on each routed level and their two faulty layouts, early sign-off on
# each placed level, sign-off's layout checks on each routed level, and
# equivalence of the last netlists. The two levels' sign-off runs go side by
# side, so that the partition's mutants and routed checks take no time of
# their own beside the top's.
ci: ci-bench ci-flow

ci-bench: pull-in
	$(MAKE) -j 2 --output-sync=target ci-bench-eq_band ci-bench-tabla_eq

ci-bench-eq_band ci-bench-tabla_eq: ci-bench-%:
	signoff run signoff/$*.toml -j 7 --only lock,design,bench,coverage,mutants --out build/signoff/ci_$*

routed_checks := constrained,sdc,placement,macros,grid,routing,slack

ci-flow:
	$(MAKE) final-eq_band final-tabla_eq spare-faults
	$(MAKE) -j 2 --output-sync=target ci-layout-eq_band ci-layout-tabla_eq
	$(MAKE) equiv-eq_band equiv-tabla_eq equiv-final-eq_band equiv-final-tabla_eq
	$(MAKE) scan-eq_band scan-tabla_eq xprop

ci-layout-eq_band ci-layout-tabla_eq: ci-layout-%:
	signoff run signoff/$*.toml --early build/$*/placed.def --out build/signoff/ci_$*_early
	signoff run signoff/$*.toml --only $(routed_checks) --out build/signoff/ci_$*_routed

.PHONY: ci-bench-eq_band ci-bench-tabla_eq ci-layout-eq_band ci-layout-tabla_eq

# Carrier pull-in in the reference model: the bench's pullin schedule on
# three seeds at each order, and 96 random 64-QAM captures at 20 to 30
# degrees; pull-in-sweep gives the range of single phase steps
.PHONY: pull-in pull-in-sweep
pull-in:
	$(PYTHON) model/pull_in.py --seeds 3
	$(PYTHON) model/pull_in.py --capture-draws 16 --workers 6

pull-in-sweep:
	$(PYTHON) model/pull_in.py --sweep --seeds 3 --workers 8

# T3's step excess against the unlock margin at every offset, and the unlock
# and relock delays of both rules, in the model
.PHONY: unlock-margin
unlock-margin:
	$(PYTHON) model/unlock_margin.py --seeds 8 --spacing 16 --workers 6

# Hand-off views of the block for chip integration
HANDOFF_DIR ?= build/handoff
handoff_dir := $(HANDOFF_DIR)

$(handoff_dir)/pins.stamp: build/tabla_eq/final.def scripts/pin_order.tcl build/eq_band/views/eq_band.lef
	mkdir -p $(handoff_dir)
	PIN_LEFS="$(layout_lefs_tabla_eq)" PIN_DEF=build/tabla_eq/final.def PIN_DIR=$(handoff_dir) \
	  $(OPENROAD) -no_splash -threads 1 -exit scripts/pin_order.tcl > $(handoff_dir)/pins.log 2>&1 \
	  || { tail -n 20 $(handoff_dir)/pins.log; exit 1; }
	touch $@

.PHONY: handoff
handoff: views-tabla_eq build/tabla_eq/final.gds $(handoff_dir)/pins.stamp
	cp build/tabla_eq/final.gds $(handoff_dir)/tabla_eq.gds
	cp build/tabla_eq/views/tabla_eq.lef build/tabla_eq/views/tabla_eq_*.lib $(handoff_dir)/
	cp build/tabla_eq/views/tabla_eq.v build/tabla_eq/views/tabla_eq.spef $(handoff_dir)/
	cp build/eq_band/views/eq_band.v build/eq_band/views/eq_band.spef $(handoff_dir)/
	cp constraints/tabla_eq.*.sdc $(handoff_dir)/
	$(foreach level,$(LEVELS),$(PYTHON) scripts/spare_list.py --def build/$(level)/final.def \
	  --csv $(handoff_dir)/$(level)_spares.csv --groups $(handoff_dir)/$(level)_spare_groups.csv &&) true
	@ls $(handoff_dir)

# Whole sign-off of every level from the sources, then the project's own
# checks. Every step runs; the target fails if any of them failed.
signoff_dir := build/signoff

# The top's sustained run counts each copy of the partition with the
# partition's sustained run (band_report in signoff/tabla_eq.toml). Sign-off
# took that run's power only when the run held lvs as well: with power
# alone, the top counted the partition at its Liberty power. The whole runs
# take sign-off's release bars: every check, and nothing may stand open.

.PHONY: signoff
signoff:
	$(MAKE) final-eq_band final-tabla_eq handoff
	status=0; \
	signoff run signoff/eq_band.toml -j 8 --release || status=1; \
	signoff run signoff/eq_band.toml -j 8 --only power,ir,lvs -D workload=test=sustained \
	  --out $(signoff_dir)/eq_band_sustained || status=1; \
	signoff run signoff/tabla_eq.toml -j 8 --release || status=1; \
	signoff run signoff/tabla_eq.toml -j 8 --only power,ir -D workload=test=sustained \
	  -D band_report=$(signoff_dir)/eq_band_sustained/report.json \
	  --out $(signoff_dir)/tabla_eq_sustained || status=1; \
	$(MAKE) power-figures || status=1; \
	$(MAKE) -k equiv-final-eq_band equiv-final-tabla_eq scan-eq_band scan-tabla_eq xprop \
	  flat-timing clock-report-eq_band clock-report-tabla_eq spare-faults port-compare \
	  pictures power-breakdown since-1.3 handoff-since-1.3 || status=1; \
	exit $$status

# The switching power ratio of the two workloads, and the block's power in
# each against its target (power_sustained, power_virus), from the four runs
# of make signoff
.PHONY: power-figures
power-figures:
	$(PYTHON) scripts/power_ratio.py \
	  --band-virus $(signoff_dir)/eq_band/report.json \
	  --band-sustained $(signoff_dir)/eq_band_sustained/report.json \
	  --top-virus $(signoff_dir)/tabla_eq/report.json \
	  --top-sustained $(signoff_dir)/tabla_eq_sustained/report.json

# The partition's cells added, removed and moved since release 1.0, by
# sign-off's frozen check against 1.0's routed partition, which is built
# again from its commit in a folder of its own
release_1_0 := 2c3540d
release_1_0_dir := $(abspath build)/release_1.0

$(release_1_0_dir)/build/eq_band/final.def:
	rm -rf $(release_1_0_dir)
	mkdir -p $(release_1_0_dir)/src $(release_1_0_dir)/build
	git archive $(release_1_0) | tar -x -C $(release_1_0_dir)/src
	ln -s $(release_1_0_dir)/build $(release_1_0_dir)/src/build
	$(MAKE) -C $(release_1_0_dir)/src final-eq_band > $(release_1_0_dir)/build.log 2>&1 \
	  || { tail -n 20 $(release_1_0_dir)/build.log; exit 1; }

.PHONY: since-1.0
since-1.0: $(release_1_0_dir)/build/eq_band/final.def
	signoff run signoff/eq_band.toml --only frozen -v -D frozen_start=$< --out $(signoff_dir)/eq_band_since_1.0

# Cells added, removed, resized and moved at both levels since release 1.1, by
# sign-off's frozen check against 1.1's routed partition and top, which are
# built again from its commit in a folder of their own
release_1_1 := ce0b403
release_1_1_dir := $(abspath build)/release_1.1

$(release_1_1_dir)/build/tabla_eq/final.def:
	rm -rf $(release_1_1_dir)
	mkdir -p $(release_1_1_dir)/src $(release_1_1_dir)/build
	git archive $(release_1_1) | tar -x -C $(release_1_1_dir)/src
	ln -s $(release_1_1_dir)/build $(release_1_1_dir)/src/build
	$(MAKE) -C $(release_1_1_dir)/src final-eq_band final-tabla_eq > $(release_1_1_dir)/build.log 2>&1 \
	  || { tail -n 20 $(release_1_1_dir)/build.log; exit 1; }

.PHONY: since-1.1
since-1.1: $(release_1_1_dir)/build/tabla_eq/final.def
	status=0; \
	signoff run signoff/eq_band.toml --only frozen -v -D frozen_start=$(release_1_1_dir)/build/eq_band/final.def \
	  --out $(signoff_dir)/eq_band_since_1.1 || status=1; \
	signoff run signoff/tabla_eq.toml --only frozen -v -D frozen_start=$< \
	  --out $(signoff_dir)/tabla_eq_since_1.1 || status=1; \
	exit $$status

# Hand-off files against release 1.1's, by sha256. This takes build/handoff as
# the last make handoff left it, and fails only where a file of 1.1's is
# missing; logs and stamps are left out.
release_1_1_handoff := $(release_1_1_dir)/build/handoff

.PHONY: handoff-since-1.1
handoff-since-1.1: $(release_1_1_dir)/build/tabla_eq/final.def
	$(MAKE) -C $(release_1_1_dir)/src handoff > $(release_1_1_dir)/handoff.log 2>&1 \
	  || { tail -n 20 $(release_1_1_dir)/handoff.log; exit 1; }
	for folder in $(release_1_1_handoff) $(handoff_dir); do \
	  [ -d $$folder ] || { echo "$$folder is missing"; exit 1; }; \
	done
	status=0; \
	for name in $$( { ls $(release_1_1_handoff); ls $(handoff_dir); } | grep -v -e '\.log$$' -e '\.stamp$$' | sort -u ); do \
	  if [ ! -f $(release_1_1_handoff)/$$name ]; then echo "new             $$name"; \
	  elif [ ! -f $(handoff_dir)/$$name ]; then echo "missing here    $$name"; status=1; \
	  elif [ "$$(sha256sum < $(release_1_1_handoff)/$$name)" = "$$(sha256sum < $(handoff_dir)/$$name)" ]; then \
	    echo "same            $$name"; \
	  else echo "changed         $$name"; fi; \
	done > build/handoff_since_1.1.txt; \
	cat build/handoff_since_1.1.txt; \
	exit $$status

# Power of each level by unit and kind at both workloads, from the runs of
# make signoff; the top counts each copy of the partition with the
# partition's own run of the same workload
power_dir := build/power

$(power_dir)/eq_band.csv: $(signoff_dir)/eq_band/report.json $(signoff_dir)/eq_band_sustained/report.json \
  scripts/power_breakdown.py
	mkdir -p $(power_dir)
	rm -f $@
	$(PYTHON) scripts/power_breakdown.py --def build/eq_band/final.def --lefs "$(layout_lefs_eq_band)" \
	  --run $(signoff_dir)/eq_band --run $(signoff_dir)/eq_band_sustained \
	  --csv $@ > $(power_dir)/eq_band.txt || { cat $(power_dir)/eq_band.txt; exit 1; }

$(power_dir)/tabla_eq.csv: $(signoff_dir)/tabla_eq/report.json $(signoff_dir)/tabla_eq_sustained/report.json \
  $(signoff_dir)/eq_band/report.json $(signoff_dir)/eq_band_sustained/report.json scripts/power_breakdown.py
	mkdir -p $(power_dir)
	rm -f $@
	$(PYTHON) scripts/power_breakdown.py --def build/tabla_eq/final.def --lefs "$(layout_lefs_tabla_eq)" \
	  --run $(signoff_dir)/tabla_eq --run $(signoff_dir)/tabla_eq_sustained \
	  --partition-run $(signoff_dir)/eq_band --partition-run $(signoff_dir)/eq_band_sustained \
	  --csv $@ > $(power_dir)/tabla_eq.txt || { cat $(power_dir)/tabla_eq.txt; exit 1; }

.PHONY: power-breakdown
power-breakdown: $(power_dir)/eq_band.csv $(power_dir)/tabla_eq.csv
	@cat $(power_dir)/eq_band.txt $(power_dir)/tabla_eq.txt

# Both levels against release 1.3: power by unit and kind, IR drop, slack,
# SLVT share, cell counts and clock gating, against runs/release_1.3, which
# scripts/since_release.py --write-before wrote once from run r21 (the
# command is in runs/r22_breakdown.rst). Every figure that moved beyond its
# noise band is listed to be explained; the target fails only when an input
# is missing or unreadable.
release_1_3_figures := runs/release_1.3

.PHONY: since-1.3
since-1.3: $(power_dir)/eq_band.csv $(power_dir)/tabla_eq.csv
	set -o pipefail; $(PYTHON) scripts/since_release.py --before $(release_1_3_figures) | tee build/since_1.3.txt

# Hand-off files against release 1.3's, by the sha256 list taken from run
# r21. This takes build/handoff as the last make handoff left it, and fails
# only where a file of 1.3's is missing; logs and stamps are left out.
.PHONY: handoff-since-1.3
handoff-since-1.3:
	[ -d $(handoff_dir) ] || { echo "$(handoff_dir) is missing"; exit 1; }
	[ -s $(release_1_3_figures)/handoff.sha256 ] || { echo "$(release_1_3_figures)/handoff.sha256 is missing"; exit 1; }
	status=0; \
	for name in $$( { awk '!/^#/ {print $$2}' $(release_1_3_figures)/handoff.sha256; ls $(handoff_dir); } \
	    | grep -v -e '\.log$$' -e '\.stamp$$' | sort -u ); do \
	  before=$$(awk -v name="$$name" '!/^#/ && $$2 == name {print $$1}' $(release_1_3_figures)/handoff.sha256); \
	  if [ -z "$$before" ]; then echo "new             $$name"; \
	  elif [ ! -f $(handoff_dir)/$$name ]; then echo "missing here    $$name"; status=1; \
	  elif [ "$$(sha256sum < $(handoff_dir)/$$name | cut -d ' ' -f 1)" = "$$before" ]; then \
	    echo "same            $$name"; \
	  else echo "changed         $$name"; fi; \
	done > build/handoff_since_1.3.txt; \
	cat build/handoff_since_1.3.txt; \
	exit $$status

# IR maps of each level under the virus and the sustained workload, drawn from
# the pin voltages of the sign-off runs above; the colour scale runs from 0 to
# the level's share of the drop at virus power (0.7% partition, 1.7% top)
maps_dir := build/maps
ir_share_eq_band := 0.7
ir_share_tabla_eq := 1.7

.PHONY: ir-maps pictures
ir-maps:
	mkdir -p $(maps_dir)
	set -eo pipefail; for level in $(LEVELS); do for load in virus sustained; do \
	  case $$load in virus) run=$$level;; *) run=$${level}_sustained;; esac; \
	  share=$$( [ $$level = eq_band ] && echo $(ir_share_eq_band) || echo $(ir_share_tabla_eq) ); \
	  echo "ir_$${level}_$$load:"; \
	  $(PYTHON) scripts/ir_map.py --vdd $(signoff_dir)/$$run/ir/VDD.voltage.csv \
	    --vss $(signoff_dir)/$$run/ir/VSS.voltage.csv --limit-pct $$share \
	    --png $(maps_dir)/ir_$${level}_$$load.png | tee $(maps_dir)/ir_$${level}_$$load.txt; \
	done; done

# the routed partition with each unit's cells in a colour of its own
build/eq_band/units.png: build/eq_band/final.def scripts/unit_picture.py scripts/ir_map.py
	$(PYTHON) scripts/unit_picture.py --def $< --lefs "$(layout_lefs_eq_band)" --width 700 --png $@ \
	  > build/eq_band/units.txt
	cat build/eq_band/units.txt

# the routed layout pictures and the IR maps, for doc/images
pictures: build/eq_band/final.png build/tabla_eq/final.png build/eq_band/units.png ir-maps
