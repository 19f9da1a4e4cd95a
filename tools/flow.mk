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
