BUILD := build
ECO := $(BUILD)/eco
R12 := $(BUILD)/r12
ECO_SRC := $(ECO)/src
# the RTL patches of the ECOs, then the testbench's, each applying on those before it
ECO_PATCHES := $(addprefix eco/,ingress_gate.patch context_read.patch core_settle.patch \
    key_load.patch bench_ingress_gate.patch bench_context_read.patch bench_core_response.patch \
    bench_key_reset.patch)
RTL := $(wildcard rtl/*.sv)
PIPE_RTL := $(addprefix rtl/,pie_pipe.sv pie_ingress.sv pie_tracker.sv pie_realign_strip.sv \
    pie_realign_insert.sv pie_realign_rotate.sv pie_guard.sv pie_guard_crc.sv pie_pi_check.sv \
    pie_egress.sv pie_context.sv pie_march.sv pie_clock_gate.sv pie_sram_256x64.sv)

# Content stamps: a stage reruns when the content of its inputs changes, not their dates.
STAMP_pie_pipe_synth := $(PIPE_RTL) $(addprefix constraints/,pie_pipe_func.sdc pie_pipe_ports.sdc pie_drive.sdc)
STAMP_pie_top_synth := $(RTL) $(addprefix constraints/,pie_top_func.sdc pie_top_ports.sdc pie_drive.sdc)
$(BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_$*) | cmp -s - $@ || sha256sum $(STAMP_$*) > $@

# testbench
BENCH_TOP := pie_top_tb
BENCH_FILES := tb/models/pie_sram_stats_pkg.sv $(filter-out %_pkg.sv,$(wildcard tb/models/*.sv)) \
    $(RTL) tb/pie_ref_model.sv tb/pie_tb_pkg.sv tb/pie_top_tb.sv
BENCH_RUNS := full_load partial_load idle descriptor formats splits errors backpressure \
    core_reset apb_reset bist registers
BENCH_PERIOD_NS := 1
BENCH_TIMESCALE := 1ns/1ps

# A run passes when its last line before the simulator's own report (lines that begin
# with a dash) is BENCH PASS and no line reports BENCH FAIL.
bench_passed = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1) \
    || { echo "$(1): the bench did not pass"; exit 1; }

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all synth-pipe synth-top synth-top-r12 eq-pipe eq-top sim sim-simulator sim-verilator

include tools/tools.mk
-include flow/flow.mk
include scripts/checks.mk

all: synth-pipe synth-top

# synthesis
$(eval $(call synthesis_rule,pie_pipe,))
$(eval $(call synthesis_rule,pie_top,$(BUILD)/pie_pipe/model/pie_pipe.lib))
$(eval $(call r12_synthesis_rule,pie_top,$(BUILD)/pie_pipe/model/pie_pipe.lib))
synth-pipe: $(BUILD)/pie_pipe/synth/pie_pipe.v
synth-top: $(BUILD)/pie_top/synth/pie_top.v
synth-top-r12: $(R12)/pie_top/synth/pie_top.v

# functional ECOs of release 1.0: their patches applied to a copy of the RTL, bench and constraints
$(ECO_SRC)/applied: $(ECO_PATCHES) $(RTL) $(wildcard tb/*.sv tb/models/*.sv constraints/*.sdc)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# the content of the copy's RTL and constraints, so that a change of the bench alone leaves
# the ECOs' syntheses and layouts as they are
$(ECO)/rtl.sha: $(ECO_SRC)/applied
	cd $(ECO_SRC) && sha256sum rtl/*.sv constraints/*.sdc | cmp -s - $(abspath $@) \
	    || sha256sum rtl/*.sv constraints/*.sdc > $(abspath $@)

$(eval $(call eco_synthesis_rule,pie_pipe))
.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/applied
eco-synth: $(ECO)/pie_pipe/synth/pie_pipe.v

# equivalence with the RTL of the partition's last netlist in CI, from global placement with the
# scan chains stitched (EQ_PIPE_NETLIST=$(BUILD)/pie_pipe/synth/pie_pipe.v EQ_PIPE_SCAN=0 for synthesis)
EQ_PIPE_NETLIST ?= $(BUILD)/pie_pipe/place/3_3_place_gp.v
EQ_PIPE_SCAN ?= 1
$(BUILD)/pie_pipe/place/3_3_place_gp.v: $(BUILD)/pie_pipe/place/3_3_place_gp.odb ;
$(eval $(call equivalence_rule,pie_pipe,$(EQ_PIPE_NETLIST),clk,$(EQ_PIPE_SCAN)))
eq-pipe: $(BUILD)/pie_pipe/eq/equivalent

# equivalence of the top's synthesized netlist, partitions as black boxes
$(eval $(call equivalence_rule,pie_top,$(BUILD)/pie_top/synth/pie_top.v,clk pclk,0))
eq-top: $(BUILD)/pie_top/eq/equivalent

# testbench runs in the simulator and in Verilator
$(foreach run,$(BENCH_RUNS),$(eval $(call simulator_rule,$(run))))
sim-simulator: $(foreach run,$(BENCH_RUNS),$(BUILD)/sim/simulator/$(run).log)

$(BUILD)/sim/verilator/bench: $(BENCH_FILES)
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -j $(SIM_THREADS) --timescale $(BENCH_TIMESCALE) --Mdir $(@D)/obj \
	    --top-module $(BENCH_TOP) -o $(abspath $@) $(BENCH_FILES) > $(@D)/build.log 2>&1 \
	    || { tail -n 20 $(@D)/build.log; exit 1; }

$(BUILD)/sim/verilator/%.log: $(BUILD)/sim/verilator/bench
	$< +test=$* +period_ns=$(BENCH_PERIOD_NS) > $@.run 2>&1 || { tail -n 20 $@.run; exit 1; }
	$(call bench_passed,$@.run)
	mv $@.run $@

sim-verilator: $(foreach run,$(BENCH_RUNS),$(BUILD)/sim/verilator/$(run).log)

# The same bench on the ECOs' patched copy, with the checker of the APB response registers,
# which reaches inside the design and so stays out of the sign-off command's bench.
ECO_BENCH_FILES := $(addprefix $(ECO_SRC)/,$(BENCH_FILES)) $(ECO_SRC)/tb/pie_response_check.sv
$(ECO)/sim/verilator/bench: $(ECO_SRC)/applied
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -j $(SIM_THREADS) --timescale $(BENCH_TIMESCALE) --Mdir $(@D)/obj \
	    --top-module $(BENCH_TOP) -o $(abspath $@) $(ECO_BENCH_FILES) > $(@D)/build.log 2>&1 \
	    || { tail -n 20 $(@D)/build.log; exit 1; }

$(ECO)/sim/verilator/%.log: $(ECO)/sim/verilator/bench
	$< +test=$* +period_ns=$(BENCH_PERIOD_NS) > $@.run 2>&1 || { tail -n 20 $@.run; exit 1; }
	$(call bench_passed,$@.run)
	mv $@.run $@

.PHONY: eco-sim
eco-sim: $(foreach run,$(BENCH_RUNS),$(ECO)/sim/verilator/$(run).log)
sim: sim-simulator sim-verilator

# every check of a landing
.PHONY: ci
ci:
	bash scripts/ci.sh

# Hand-off views of both levels: the ECO'd partition and the top laid out around it
# (HANDOFF_RELEASE=base gives the layouts of release 1.0).
HANDOFF := $(BUILD)/handoff
HANDOFF_RELEASE ?= r12
HANDOFF_PIPE := $(if $(filter base,$(HANDOFF_RELEASE)),$(BUILD)/pie_pipe,$(ECO)/pie_pipe)
HANDOFF_TOP := $(if $(filter base,$(HANDOFF_RELEASE)),$(BUILD)/pie_top,$(R12)/pie_top)
.PHONY: handoff
handoff: $(HANDOFF_PIPE)/final/pie_pipe.spef $(HANDOFF_PIPE)/views/pie_pipe.lef \
		$(HANDOFF_TOP)/final/pie_top.spef $(HANDOFF_TOP)/views/pie_top.lef
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/pie_pipe $(HANDOFF)/pie_top
	cp $(addprefix $(HANDOFF_PIPE)/final/pie_pipe.,gds v spef) $(HANDOFF_PIPE)/views/pie_pipe.lef \
	    $(addprefix $(HANDOFF_PIPE)/views/pie_pipe_,slow.lib fast.lib typical.lib) \
	    $(wildcard constraints/pie_pipe_*.sdc) constraints/pie_drive.sdc $(HANDOFF)/pie_pipe
	cp $(addprefix $(HANDOFF_TOP)/final/pie_top.,gds v spef) $(HANDOFF_TOP)/views/pie_top.lef \
	    $(addprefix $(HANDOFF_TOP)/views/pie_top_,slow.lib fast.lib typical.lib) \
	    $(wildcard constraints/pie_top_*.sdc) constraints/pie_drive.sdc $(HANDOFF)/pie_top

# The release from a clean checkout: the layouts of release 1.0, the ECO on the partition, the
# top laid out anew around it, the sign-off command on their configurations, and the project's
# checks on their final netlists. The top of release 1.0 is the start of the top's frozen check. The checks that read only layouts and netlists run
# beside the top's sign-off run, and those that read the sign-off reports after it. Every
# level is judged and checked even when one fails, and the target fails if any did.
.PHONY: signoff signoff-base
SIGNOFF_THREADS ?= 8
signoff: handoff $(TOP_FINAL)/pie_top.gds
	status=0; \
	signoff run signoff/pie_pipe_eco.toml -j $(SIGNOFF_THREADS) --record || status=1; \
	$(MAKE) --no-print-directory -k $(CHECKS_LAYOUT) > $(BUILD)/checks_beside_top.log 2>&1 & checks_job=$$!; \
	signoff run signoff/pie_top_r12.toml -j $(SIGNOFF_THREADS) --record || status=1; \
	wait $$checks_job || status=1; \
	cat $(BUILD)/checks_beside_top.log; \
	$(MAKE) --no-print-directory -k $(CHECKS_REPORTS) || status=1; \
	exit $$status

# the base configurations of release 1.0, the start of the ECO
signoff-base:
	$(MAKE) --no-print-directory handoff HANDOFF_RELEASE=base
	status=0; \
	signoff run signoff/pie_pipe.toml -j $(SIGNOFF_THREADS) --record || status=1; \
	signoff run signoff/pie_top.toml -j $(SIGNOFF_THREADS) --record || status=1; \
	$(MAKE) checks CHECK_RELEASE=base || status=1; \
	exit $$status
