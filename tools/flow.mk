# synthesis and equivalence of each level

SYNTH_THREADS ?= 8
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

synth_levels = eq_band tabla_eq

# Slow corner, LVT ahead of SLVT; the first file sets the time unit and the
# SRAM's, in ns, comes last.
synth_lib_dir = $(FLOW_HOME)/platforms/asap7/lib/NLDM
synth_libraries = $(foreach vt,LVT SLVT, \
    $(synth_lib_dir)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(synth_lib_dir)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(synth_lib_dir)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(synth_lib_dir)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(synth_lib_dir)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(synth_lib_dir)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(synth_lib_dir)/fakeram_256x64.lib

synth_comma = ,
synth_yaml_list = [$(subst ' ','$(synth_comma) ',$(patsubst %,'%',$(strip $(1))))]

synth_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

synth_blackboxes_tabla_eq = eq_band
synth_clocks_eq_band = clk
synth_clocks_tabla_eq = clk reg_clk tck
# With several clocks eqcheck's pulse guard is off, and glitches on clocks
# and resets go unchecked there.
synth_control_rule_eq_band = on
synth_control_rule_tabla_eq = off

synth-force:

.PHONY: synth-force $(addprefix synth-,$(synth_levels)) $(addprefix equiv-,$(synth_levels))
.PRECIOUS: build/%/synth.v build/%/syn/inputs.stamp build/%/syn/eqcheck.yaml

$(addprefix synth-,$(synth_levels)): synth-%: build/%/synth.v
$(addprefix equiv-,$(synth_levels)): equiv-%: build/%/syn/eqcheck.pass

# The stamp holds a hash of everything that synthesis reads, and is
# rewritten only when that changes, so a new date alone reruns nothing.
build/%/syn/inputs.stamp: synth-force
	@mkdir -p $(@D)
	@{ $(GATESYN) --version; echo $(synth_libraries) $(synth_blackboxes_$*); \
	  sha256sum $(call synth_files,$*) constraints/$*.func.sdc constraints/$*.common.sdc \
	    /opt/signoff/sdc.tcl tools/synth.tcl; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/%/synth.v: build/%/syn/inputs.stamp
	@rm -f $@
	@echo "synthesis of $* in build/$*/syn"
	@$(GATESYN) tools/synth.tcl -top $* -sdc constraints/$*.func.sdc \
	  -netlist $@ -reports build/$*/syn -threads $(SYNTH_THREADS) \
	  $(addprefix -lib ,$(synth_libraries)) $(addprefix -blackbox ,$(synth_blackboxes_$*)) \
	  $(call synth_files,$*) > build/$*/syn/synth.log 2>&1 \
	  || { grep -v '^safe|' build/$*/syn/synth.log | tail -n 20; exit 1; }
	@grep -h 'FLOW-04[0-2]' build/$*/syn/synth.log
	@cat build/$*/syn/flavours.txt

# eqcheck refuses paths through links and inputs in its working folder, so
# it runs in the real build folder with each level's files below it.
build/%/syn/eqcheck.yaml: tools/eqcheck/job.yaml build/%/synth.v
	@sed -e 's|@LEVEL@|$*|g' \
	  -e "s|@CLOCKS@|$(call synth_yaml_list,$(synth_clocks_$*))|" \
	  -e 's|@CONTROL_RULE@|$(synth_control_rule_$*)|' \
	  -e 's|@THREADS@|$(SYNTH_THREADS)|' \
	  -e "s|@LIBRARIES@|$(call synth_yaml_list,$(synth_libraries))|" \
	  $< > $@

build/%/syn/eqcheck.pass: build/%/syn/eqcheck.yaml build/%/synth.v
	@rm -f $@
	@echo "equivalence of $* in build/$*/syn"
	@cd "$$(cd build && pwd -P)" && $(EQCHECK) --config $*/syn/eqcheck.yaml > $*/syn/eqcheck.out 2>&1 \
	  || { tail -n 5 $*/syn/eqcheck.out; exit 1; }
	@tail -n 1 build/$*/syn/eqcheck.out
	@touch $@

# equivalence of each level's routed netlist with the RTL, in function mode
# The routed netlist also holds RVT cells from repair and the tree.
final_equiv_libraries = $(foreach vt,LVT SLVT RVT, \
    $(synth_lib_dir)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(synth_lib_dir)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(synth_lib_dir)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(synth_lib_dir)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(synth_lib_dir)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(synth_lib_dir)/fakeram_256x64.lib
final_equiv_scan_outputs = scan_out
# The RTL ties each band's scan_in low; with scan_en held at 0 the band
# ignores it, which the band's own check proves, so the copy ties it too.
final_equiv_ties_tabla_eq = --tie-box-input eq_band.scan_in

equiv-force:

.PHONY: equiv-force $(addprefix equiv-final-,$(synth_levels))
.PRECIOUS: build/%/final_equiv/inputs.stamp

$(addprefix equiv-final-,$(synth_levels)): equiv-final-%: build/%/final_equiv/eqcheck.pass

# The routed netlist is read as it stands: no layout stage is rerun from here.
build/%/final_equiv/inputs.stamp: equiv-force
	@mkdir -p $(@D)
	@set -o pipefail; { $(GATESYN) --version; $(EQCHECK) --version; \
	  echo $(final_equiv_libraries) $(synth_libraries) $(synth_blackboxes_$*) $(synth_clocks_$*) \
	    $(synth_control_rule_$*) $(final_equiv_scan_outputs) $(final_equiv_ties_$*); \
	  sha256sum $(call synth_files,$*) build/$*/final.v build/$*/syn/stages/* \
	    tools/eqcheck/final_job.yaml tools/eqcheck/functional_netlist.py; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/%/final_equiv/eqcheck.pass: build/%/final_equiv/inputs.stamp
	@rm -f $@
	@echo "equivalence of the routed $* in build/$*/final_equiv"
	@$(GATESYN) ref --top $* $(addprefix --lib ,$(synth_libraries)) $(addprefix --blackbox ,$(synth_blackboxes_$*)) \
	  $(addprefix --remove-port ,$(final_equiv_scan_outputs)) -o build/$*/final_equiv/ref.v \
	  --findings build/$*/final_equiv/ref.found $(call synth_files,$*) > build/$*/final_equiv/ref.log 2>&1 \
	  || { tail -n 20 build/$*/final_equiv/ref.log; exit 1; }
	@$(PYTHON) tools/eqcheck/functional_netlist.py build/$*/final.v build/$*/final_equiv/final.v --top $* \
	  $(addprefix --remove-output ,$(final_equiv_scan_outputs)) $(final_equiv_ties_$*)
	@sed -e 's|@LEVEL@|$*|g' -e 's|@DIR@|$*/final_equiv|g' \
	  -e "s|@CLOCKS@|$(call synth_yaml_list,$(synth_clocks_$*))|" \
	  -e 's|@CONTROL_RULE@|$(synth_control_rule_$*)|' \
	  -e 's|@THREADS@|$(SYNTH_THREADS)|' \
	  -e "s|@LIBRARIES@|$(call synth_yaml_list,$(final_equiv_libraries))|" \
	  tools/eqcheck/final_job.yaml > build/$*/final_equiv/eqcheck.yaml
	@start=$$(date +%s); \
	cd "$$(cd build && pwd -P)" && $(EQCHECK) --config $*/final_equiv/eqcheck.yaml > $*/final_equiv/eqcheck.out 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -ne 0 ]; then \
	  tail -n 5 $*/final_equiv/eqcheck.out; \
	  echo "equiv-final-$*: FAIL (exit $$status after $$seconds s, log build/$*/final_equiv/eqcheck.out)"; \
	  exit 1; \
	fi; \
	tail -n 1 $*/final_equiv/eqcheck.out; \
	echo "equiv-final-$*: equivalent in $$seconds s"
	@touch $@
