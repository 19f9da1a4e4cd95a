# Release 1.3: the second-window unlock as a metal-only ECO of the top, on
# release 1.2's routed top rebuilt from these sources (eco/)

eco_dir := build/eco
eco_src := $(eco_dir)/src
eco_build := $(eco_dir)/build
eco_out := build/tabla_eq_eco
eco_patch := eco/second_window.patch

# The base: release 1.2's routed layouts, by content. ECO_BASE_DEF names
# another top only to show that a wrong base stops here.
ECO_BASE_DEF ?= build/tabla_eq/final.def
eco_base_files = $(ECO_BASE_DEF) build/tabla_eq/final.gds build/eq_band/final.def build/eq_band/final.gds \
  $(layout_views) build/eq_band/views/eq_band_grid.lef

.PHONY: eco-base eco-src eco-synth eco-layout eco-equiv eco-force
eco-force:

eco-base: $(eco_dir)/base.pass

$(eco_dir)/base.pass: $(eco_base_files) eco/base.sha256 scripts/gds_hash.py eco-force
	@mkdir -p $(eco_dir)
	@rm -f $@
	@set -o pipefail; status=0; \
	while read -r expected path; do \
	  case "$$expected" in '#'*|'') continue;; esac; \
	  file=$$path; [ "$$path" = build/tabla_eq/final.def ] && file=$(ECO_BASE_DEF); \
	  case "$$path" in \
	    *.gds) actual=$$($(PYTHON) scripts/gds_hash.py $$file | cut -d' ' -f1);; \
	    *) actual=$$(sha256sum < $$file | cut -d' ' -f1);; \
	  esac || { echo "eco base: cannot hash $$file"; status=1; continue; }; \
	  if [ "$$actual" = "$$expected" ]; then echo "same      $$file"; \
	  else echo "DIFFERENT $$file ($$actual, release 1.2 $$expected)"; status=1; fi; \
	done < eco/base.sha256 | tee $(eco_dir)/base.txt; \
	if grep -q -v '^same ' $(eco_dir)/base.txt; then \
	  echo "eco base: not release 1.2's layout, so the ECO does not run"; exit 1; fi
	@touch $@

# the patched copy: the project's files with eco/'s patch applied, and a
# build folder of its own
eco-src: $(eco_src)/patch.stamp

$(eco_src)/patch.stamp: $(eco_patch) eco-force
	@rm -rf $(eco_src).new
	@mkdir -p $(eco_src).new $(eco_build)
	@git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(eco_src).new
	@patch -p1 -s -d $(eco_src).new < $(eco_patch)
	@ln -s ../build $(eco_src).new/build
	@if [ -d $(eco_src) ] && diff -r -q -x build -x patch.stamp $(eco_src) $(eco_src).new > /dev/null; then \
	  rm -rf $(eco_src).new; \
	else \
	  rm -rf $(eco_src); mv $(eco_src).new $(eco_src); \
	  sha256sum $(eco_patch) > $@; echo "patched copy in $(eco_src)"; \
	fi
	@[ -f $@ ] || sha256sum $(eco_patch) > $@

# sign-off's design file of the copy, paths from the project's root
$(eco_dir)/tabla_eq.json: $(eco_src)/patch.stamp scripts/design_copy.py
	$(PYTHON) scripts/design_copy.py $(eco_src)/designs/tabla_eq.json $(eco_src) $@

eco-synth: $(eco_src)/patch.stamp
	$(MAKE) -C $(eco_src) synth-tabla_eq

# connections on the base's routed database
$(eco_out)/connect.stamp: eco/second_window.tcl flow/read_design.tcl $(eco_dir)/base.pass \
    build/tabla_eq/final.odb build/tabla_eq/scan_chains.rpt layout-force
	$(layout_stamp)

$(eco_out)/connected.odb: $(eco_out)/connect.stamp
	@mkdir -p $(eco_out)
	ECO_BASE=build/tabla_eq/final.odb ECO_CHAINS=build/tabla_eq/scan_chains.rpt ECO_OUT=$(eco_out) \
	  $(LAYPNR) -threads $(LAYOUT_THREADS) -exit eco/second_window.tcl > $(eco_out)/connect.log 2>&1 \
	  || { tail -n 30 $(eco_out)/connect.log; exit 1; }

# The ECO's nets routed with every other wire held, in M2 and M3: the base
# nets' vias onto lost pins are cut, the router runs in a scratch session,
# and its wiring is spliced into the DEF, which becomes the database.
ECO_LAYERS ?= M2-M3
$(eco_out)/route.stamp: eco/route_changed.tcl eco/splice_def.py eco/routed_database.tcl flow/settings_tabla_eq.tcl \
    $(eco_out)/connected.odb layout-force
	$(layout_stamp)

$(eco_out)/routed.odb: $(eco_out)/route.stamp
	$(PYTHON) eco/splice_def.py cut --connected $(eco_out)/connected.def --request $(eco_out)/route_request.txt \
	  --lefs "$(layout_lefs_tabla_eq)" --whole $(eco_out)/whole.txt --out $(eco_out)/cut.def > $(eco_out)/cut.log 2>&1 \
	  || { tail -n 20 $(eco_out)/cut.log; exit 1; }
	ECO_OUT=$(eco_out) PLATFORM_DIR=$(PLATFORM_DIR) LEFS="$(layout_lefs_tabla_eq)" ECO_LAYERS=$(ECO_LAYERS) \
	  THREADS=$(LAYOUT_THREADS) $(LAYPNR) -threads $(LAYOUT_THREADS) -exit eco/route_changed.tcl > $(eco_out)/route.log 2>&1 \
	  || { grep -e '^marker' -e rror $(eco_out)/route.log | tail -n 20; exit 1; }
	$(PYTHON) eco/splice_def.py splice --connected $(eco_out)/cut.def --routed $(eco_out)/routed_scratch.def \
	  --request $(eco_out)/route_request.txt --whole $(eco_out)/whole.txt --lefs "$(layout_lefs_tabla_eq)" \
	  --out $(eco_out)/routed.def > $(eco_out)/splice.log 2>&1 || { tail -n 20 $(eco_out)/splice.log; exit 1; }
	ECO_OUT=$(eco_out) LEFS="$(layout_lefs_tabla_eq)" $(LAYPNR) -threads 1 -exit eco/routed_database.tcl \
	  > $(eco_out)/routed_database.log 2>&1 || { tail -n 20 $(eco_out)/routed_database.log; exit 1; }
	@grep -h -e 'markers on' -e 'nets routed' $(eco_out)/route.log; tail -n 1 $(eco_out)/cut.log; tail -n 1 $(eco_out)/splice.log

# database, netlist, parasitics and timing of the ECO'd top
$(eco_out)/final.stamp: eco/finish.tcl flow/read_stage.tcl flow/settings_tabla_eq.tcl flow/settings_common.tcl \
    $(eco_out)/routed.odb layout-force
	$(layout_stamp)

$(eco_out)/final.def: $(eco_out)/final.stamp
	LEVEL=tabla_eq THREADS=$(LAYOUT_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SDC=constraints/tabla_eq.func.sdc \
	  ECO_ROUTED_ODB=$(eco_out)/routed.odb ECO_OUT=$(eco_out) \
	  $(LAYPNR) -threads $(LAYOUT_THREADS) -exit eco/finish.tcl > $(eco_out)/final.log 2>&1 \
	  || { tail -n 30 $(eco_out)/final.log; exit 1; }

$(eco_out)/gds.stamp: $(eco_out)/final.def scripts/gds_merge.py build/eq_band/final.gds layout-force
	$(layout_stamp)

$(eco_out)/final.gds: $(eco_out)/gds.stamp
	$(KLAYOUT) -zz -r scripts/gds_merge.py -rd design=$(eco_out)/final.def -rd out=$@.new \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(layout_lefs_tabla_eq)" \
	  -rd gds="$(gds_libraries_tabla_eq)" -rd allow_empty='fakeram_*' > $(eco_out)/gds.log 2>&1 \
	  || { tail -n 20 $(eco_out)/gds.log; exit 1; }
	mv $@.new $@

$(eco_out)/final.v $(eco_out)/final.spef $(eco_out)/final.odb $(eco_out)/scan_chains.rpt $(eco_out)/spare_use.csv: \
  $(eco_out)/final.def

eco-layout: $(eco_out)/final.gds $(eco_out)/check_final.rpt
	@cat $(eco_out)/final_timing.rpt $(eco_out)/check_final.rpt

# the floorplan and spare checks on the ECO'd top, used spares from its list
$(eco_out)/check_final.rpt: $(eco_out)/final.def scripts/check_floorplan.tcl flow/settings_tabla_eq.tcl \
    signoff/tabla_eq.limits.toml
	LEVEL=tabla_eq PLATFORM_DIR=$(PLATFORM_DIR) CHECK_LEFS="$(layout_lefs_tabla_eq)" CHECK_DEF=$< \
	  CHECK_SPARES_USED=$(eco_out)/spare_use.csv CHECK_REPORT=$@.new \
	  $(OPENROAD) -no_splash -threads 1 -exit scripts/check_floorplan.tcl > $(eco_out)/check_final.log 2>&1 \
	  || { cat $@.new; exit 1; }
	mv $@.new $@

# equivalence of the ECO'd netlist with the patched RTL, in the copy, with
# each used spare flop named after its register for the proof
eco-equiv: $(eco_out)/final.def eco-synth
	mkdir -p $(eco_build)/tabla_eq
	cp $(eco_out)/final.v $(eco_build)/tabla_eq/final.v
	cp $(eco_out)/spare_use.csv $(eco_build)/tabla_eq/spare_use.csv
	$(MAKE) -C $(eco_src) equiv-final-tabla_eq FINAL_EQUIV_RENAME=build/tabla_eq/spare_use.csv

# The spare checks on two faulty copies of the ECO'd top, with spares that
# the fix leaves alone: each must still fail on its own line. The base's
# open input (spare_lock_1_nor1) is the fix's inverter, so the ECO opens an
# exclusive OR of the same group instead.
eco_fault_cell := spare_channel0_0_nand0
eco_fault_open := spare_lock_1_xor0 B

$(eco_out)/spare_faults.rpt: $(eco_out)/final.def scripts/spare_faults.py scripts/check_floorplan.tcl flow/settings_tabla_eq.tcl
	@for cell in $(eco_fault_cell) $(firstword $(eco_fault_open)); do \
	  if grep -q "^$$cell," $(eco_out)/spare_use.csv; then echo "$$cell is used by the fix: pick another fault"; exit 1; fi; \
	done
	$(PYTHON) scripts/spare_faults.py --def $< --out $(eco_out)/spare_faults \
	  --cell $(eco_fault_cell) --open "$(eco_fault_open)"
	set -o pipefail; for fault in removed:"spare cells" open:"spare inputs tied"; do \
	  name=$${fault%%:*}; line=$${fault#*:}; \
	  if LEVEL=tabla_eq PLATFORM_DIR=$(PLATFORM_DIR) CHECK_LEFS="$(layout_lefs_tabla_eq)" \
	    CHECK_DEF=$(eco_out)/spare_faults/$$name.def CHECK_SPARES_USED=$(eco_out)/spare_use.csv \
	    CHECK_REPORT=$(eco_out)/spare_faults/$$name.rpt $(OPENROAD) -no_splash -threads 1 -exit scripts/check_floorplan.tcl \
	    > $(eco_out)/spare_faults/$$name.log 2>&1; then echo "$$name: the check passed a faulty layout"; exit 1; fi; \
	  grep -q "^FAIL $$line " $(eco_out)/spare_faults/$$name.rpt || { echo "$$name: no FAIL on '$$line'"; cat $(eco_out)/spare_faults/$$name.rpt; exit 1; }; \
	  echo "$$name: $$(grep '^FAIL' $(eco_out)/spare_faults/$$name.rpt | tr -s ' ')"; \
	done | tee $@.new
	mv $@.new $@

.PHONY: eco-spare-faults
eco-spare-faults: $(eco_out)/spare_faults.rpt

# hand-off views of the ECO'd top, one corner a session
eco_views = $(eco_out)/views/tabla_eq.lef $(foreach corner,SS FF TT,$(eco_out)/views/tabla_eq_$(corner).lib) \
  $(eco_out)/views/tabla_eq.v $(eco_out)/views/tabla_eq.spef

$(eco_out)/views.stamp: eco/views.tcl flow/read_design.tcl flow/settings_tabla_eq.tcl $(eco_out)/final.def layout-force
	$(layout_stamp)

$(eco_views) &: $(eco_out)/views.stamp
	mkdir -p $(eco_out)/views
	$(foreach corner,SS FF TT,CORNER=$(corner) LEVEL=tabla_eq THREADS=$(LAYOUT_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SDC=constraints/tabla_eq.func.sdc ECO_OUT=$(eco_out) $(LAYPNR) -threads $(LAYOUT_THREADS) -exit eco/views.tcl \
	  > $(eco_out)/views_$(corner).log 2>&1 || { tail -n 30 $(eco_out)/views_$(corner).log; exit 1; } &&) true

.PHONY: eco-views
eco-views: $(eco_views)

# the top's other views and checks on the ECO'd top
layout_lefs_tabla_eq_eco = $(layout_lefs_tabla_eq)

.PHONY: eco-flat-timing eco-xprop-rtl handoff-since-1.2
eco-flat-timing: $(eco_out)/final.def
	$(MAKE) flat-timing FLAT_TOP=$(eco_out)

# the four-state reset run of the patched RTL, in the copy
eco-xprop-rtl: $(eco_src)/patch.stamp
	$(MAKE) -C $(eco_src) xprop

# the west block with the ECO's nets and the spares it uses
$(eco_out)/west.png: $(eco_out)/final.def scripts/eco_picture.py scripts/ir_map.py
	$(PYTHON) scripts/eco_picture.py --def $< --base build/tabla_eq/final.def --lefs "$(layout_lefs_tabla_eq)" \
	  --spares $(eco_out)/spare_use.csv --request $(eco_out)/route_request.txt --box "0 0 48 28" --width 1400 \
	  --png $@ > $(eco_out)/west.txt
	cat $(eco_out)/west.txt

# Hand-off files against release 1.2's: the base's hand-off, written from
# the rebuilt 1.2 top that the hash check holds to r16, by sha256, GDS by its
# date-free hash. This fails only where a file of 1.2's is missing.
eco_handoff_base := $(eco_dir)/handoff_1.2

handoff-since-1.2: $(eco_dir)/base.pass
	$(MAKE) handoff HANDOFF_TOP=build/tabla_eq HANDOFF_DIR=$(eco_handoff_base) > $(eco_dir)/handoff_1.2.log 2>&1 \
	  || { tail -n 20 $(eco_dir)/handoff_1.2.log; exit 1; }
	status=0; \
	for name in $$( { ls $(eco_handoff_base); ls $(handoff_dir); } | grep -v -e '\.log$$' -e '\.stamp$$' | sort -u ); do \
	  if [ ! -f $(eco_handoff_base)/$$name ]; then echo "new             $$name"; \
	  elif [ ! -f $(handoff_dir)/$$name ]; then echo "missing here    $$name"; status=1; \
	  else \
	    case $$name in \
	      *.gds) before=$$($(PYTHON) scripts/gds_hash.py $(eco_handoff_base)/$$name | cut -d' ' -f1); \
	        after=$$($(PYTHON) scripts/gds_hash.py $(handoff_dir)/$$name | cut -d' ' -f1);; \
	      *) before=$$(sha256sum < $(eco_handoff_base)/$$name); after=$$(sha256sum < $(handoff_dir)/$$name);; \
	    esac; \
	    if [ -n "$$before" ] && [ "$$before" = "$$after" ]; then echo "same            $$name"; \
	    else echo "changed         $$name"; fi; \
	  fi; \
	done > build/handoff_since_1.2.txt; \
	cat build/handoff_since_1.2.txt; \
	exit $$status

# The T3 cases on release 1.2's lock unit: the patched bench with the base's
# rtl/eq_lock.sv must fail both, on their own lines.
eco_old_rtl := $(eco_dir)/src_1.2

.PHONY: eco-t3-on-1.2
eco-t3-on-1.2: $(eco_src)/patch.stamp
	rm -rf $(eco_old_rtl)
	mkdir -p $(eco_old_rtl)
	cd $(eco_src) && tar --exclude=./build -cf - . | tar -xf - -C $(abspath $(eco_old_rtl))
	cp rtl/eq_lock.sv $(eco_old_rtl)/rtl/eq_lock.sv
	@status=0; for run in t3step t3rise; do \
	  if $(MAKE) -s -C $(eco_old_rtl) -f tb/bench.mk run RUN=+test=$$run BENCH_DIR=bench_1.2 > $(eco_old_rtl)/$$run.out 2>&1; then \
	    echo "eco-t3-on-1.2: $$run passed on release 1.2's lock unit"; status=1; \
	  else grep -h '^FAIL' $(eco_old_rtl)/$$run.out; fi; \
	done; exit $$status
