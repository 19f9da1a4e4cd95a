# Layout: floorplan-<level>, place-<level>, early-<level>, route-<level>,
# final-<level>, report-<level>

LAYOUT_THREADS ?= 8
LAYPNR ?= laypnr
OPENROAD ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PICTURE_WIDTH ?= 1600

layout_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
layout_lefs_eq_band = $(layout_lefs) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
layout_lefs_tabla_eq = $(layout_lefs) build/eq_band/views/eq_band.lef
layout_views = build/eq_band/views/eq_band.lef $(foreach corner,SS FF TT,build/eq_band/views/eq_band_$(corner).lib) \
  build/eq_band/views/eq_band.v build/eq_band/views/eq_band.spef

layout_common = flow/read_design.tcl flow/settings_common.tcl
layout_sdc = constraints/$(1).func.sdc constraints/$(1).common.sdc

# One laypnr run of a stage script, 8 threads at most, log beside its output.
layout_run = LEVEL=$(1) THREADS=$(LAYOUT_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  NETLIST=build/$(1)/synth.v SDC=constraints/$(1).func.sdc \
  $(LAYPNR) -threads $(LAYOUT_THREADS) -exit $(2) > build/$(1)/$(3).log 2>&1 \
  || { tail -n 30 build/$(1)/$(3).log; exit 1; }

# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so a stage reruns on new content, not on a new date.
define layout_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out layout-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

layout-force:

.PRECIOUS: build/%/floorplan.stamp build/%/pdn.stamp build/%/place.stamp build/eq_band/views.stamp build/tabla_eq/views.stamp \
  build/%/floorplan.def build/%/pdn.def build/%/placed.def

# floorplan, pins, taps and scan flops
build/%/floorplan.stamp: flow/floorplan_%.tcl flow/pins_%.tcl flow/pins_abstract.tcl flow/settings_%.tcl \
    flow/taps.tcl flow/scan_cells.tcl flow/scan_swap.tcl $(layout_common) \
    build/%/synth.v constraints/%.func.sdc constraints/%.common.sdc layout-force
	$(layout_stamp)

build/tabla_eq/floorplan.stamp: $(layout_views) build/eq_band/views/eq_band_grid.lef flow/groups.tcl

build/eq_band/floorplan.stamp: signoff/eq_band_1.0_abstract.def
build/tabla_eq/floorplan.stamp: signoff/tabla_eq_1.1_abstract.def

build/%/floorplan.def: build/%/floorplan.stamp
	$(call layout_run,$*,flow/floorplan_$*.tcl,floorplan)

# power grid
build/%/pdn.stamp: flow/pdn_%.tcl flow/settings_%.tcl $(layout_common) build/%/floorplan.def layout-force
	$(layout_stamp)

build/eq_band/pdn.stamp: flow/pin_pieces.tcl

build/%/pdn.def: build/%/pdn.stamp
	$(call layout_run,$*,flow/pdn_$*.tcl,pdn)

# global placement, repair, detailed placement and placed timing
build/%/place.stamp: flow/place.tcl flow/spares.tcl flow/spare_count.tcl flow/report_timing.tcl flow/settings_%.tcl $(layout_common) \
    build/%/pdn.def layout-force
	$(layout_stamp)

build/%/placed.def: build/%/place.stamp
	$(call layout_run,$*,flow/place.tcl,place)

# partition views for the top from the routed partition, one corner a
# session; the slow one also writes the LEF, netlist and parasitics
build/eq_band/views.stamp: flow/views.tcl flow/settings_eq_band.tcl $(layout_common) build/eq_band/final.def layout-force
	$(layout_stamp)

$(layout_views) &: build/eq_band/views.stamp
	mkdir -p build/eq_band/views
	$(foreach corner,SS FF TT,CORNER=$(corner) $(call layout_run,eq_band,flow/views.tcl,views_$(corner)) &&) true

# the partition's abstract with each row of supply pin pieces also whole,
# for the top's own database (scripts/pin_rows.py)
build/eq_band/views/eq_band_grid.lef: build/eq_band/views/eq_band.lef scripts/pin_rows.py
	$(PYTHON) scripts/pin_rows.py $< $@.new > build/eq_band/pin_rows.log 2>&1 \
	  || { cat build/eq_band/pin_rows.log; exit 1; }
	mv $@.new $@

views-eq_band: $(layout_views) build/eq_band/views/eq_band_grid.lef

# hand-off views of the top, the same way
top_views = build/tabla_eq/views/tabla_eq.lef $(foreach corner,SS FF TT,build/tabla_eq/views/tabla_eq_$(corner).lib) \
  build/tabla_eq/views/tabla_eq.v build/tabla_eq/views/tabla_eq.spef

build/tabla_eq/views.stamp: flow/views.tcl flow/settings_tabla_eq.tcl $(layout_common) build/tabla_eq/final.def layout-force
	$(layout_stamp)

$(top_views) &: build/tabla_eq/views.stamp
	mkdir -p build/tabla_eq/views
	$(foreach corner,SS FF TT,CORNER=$(corner) $(call layout_run,tabla_eq,flow/views.tcl,views_$(corner)) &&) true

views-tabla_eq: $(top_views)

# checks and picture of a placed level
build/%/vt_mix.rpt: build/%/placed.def scripts/vt_mix.tcl
	CHECK_LEFS="$(layout_lefs_$*)" CHECK_DEF=$< CHECK_REPORT=$@.new \
	  $(OPENROAD) -no_splash -threads 1 -exit scripts/vt_mix.tcl > build/$*/vt_mix.log 2>&1 \
	  || { cat $@.new; exit 1; }
	mv $@.new $@

# the same for the final routed level, fill and taps left out
build/%/vt_mix_final.rpt: build/%/final.def scripts/vt_mix.tcl
	CHECK_LEFS="$(layout_lefs_$*)" CHECK_DEF=$< CHECK_REPORT=$@.new \
	  $(OPENROAD) -no_splash -threads 1 -exit scripts/vt_mix.tcl > build/$*/vt_mix_final.log 2>&1 \
	  || { cat $@.new; exit 1; }
	mv $@.new $@

build/%/check_floorplan.rpt: build/%/placed.def scripts/check_floorplan.tcl flow/settings_%.tcl \
    signoff/%.limits.toml
	LEVEL=$* PLATFORM_DIR=$(PLATFORM_DIR) CHECK_LEFS="$(layout_lefs_$*)" CHECK_DEF=$< CHECK_REPORT=$@.new \
	  $(OPENROAD) -no_splash -threads 1 -exit scripts/check_floorplan.tcl > build/$*/check_floorplan.log 2>&1 \
	  || { cat $@.new; exit 1; }
	mv $@.new $@

# the same checks on the routed level, where the spare groups are held to
# their plan as built
build/%/check_final.rpt: build/%/final.def scripts/check_floorplan.tcl flow/settings_%.tcl \
    signoff/%.limits.toml
	LEVEL=$* PLATFORM_DIR=$(PLATFORM_DIR) CHECK_LEFS="$(layout_lefs_$*)" CHECK_DEF=$< CHECK_REPORT=$@.new \
	  $(OPENROAD) -no_splash -threads 1 -exit scripts/check_floorplan.tcl > build/$*/check_final.log 2>&1 \
	  || { cat $@.new; exit 1; }
	mv $@.new $@

# The spare checks on two faulty copies of the routed level, one spare
# removed and one spare input left open: each must fail, on its own line.
spare_fault_cell_eq_band := spare_grid_0_nand0
spare_fault_open_eq_band := spare_carrier_1_nor1 B
spare_fault_cell_tabla_eq := spare_channel0_0_nand0
spare_fault_open_tabla_eq := spare_lock_1_nor1 B

build/%/spare_faults.rpt: build/%/final.def scripts/spare_faults.py scripts/check_floorplan.tcl flow/settings_%.tcl
	$(PYTHON) scripts/spare_faults.py --def $< --out build/$*/spare_faults \
	  --cell $(spare_fault_cell_$*) --open "$(spare_fault_open_$*)"
	set -o pipefail; for fault in removed:"spare cells" open:"spare inputs tied"; do \
	  name=$${fault%%:*}; line=$${fault#*:}; \
	  if LEVEL=$* PLATFORM_DIR=$(PLATFORM_DIR) CHECK_LEFS="$(layout_lefs_$*)" CHECK_DEF=build/$*/spare_faults/$$name.def \
	    CHECK_REPORT=build/$*/spare_faults/$$name.rpt $(OPENROAD) -no_splash -threads 1 -exit scripts/check_floorplan.tcl \
	    > build/$*/spare_faults/$$name.log 2>&1; then echo "$$name: the check passed a faulty layout"; exit 1; fi; \
	  grep -q "^FAIL $$line " build/$*/spare_faults/$$name.rpt || { echo "$$name: no FAIL on '$$line'"; cat build/$*/spare_faults/$$name.rpt; exit 1; }; \
	  echo "$$name: $$(grep '^FAIL' build/$*/spare_faults/$$name.rpt | tr -s ' ')"; \
	done | tee $@.new
	mv $@.new $@

build/%/placed.png: build/%/placed.def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(layout_lefs_$*)" PICTURE_DEF=$< PICTURE_PNG=$@ \
	  PICTURE_WIDTH=$(PICTURE_WIDTH) $(OPENROAD) -no_splash -threads 1 -exit scripts/picture.tcl \
	  > build/$*/picture.log 2>&1 || { tail -n 20 build/$*/picture.log; exit 1; }

# the same for the routed level
build/%/final.png: build/%/final.def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(layout_lefs_$*)" PICTURE_DEF=$< PICTURE_PNG=$@ \
	  PICTURE_WIDTH=$(PICTURE_WIDTH) $(OPENROAD) -no_splash -threads 1 -exit scripts/picture.tcl \
	  > build/$*/picture_final.log 2>&1 || { tail -n 20 build/$*/picture_final.log; exit 1; }

.PHONY: views-eq_band views-tabla_eq floorplan-eq_band floorplan-tabla_eq place-eq_band place-tabla_eq early-eq_band early-tabla_eq

floorplan-eq_band floorplan-tabla_eq: floorplan-%: build/%/pdn.def
	@echo "$*: build/$*/floorplan.def build/$*/pdn.def"

place-eq_band place-tabla_eq: place-%: build/%/placed.def build/%/vt_mix.rpt build/%/check_floorplan.rpt build/%/placed.png
	@cat build/$*/placed_timing.rpt build/$*/vt_mix.rpt build/$*/check_floorplan.rpt

early-eq_band early-tabla_eq: early-%: build/%/placed.def signoff/%.toml
	signoff run signoff/$*.toml --early build/$*/placed.def

# Layout from the clock tree to GDS: cts, global and detailed route, ECO,
# fill and final, then the partition's views and the GDS of each level.
layout_stage_common = flow/read_stage.tcl flow/report_stage.tcl flow/spare_count.tcl flow/settings_common.tcl

.PRECIOUS: build/%/cts.stamp build/%/cts.def build/%/groute.stamp build/%/groute.def \
  build/%/route.stamp build/%/route.def build/%/eco.stamp build/%/eco.def build/%/final.stamp \
  build/%/final.def build/%/gds.stamp build/%/final.gds

# clock tree and repair at both corners
build/%/cts.stamp: flow/cts.tcl flow/settings_%.tcl $(layout_stage_common) build/%/placed.def layout-force
	$(layout_stamp)

build/tabla_eq/cts.stamp: flow/clock_trunk.tcl

build/%/cts.def: build/%/cts.stamp
	$(call layout_run,$*,flow/cts.tcl,cts)

# global route, repair on its parasitics, antennas
build/%/groute.stamp: flow/global_route.tcl flow/settings_%.tcl $(layout_stage_common) build/%/cts.def layout-force
	$(layout_stamp)

build/%/groute.def: build/%/groute.stamp
	$(call layout_run,$*,flow/global_route.tcl,groute)

# detailed route and routed timing
build/%/route.stamp: flow/detailed_route.tcl flow/settings_%.tcl $(layout_stage_common) build/%/groute.def layout-force
	$(layout_stamp)

build/%/route.def: build/%/route.stamp
	$(call layout_run,$*,flow/detailed_route.tcl,route)

# ECO round on the routed database: a copy when nothing misses
build/%/eco.stamp: flow/eco_%.tcl flow/eco_repair.tcl flow/settings_%.tcl $(layout_stage_common) \
    build/%/route.def layout-force
	$(layout_stamp)

build/%/eco.def: build/%/eco.stamp
	$(call layout_run,$*,flow/eco_$*.tcl,eco)

# fill, final database, netlist and parasitics
build/%/final.stamp: flow/final.tcl flow/settings_%.tcl $(layout_stage_common) build/%/eco.def layout-force
	$(layout_stamp)

build/%/final.def: build/%/final.stamp
	$(call layout_run,$*,flow/final.tcl,final)

# GDS: the DEF streamed with the platform's layer map, cells and partitions
# merged in by KLayout
KLAYOUT ?= klayout
gds_cells = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds_libraries_eq_band = $(gds_cells)
gds_libraries_tabla_eq = $(gds_cells) build/eq_band/final.gds

build/eq_band/gds.stamp: build/eq_band/final.def scripts/gds_merge.py layout-force
	$(layout_stamp)

build/tabla_eq/gds.stamp: build/tabla_eq/final.def scripts/gds_merge.py build/eq_band/final.gds layout-force
	$(layout_stamp)

build/%/final.gds: build/%/gds.stamp
	$(KLAYOUT) -zz -r scripts/gds_merge.py -rd design=build/$*/final.def -rd out=$@.new \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(layout_lefs_$*)" \
	  -rd gds="$(gds_libraries_$*)" -rd allow_empty='fakeram_*' > build/$*/gds.log 2>&1 \
	  || { tail -n 20 build/$*/gds.log; exit 1; }
	mv $@.new $@

.PHONY: route-eq_band route-tabla_eq final-eq_band final-tabla_eq report-eq_band report-tabla_eq

route-eq_band route-tabla_eq: route-%: build/%/route.def
	@cat build/$*/route_timing.rpt

final-eq_band: build/eq_band/final.gds $(layout_views) build/eq_band/views/eq_band_grid.lef report-eq_band \
  build/eq_band/vt_mix_final.rpt build/eq_band/check_final.rpt
	@cat build/eq_band/check_final.rpt
final-tabla_eq: build/tabla_eq/final.gds report-tabla_eq build/tabla_eq/vt_mix_final.rpt build/tabla_eq/check_final.rpt
	@cat build/tabla_eq/vt_mix_final.rpt build/tabla_eq/check_final.rpt

.PHONY: spare-faults
spare-faults: build/eq_band/spare_faults.rpt build/tabla_eq/spare_faults.rpt

# figures of a level: routed slack at both corners, overflow, router
# markers, area
report-eq_band report-tabla_eq: report-%: build/%/route.def
	@{ echo "$* after detailed route (extracted)"; head -n 4 build/$*/route_timing.rpt; \
	  grep '^Total ' build/$*/groute.log | tail -n 1 | awk '{print "global route overflow, horizontal / vertical / total: " $$5 " / " $$7 " / " $$9}'; \
	  grep 'Number of violations' build/$*/route.log | tail -n 1 | sed 's/.*Number of/detailed route: number of/'; \
	  if [ -f build/$*/final_timing.rpt ]; then echo "$* final"; head -n 4 build/$*/final_timing.rpt; fi; \
	} | tee build/$*/layout_report.txt
