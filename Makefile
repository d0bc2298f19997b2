BUILD := build
RTL := $(wildcard rtl/*.sv)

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
.PHONY: all synth-pipe synth-top eq-pipe eq-top sim sim-simulator sim-verilator

include tools/tools.mk
-include flow/flow.mk
include scripts/checks.mk

all: synth-pipe synth-top

# synthesis
$(eval $(call synthesis_rule,pie_pipe,))
$(eval $(call synthesis_rule,pie_top,$(BUILD)/pie_pipe/model/pie_pipe.lib))
synth-pipe: $(BUILD)/pie_pipe/synth/pie_pipe.v
synth-top: $(BUILD)/pie_top/synth/pie_top.v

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
sim: sim-simulator sim-verilator

# every check of a landing
.PHONY: ci
ci:
	bash scripts/ci.sh

# hand-off views of both levels; the top's own LEF and Liberty are not written yet
HANDOFF := $(BUILD)/handoff
.PHONY: handoff
handoff: $(BUILD)/pie_pipe/final/pie_pipe.gds $(BUILD)/pie_pipe/views/pie_pipe.lef $(BUILD)/pie_top/final/pie_top.gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/pie_pipe $(HANDOFF)/pie_top
	cp $(BUILD)/pie_pipe/final/pie_pipe.gds $(BUILD)/pie_pipe/final/pie_pipe.v $(BUILD)/pie_pipe/place/6_final.spef \
	    $(BUILD)/pie_pipe/views/pie_pipe.lef $(BUILD)/pie_pipe/views/pie_pipe_slow.lib $(BUILD)/pie_pipe/views/pie_pipe_fast.lib \
	    $(BUILD)/pie_pipe/views/pie_pipe_typical.lib $(wildcard constraints/pie_pipe_*.sdc) constraints/pie_drive.sdc $(HANDOFF)/pie_pipe
	cp $(BUILD)/pie_top/final/pie_top.gds $(BUILD)/pie_top/final/pie_top.v $(BUILD)/pie_top/place/6_final.spef \
	    $(wildcard constraints/pie_top_*.sdc) constraints/pie_drive.sdc $(HANDOFF)/pie_top
	mv $(HANDOFF)/pie_pipe/6_final.spef $(HANDOFF)/pie_pipe/pie_pipe.spef
	mv $(HANDOFF)/pie_top/6_final.spef $(HANDOFF)/pie_top/pie_top.spef

# every level from a clean checkout to GDS, then the sign-off command and the project's checks
.PHONY: signoff
signoff: handoff
	signoff run signoff/pie_pipe.toml -j 8
	signoff run signoff/pie_top.toml -j 8
	$(MAKE) checks
