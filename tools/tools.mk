# tool commands
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
SYNTHESIS := gatesyn
EQUIVALENCE := eqcheck
SIMULATOR := poppy
OPENROAD_EXE ?= /usr/local/bin/laypnr
export OPENROAD_EXE

SYNTH_THREADS ?= 4
EQ_THREADS ?= 4
SIM_THREADS ?= 2
export EQ_THREADS

# slow-corner Liberty, as the synthesis script reads it
LIBRARY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
    $(wildcard $(LIBRARY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
    $(LIBRARY_DIR)/fakeram_256x64.lib $(LIBRARY_DIR)/fakeram_256x128.lib

# synthesis: $(1) level, $(2) timing views of its black boxes
define synthesis_rule
$(BUILD)/$(1)/synth/$(1).v: tools/synth.tcl $(BUILD)/stamps/$(1)_synth.sha $(2)
	rm -rf $$(@D)
	mkdir -p $$(@D)
	$(SYNTHESIS) tools/synth.tcl $(1) $$(@D) $(SYNTH_THREADS) $(2) > $$(@D)/synth.log 2>&1 \
	    || { tail -n 30 $$(@D)/synth.log; exit 1; }
	grep -h '^Note: \[\(FLOW-040\|PROOF-001\)\]' $$(@D)/synth.log
endef

# synthesis of the top from release 1.2 on, with the register policy free and the inverting
# AOI and OAI gates of the smallest drives, run in the ECOs' patched copy: $(1) level, $(2)
# timing views
R12_SYNTH_ALLOW_CELLS := AOI*xp*_ASAP7* OAI*xp*_ASAP7*
define r12_synthesis_rule
$(R12)/$(1)/synth/$(1).v: tools/synth.tcl $(ECO)/rtl.sha $(2)
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cd $(ECO_SRC) && SYNTH_REGISTER_POLICY=free SYNTH_ALLOW_CELLS='$(R12_SYNTH_ALLOW_CELLS)' $(SYNTHESIS) $(abspath tools/synth.tcl) \
	    $(1) $$(abspath $$(@D)) $(SYNTH_THREADS) $(abspath $(2)) > $$(abspath $$(@D))/synth.log 2>&1 \
	    || { tail -n 30 $$(abspath $$(@D))/synth.log; exit 1; }
	grep -h '^Note: \[\(FLOW-040\|PROOF-001\)\]' $$(@D)/synth.log
endef

# synthesis of the ECO's patched copy, run in that copy: $(1) level
define eco_synthesis_rule
$(ECO)/$(1)/synth/$(1).v: tools/synth.tcl $(ECO)/rtl.sha
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cd $(ECO_SRC) && $(SYNTHESIS) $(abspath tools/synth.tcl) $(1) $$(abspath $$(@D)) $(SYNTH_THREADS) \
	    > $$(abspath $$(@D))/synth.log 2>&1 || { tail -n 30 $$(abspath $$(@D))/synth.log; exit 1; }
	grep -h '^Note: \[\(FLOW-040\|PROOF-001\)\]' $$(@D)/synth.log
endef

# timing view of the synthesized partition at the slow corner, for the top's synthesis
$(BUILD)/pie_pipe/model/pie_pipe.lib: $(BUILD)/pie_pipe/synth/pie_pipe.v tools/pipe_model.tcl constraints/pie_pipe_view.sdc
	mkdir -p $(@D)
	MODEL_LIBERTY="$(SLOW_LIBERTY)" MODEL_NETLIST=$< MODEL_OUTPUT=$@ \
	    sta -no_init -no_splash -exit tools/pipe_model.tcl > $(@D)/model.log 2>&1 || { tail -n 20 $(@D)/model.log; exit 1; }
	test -s $@

# equivalence of a netlist with the RTL: $(1) level, $(2) netlist, $(3) clocks, $(4) 1 if the netlist holds scan chains
# The checker refuses paths through links and inputs in its own folder, so it runs
# in the real folder with its inputs one level below.
define equivalence_rule
$(BUILD)/$(1)/eq/equivalent: $(2) $(BUILD)/$(1)/synth/$(1).v $(RTL) tools/eqcheck/job.sh tools/eqcheck/drop_outputs.py
	rm -rf $$(@D)
	mkdir -p $$(@D)/in
	$(SYNTHESIS) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBERTY)) $(if $(filter pie_top,$(1)),--blackbox pie_pipe) \
	    $(if $(filter 1,$(4)),--remove-port scan_out) --findings $$(@D)/in/reference.findings \
	    -o $$(@D)/in/reference.v $(RTL) > $$(@D)/reference.log 2>&1 || { cat $$(@D)/reference.log; exit 1; }
	$(if $(filter 1,$(4)),python3 tools/eqcheck/drop_outputs.py $(2) $$(@D)/in/netlist.v scan_out,cp $(2) $$(@D)/in/netlist.v)
	cp -r $(BUILD)/$(1)/synth/hints $$(@D)/in/hints
	sh tools/eqcheck/job.sh $(1) "$(3)" "$(if $(filter 1,$(4)),scan_en: 0)" $$(@D)/in/reference.findings $(SLOW_LIBERTY) > $$(@D)/job.yaml
	cd -P $$(@D) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1 \
	    || { tail -n 5 eqcheck.log; exit 1; }
	grep -h 'Verdict' $$(@D)/eqcheck.log
	touch $$@
endef

# simulator runs of the testbench: $(1) run name
define simulator_rule
$(BUILD)/sim/simulator/$(1).log: $(BENCH_FILES)
	mkdir -p $$(@D)
	$(SIMULATOR) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $$(@D)/cache \
	    --timescale $(BENCH_TIMESCALE) --top $(BENCH_TOP) $(BENCH_FILES) +test=$(1) +period_ns=$(BENCH_PERIOD_NS) > $$@.run 2>&1 \
	    || { tail -n 20 $$@.run; exit 1; }
	$(call bench_passed,$$@.run)
	mv $$@.run $$@
endef
