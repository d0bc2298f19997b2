include tools/checks.mk

CHECK_DIR := $(BUILD)/checks
CHECK_SCRIPTS := scripts

# Inputs: the release's final views (CHECK_RELEASE=r12, the default: the ECO'd partition and
# the top laid out around it) or those of the base layouts of release 1.0 (CHECK_RELEASE=base),
# whose placed views stand in before routing.
CHECK_RELEASE ?= r12
ifeq ($(CHECK_RELEASE),base)
CHECK_PIPE_DIR := $(BUILD)/pie_pipe
CHECK_TOP_DIR := $(BUILD)/pie_top
CHECK_PIPE_SIGNOFF := $(BUILD)/signoff/pie_pipe
CHECK_TOP_SIGNOFF := $(BUILD)/signoff/pie_top
CHECK_RTL := rtl
CHECK_BENCH := $(BUILD)/sim/verilator/bench
else
CHECK_PIPE_DIR := $(ECO)/pie_pipe
CHECK_TOP_DIR := $(R12)/pie_top
CHECK_PIPE_SIGNOFF := $(BUILD)/signoff/pie_pipe-eco
CHECK_TOP_SIGNOFF := $(BUILD)/signoff/pie_top-r12
CHECK_RTL := $(ECO_SRC)/rtl
CHECK_BENCH := $(ECO)/sim/verilator/bench
endif
check_view = $(firstword $(wildcard $(CHECK_$(1)_DIR)/final/$(2).$(3)) $(CHECK_$(1)_DIR)/place/3_place.$(3))
CHECK_PIPE_NETLIST ?= $(call check_view,PIPE,pie_pipe,v)
CHECK_PIPE_DEF ?= $(call check_view,PIPE,pie_pipe,def)
CHECK_PIPE_SPEF ?= $(wildcard $(CHECK_PIPE_DIR)/final/pie_pipe.spef)
CHECK_TOP_NETLIST ?= $(call check_view,TOP,pie_top,v)
CHECK_TOP_DEF ?= $(call check_view,TOP,pie_top,def)
CHECK_TOP_SPEF ?= $(wildcard $(CHECK_TOP_DIR)/final/pie_top.spef)
CHECK_PIPE_LEF ?= $(CHECK_PIPE_DIR)/views/pie_pipe.lef
CHECK_PIPE_TYPICAL ?= $(CHECK_PIPE_DIR)/views/pie_pipe_typical.lib
CHECK_PIPE_REPORT ?= $(CHECK_PIPE_SIGNOFF)/report.json
CHECK_TOP_REPORT ?= $(CHECK_TOP_SIGNOFF)/report.json
CHECK_UTILIZATION_BAND ?= $(or $(PIPE_UTILIZATION_BAND),53 59)

# check_log NAME COMMAND: the output goes to the terminal and to NAME.log
define check_log
mkdir -p $(CHECK_DIR)
$(2) > $(CHECK_DIR)/$(1).log 2>&1; status=$$?; cat $(CHECK_DIR)/$(1).log; exit $$status
endef

# bad_case NAME COMMAND PATTERN: the command must fail, and for the reason that PATTERN shows
define bad_case
mkdir -p $(CHECK_DIR)/bad
! { $(2); } > $(CHECK_DIR)/bad/$(1).log 2>&1 || { cat $(CHECK_DIR)/bad/$(1).log; echo "$(1): the bad case passed"; exit 1; }
grep -E '$(3)' $(CHECK_DIR)/bad/$(1).log || { cat $(CHECK_DIR)/bad/$(1).log; echo "$(1): the bad case failed for another reason"; exit 1; }
endef

.PHONY: checks checks-bad check-scan-pipe check-scan-top check-scan-bad check-xcheck check-xcheck-netlist \
    check-xcheck-bad check-bist-pipe check-bist-top check-bist-bad check-cells check-cells-bad check-channels \
    check-channels-bad check-sram check-sram-bad check-power check-power-bad check-ir check-ir-bad check-ir-map \
    check-ir-map-bad flat-timing flat-timing-bad check-gates check-gates-rtl check-gates-bad check-response \
    check-response-bad check-key-load-bad

# the checks of layouts and netlists, and those that read the sign-off runs' reports
CHECKS_LAYOUT := check-scan-pipe check-scan-top check-xcheck check-xcheck-netlist check-bist-pipe check-bist-top \
    check-gates check-cells check-channels check-sram check-power flat-timing check-response
CHECKS_REPORTS := check-ir check-ir-map
checks: $(CHECKS_LAYOUT) $(CHECKS_REPORTS)
checks-bad: check-scan-bad check-xcheck-bad check-bist-bad check-gates-bad check-cells-bad check-channels-bad check-sram-bad \
    check-power-bad check-ir-bad check-ir-map-bad flat-timing-bad check-response-bad check-key-load-bad

# scan shift through every chain
check-scan-pipe: $(CHECK_MODELS)
	$(call check_log,scan_pipe,python3 $(CHECK_SCRIPTS)/scan_flush.py pie_pipe $(CHECK_PIPE_NETLIST) \
	    --models $(CHECK_MODELS) --work $(CHECK_DIR)/scan_pipe --simulate '$(CHECK_SIMULATE)')

check-scan-top: $(CHECK_MODELS)
	$(call check_log,scan_top,python3 $(CHECK_SCRIPTS)/scan_flush.py pie_top $(CHECK_TOP_NETLIST) \
	    --block $(CHECK_PIPE_NETLIST) --models $(CHECK_MODELS) --work $(CHECK_DIR)/scan_top --simulate '$(CHECK_SIMULATE)')

# one scan flop whose enable is tied off
check-scan-bad: $(CHECK_MODELS)
	mkdir -p $(CHECK_DIR)/bad/scan
	sed -f tests/cases/pie_pipe_scan_enable_cut.sed $(CHECK_PIPE_NETLIST) > $(CHECK_DIR)/bad/scan/pie_pipe.v
	! cmp -s $(CHECK_PIPE_NETLIST) $(CHECK_DIR)/bad/scan/pie_pipe.v
	$(call bad_case,scan,python3 $(CHECK_SCRIPTS)/scan_flush.py pie_pipe $(CHECK_DIR)/bad/scan/pie_pipe.v \
	    --models $(CHECK_MODELS) --work $(CHECK_DIR)/bad/scan --simulate '$(CHECK_SIMULATE)',[1-9][0-9]* wrong)

# control outputs known after each reset alone and mid-traffic, four states
check-xcheck: $(ECO_SRC)/applied
	$(call check_log,xcheck_rtl,python3 $(CHECK_SCRIPTS)/xcheck.py --rtl $(CHECK_RTL) --work $(CHECK_DIR)/xcheck_rtl \
	    --simulate '$(CHECK_SIMULATE)')

check-xcheck-netlist: $(CHECK_MODELS)
	$(call check_log,xcheck_netlist,python3 $(CHECK_SCRIPTS)/xcheck.py --netlist $(CHECK_TOP_NETLIST) \
	    --block $(CHECK_PIPE_NETLIST) --models $(CHECK_MODELS) --work $(CHECK_DIR)/xcheck_netlist \
	    --simulate '$(CHECK_SIMULATE)')

# the output slices' valid bit without its reset
check-xcheck-bad:
	rm -rf $(CHECK_DIR)/bad/xcheck && mkdir -p $(CHECK_DIR)/bad/xcheck/rtl
	cp rtl/*.sv $(CHECK_DIR)/bad/xcheck/rtl
	sed -f tests/cases/pie_axis_slice_lost_reset.sed rtl/pie_axis_slice.sv > $(CHECK_DIR)/bad/xcheck/rtl/pie_axis_slice.sv
	$(call bad_case,xcheck,python3 $(CHECK_SCRIPTS)/xcheck.py --rtl $(CHECK_DIR)/bad/xcheck/rtl \
	    --work $(CHECK_DIR)/bad/xcheck --simulate '$(CHECK_SIMULATE)',tvalid=x)

# march BIST of every SRAM, at the partition's bist ports and at the top over APB
# words start random, so that the zero check sees a word that BIST leaves unwritten
CHECK_VERILATE = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    -j $(CHECK_THREADS) --timescale $(BENCH_TIMESCALE) --Mdir {work}/obj --top-module {top} -o {work}/bench -f {files}

check-bist-pipe: $(CHECK_MODELS)
	$(call check_log,bist_pipe,python3 $(CHECK_SCRIPTS)/bist_sim.py pie_pipe $(CHECK_PIPE_NETLIST) \
	    --models $(CHECK_MODELS) --work $(CHECK_DIR)/bist_pipe --build '$(CHECK_VERILATE)')

check-bist-top: $(CHECK_MODELS)
	$(call check_log,bist_top,python3 $(CHECK_SCRIPTS)/bist_sim.py pie_top $(CHECK_TOP_NETLIST) \
	    --block $(CHECK_PIPE_NETLIST) --models $(CHECK_MODELS) --work $(CHECK_DIR)/bist_top --build '$(CHECK_VERILATE)')

# one data input of a context SRAM stuck at one, alone and under the top
# address bit 7 of the other context SRAM, and of the transmit key copy at the top, tied low,
# so that the upper half of each is never written
check-bist-bad: $(CHECK_MODELS)
	mkdir -p $(CHECK_DIR)/bad/bist
	sed -f tests/cases/pie_pipe_sram_bit_stuck.sed $(CHECK_PIPE_NETLIST) > $(CHECK_DIR)/bad/bist/pie_pipe.v
	! cmp -s $(CHECK_PIPE_NETLIST) $(CHECK_DIR)/bad/bist/pie_pipe.v
	$(call bad_case,bist_pipe,python3 $(CHECK_SCRIPTS)/bist_sim.py pie_pipe $(CHECK_DIR)/bad/bist/pie_pipe.v \
	    --models $(CHECK_MODELS) --work $(CHECK_DIR)/bad/bist/pipe --build '$(CHECK_VERILATE)',bist_fail 01)
	grep -q 'u_ram_lo.u_ram holds 256 nonzero words' $(CHECK_DIR)/bad/bist_pipe.log
	sed -f tests/cases/pie_pipe_sram_address_stuck.sed $(CHECK_PIPE_NETLIST) > $(CHECK_DIR)/bad/bist/pie_pipe_address.v
	! cmp -s $(CHECK_PIPE_NETLIST) $(CHECK_DIR)/bad/bist/pie_pipe_address.v
	$(call bad_case,bist_pipe_address,python3 $(CHECK_SCRIPTS)/bist_sim.py pie_pipe \
	    $(CHECK_DIR)/bad/bist/pie_pipe_address.v --models $(CHECK_MODELS) --work $(CHECK_DIR)/bad/bist/pipe_address \
	    --build '$(CHECK_VERILATE)',bist_fail 10)
	grep -q 'u_ram_hi.u_ram holds [1-9][0-9]* nonzero words' $(CHECK_DIR)/bad/bist_pipe_address.log
	sed -f tests/cases/pie_top_key_address_stuck.sed $(CHECK_TOP_NETLIST) > $(CHECK_DIR)/bad/bist/pie_top.v
	! cmp -s $(CHECK_TOP_NETLIST) $(CHECK_DIR)/bad/bist/pie_top.v
	$(call bad_case,bist_top,python3 $(CHECK_SCRIPTS)/bist_sim.py pie_top $(CHECK_DIR)/bad/bist/pie_top.v \
	    --block $(CHECK_DIR)/bad/bist/pie_pipe.v --models $(CHECK_MODELS) --work $(CHECK_DIR)/bad/bist/top \
	    --build '$(CHECK_VERILATE)',BIST_STATUS [0-9a-f]+ without the pass bit)
	grep -q 'BIST_FAIL 00025555' $(CHECK_DIR)/bad/bist_top.log
	grep -q 'u_key_table.u_copy_tx.u_ram holds [1-9][0-9]* nonzero words' $(CHECK_DIR)/bad/bist_top.log

# unit clock gates shut in idle cycles of enabled pipes with the root gates held open, after
# reset and after one packet per pipe
check-gates: $(CHECK_MODELS)
	$(call check_log,gates,python3 $(CHECK_SCRIPTS)/unit_gates.py --netlist $(CHECK_TOP_NETLIST) \
	    --block $(CHECK_PIPE_NETLIST) --models $(CHECK_MODELS) --work $(CHECK_DIR)/gates --simulate '$(CHECK_SIMULATE)')

check-gates-rtl: $(ECO_SRC)/applied
	$(call check_log,gates_rtl,python3 $(CHECK_SCRIPTS)/unit_gates.py --rtl $(CHECK_RTL) \
	    --work $(CHECK_DIR)/gates_rtl --simulate '$(CHECK_SIMULATE)')

# release 1.0, whose ingress gate counts in_tready and so runs in every idle cycle
check-gates-bad: $(CHECK_MODELS)
	$(call bad_case,gates_rtl,python3 $(CHECK_SCRIPTS)/unit_gates.py --rtl rtl --work $(CHECK_DIR)/bad/gates_rtl \
	    --simulate '$(CHECK_SIMULATE)',running in idle cycles: u_gate_ingress in 8 pipes$$)
	$(call bad_case,gates,python3 $(CHECK_SCRIPTS)/unit_gates.py --netlist $(BUILD)/pie_top/final/pie_top.v \
	    --block $(BUILD)/pie_pipe/final/pie_pipe.v --models $(CHECK_MODELS) --work $(CHECK_DIR)/bad/gates \
	    --simulate '$(CHECK_SIMULATE)',running in idle cycles: u_gate_ingress in 8 pipes$$)

# SLVT share and flops behind a clock gate, for the chip
check-cells:
	$(call check_log,cells,python3 $(CHECK_SCRIPTS)/check_cells.py --partition $(CHECK_PIPE_NETLIST) \
	    --top $(CHECK_TOP_NETLIST))

check-cells-bad:
	$(call bad_case,cells,python3 $(CHECK_SCRIPTS)/check_cells.py --partition tests/cases/pie_pipe_slvt_ungated.v,SLVT is .* above)
	grep -q 'behind a clock gate, below' $(CHECK_DIR)/bad/cells.log

# channels between partitions and the partition's utilization
check-channels:
	$(call check_log,channels,python3 $(CHECK_SCRIPTS)/check_channels.py --top-def $(CHECK_TOP_DEF) \
	    --top-config flow/pie_top/config.mk --partition-lef $(CHECK_PIPE_LEF) --partition-def $(CHECK_PIPE_DEF) \
	    --partition-config flow/pie_pipe/config.mk --utilization-band $(CHECK_UTILIZATION_BAND))

check-channels-bad:
	$(call bad_case,channels,python3 $(CHECK_SCRIPTS)/check_channels.py --top-def tests/cases/pie_top_bad_channels.def \
	    --top-config flow/pie_top/config.mk --partition-lef tests/cases/pie_pipe_outline.lef \
	    --partition-def tests/cases/pie_pipe_bad_floorplan.def --partition-config flow/pie_pipe/config.mk,um wide)
	grep -q 'holds 1 cells' $(CHECK_DIR)/bad/channels.log

# SRAM enable cycles against access cycles in the power workloads
check-sram: $(CHECK_BENCH)
	$(call check_log,sram,python3 $(CHECK_SCRIPTS)/sram_enables.py --bench $< --work $(CHECK_DIR)/sram)

check-sram-bad:
	$(call bad_case,sram,python3 $(CHECK_SCRIPTS)/sram_enables.py --log idle=tests/cases/sram_enables_idle_bad.log \
	    --workloads idle,enabled 2 cycles for 0 accesses)

# The APB response registers stay unchanged for a pclk period before the APB side loads them,
# in the core_reset run with short core resets swept across core-register reads, on the
# patched RTL and bench with the response checker.
check-response: $(ECO)/sim/verilator/bench
	mkdir -p $(CHECK_DIR)
	$< +test=core_reset +period_ns=$(BENCH_PERIOD_NS) > $(CHECK_DIR)/response.log 2>&1 \
	    || { tail -n 20 $(CHECK_DIR)/response.log; exit 1; }
	$(call bench_passed,$(CHECK_DIR)/response.log)
	echo "check-response: core_reset with the response checker: pass"

# the core registers of release 1.0, which answer a stale request right after a short core reset
RESPONSE_BAD := $(CHECK_DIR)/bad/response
check-response-bad: $(ECO_SRC)/applied
	rm -rf $(RESPONSE_BAD) && mkdir -p $(RESPONSE_BAD)
	! cmp -s rtl/pie_core_regs.sv $(ECO_SRC)/rtl/pie_core_regs.sv
	verilator --binary --timing -Wno-fatal -j $(CHECK_THREADS) --timescale $(BENCH_TIMESCALE) --Mdir $(RESPONSE_BAD)/obj \
	    --top-module $(BENCH_TOP) -o $(abspath $(RESPONSE_BAD))/bench \
	    $(subst $(ECO_SRC)/rtl/pie_core_regs.sv,rtl/pie_core_regs.sv,$(ECO_BENCH_FILES)) > $(RESPONSE_BAD)/build.log 2>&1 \
	    || { tail -n 20 $(RESPONSE_BAD)/build.log; exit 1; }
	$(call bad_case,response,$(RESPONSE_BAD)/bench +test=core_reset +period_ns=$(BENCH_PERIOD_NS) > $(RESPONSE_BAD)/run.log 2>&1; \
	    cat $(RESPONSE_BAD)/run.log; ! grep -q 'BENCH FAIL' $(RESPONSE_BAD)/run.log,BENCH FAIL: apb response changed at)

# The core registers of release 1.3, which read KEY_DATA when the key write executes, up to 31 cycles
# after the request rose. The apb_reset run's key writes cut by an APB reset must find a cleared entry.
KEY_LOAD_BAD := $(CHECK_DIR)/bad/key_load
check-key-load-bad: $(ECO_SRC)/applied
	rm -rf $(KEY_LOAD_BAD) && mkdir -p $(KEY_LOAD_BAD)
	patch -R -s -o - $(ECO_SRC)/rtl/pie_core_regs.sv < eco/key_load.patch > $(KEY_LOAD_BAD)/pie_core_regs.sv
	verilator --binary --timing -Wno-fatal -j $(CHECK_THREADS) --timescale $(BENCH_TIMESCALE) --Mdir $(KEY_LOAD_BAD)/obj \
	    --top-module $(BENCH_TOP) -o $(abspath $(KEY_LOAD_BAD))/bench \
	    $(subst $(ECO_SRC)/rtl/pie_core_regs.sv,$(KEY_LOAD_BAD)/pie_core_regs.sv,$(ECO_BENCH_FILES)) > $(KEY_LOAD_BAD)/build.log 2>&1 \
	    || { tail -n 20 $(KEY_LOAD_BAD)/build.log; exit 1; }
	$(call bad_case,key_load,$(KEY_LOAD_BAD)/bench +test=apb_reset +period_ns=$(BENCH_PERIOD_NS) > $(KEY_LOAD_BAD)/run.log 2>&1; \
	    cat $(KEY_LOAD_BAD)/run.log; grep -v '^- ' $(KEY_LOAD_BAD)/run.log | tail -n 1 | grep -qx 'BENCH PASS' \
	    && ! grep -q 'BENCH FAIL' $(KEY_LOAD_BAD)/run.log,key 5 written with an apb reset across it)

# power of the workloads by level, from the activity of each layout's own netlist, SRAMs apart
check-power: $(CHECK_MODELS)
	$(call check_log,power,python3 $(CHECK_SCRIPTS)/power.py --pipe-netlist $(basename $(CHECK_PIPE_DEF)).v \
	    --pipe-db $(CHECK_PIPE_DEF) $(if $(CHECK_PIPE_SPEF),--pipe-spef $(CHECK_PIPE_SPEF)) \
	    --top-netlist $(basename $(CHECK_TOP_DEF)).v --top-db $(CHECK_TOP_DEF) \
	    $(if $(CHECK_TOP_SPEF),--top-spef $(CHECK_TOP_SPEF)) --partition-lib $(CHECK_PIPE_TYPICAL) \
	    --partition-lef $(CHECK_PIPE_LEF) --models $(CHECK_MODELS) --threads $(CHECK_THREADS) \
	    --session '$(CHECK_POWER_SESSION)' --work $(CHECK_DIR)/power)

check-power-bad:
	$(call bad_case,power,python3 $(CHECK_SCRIPTS)/power.py --table tests/cases/power_idle_high.tsv,idle standard-cell power)

# static IR drop of both levels at 1.25 times full-load power
check-ir:
	$(call check_log,ir,python3 $(CHECK_SCRIPTS)/ir_budget.py --partition-report $(CHECK_PIPE_REPORT) \
	    --top-report $(CHECK_TOP_REPORT) --partition-limits signoff/pie_pipe.limits.toml \
	    --top-limits signoff/pie_top.limits.toml)

check-ir-bad:
	$(call bad_case,ir,python3 $(CHECK_SCRIPTS)/ir_budget.py --partition-report tests/cases/ir_pie_pipe_report.json \
	    --top-report tests/cases/ir_pie_top_report.json --partition-limits signoff/pie_pipe.limits.toml \
	    --top-limits signoff/pie_top.limits.toml,VDD: .* over 3%)

# maps of the static IR drop of both levels, from the sign-off voltages, into the documents
CHECK_IR_IMAGES ?= doc/images
CHECK_PIPE_IR ?= $(CHECK_PIPE_SIGNOFF)/ir
CHECK_TOP_IR ?= $(CHECK_TOP_SIGNOFF)/ir

check-ir-map:
	$(call check_log,ir_map_pipe,python3 $(CHECK_SCRIPTS)/ir_map.py pie_pipe --vdd $(CHECK_PIPE_IR)/VDD.voltage.csv \
	    --vss $(CHECK_PIPE_IR)/VSS.voltage.csv --def $(CHECK_PIPE_DEF) --out $(CHECK_IR_IMAGES))
	$(call check_log,ir_map_top,python3 $(CHECK_SCRIPTS)/ir_map.py pie_top --vdd $(CHECK_TOP_IR)/VDD.voltage.csv \
	    --vss $(CHECK_TOP_IR)/VSS.voltage.csv --def $(CHECK_TOP_DEF) --out $(CHECK_IR_IMAGES))

# a voltage file without its Layer column
check-ir-map-bad:
	$(call bad_case,ir_map,python3 $(CHECK_SCRIPTS)/ir_map.py pie_pipe --vdd tests/cases/ir_voltage_missing_column.csv \
	    --vss tests/cases/ir_voltage_missing_column.csv --out $(CHECK_DIR)/bad/ir_map,VDD: .* has the columns)

# Flat timing of both final netlists, every partition copy with its own parasitics. The
# layouts are extracted again as at sign-off, since the flow's own extraction reads the
# top's port-path hold up to 15 ps better.
FLAT_DIR := $(CHECK_DIR)/flat_timing
FLAT_PIPE_NETLIST ?= $(CHECK_PIPE_DIR)/final/pie_pipe.v
FLAT_PIPE_SPEF ?= $(CHECK_PIPE_DIR)/final/pie_pipe_extracted.spef
FLAT_TOP_NETLIST ?= $(CHECK_TOP_DIR)/final/pie_top.v
FLAT_TOP_SPEF ?= $(CHECK_TOP_DIR)/final/pie_top_extracted.spef
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
FLAT_PATHS ?= 5
FLAT_TIME_LIMIT ?= 3600

# Liberty of each corner, SRAMs by their typical view. Two fast RVT files of the simple
# cells stand side by side, and the flow's fast corner takes the older one.
FLAT_LIBERTY_slow := $(SLOW_LIBERTY)
FLAT_LIBERTY_fast := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
    $(firstword $(sort $(wildcard $(LIBRARY_DIR)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib*))))) \
    $(LIBRARY_DIR)/fakeram_256x64.lib $(LIBRARY_DIR)/fakeram_256x128.lib

# flat_session MODE CORNER SDC FOLDER
flat_session = mkdir -p $(4) && FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_OUT=$(4) FLAT_PATHS=$(FLAT_PATHS) \
    FLAT_LIBERTY="$(FLAT_LIBERTY_$(2))" FLAT_PIPE_NETLIST=$(FLAT_PIPE_NETLIST) FLAT_PIPE_SPEF=$(FLAT_PIPE_SPEF) \
    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) timeout $(FLAT_TIME_LIMIT) \
    $(CHECK_TIMING_SESSION) $(CHECK_SCRIPTS)/flat_timing.tcl > $(4)/$(1)_$(2).log 2>&1

# flat_verdict FOLDER SESSIONS: the summary of each session, failing on a missing one or a negative slack
flat_verdict = status=0; \
    for session in $(2); do \
        if [ -s $(1)/$$session.summary ]; then cat $(1)/$$session.summary; \
        else tail -n 5 $(1)/$$session.log; echo "flat $$session: the session failed ($(1)/$$session.log)"; status=1; fi; \
    done; \
    cat $(1)/*.summary 2>/dev/null | awk 'NF != 11 || $$1 != "flat" { print "unreadable summary: " $$0; failed = 1; next } \
        { for (i = 4; i < NF; i += 2) \
        if ($$(i + 1) !~ /^-?[0-9]+\.[0-9]+$$/) { print "flat " $$2 " " $$3 ": " $$i " is not a number"; failed = 1 } \
        else if ($$(i + 1) ~ /^-/) { print "flat " $$2 " " $$3 ": " $$i " " $$(i + 1) " is negative"; failed = 1 } } \
        END { exit failed }' || status=1; \
    test $$status -eq 0

$(FLAT_DIR)/%.summary:
	$(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),constraints/pie_top_$(word 1,$(subst _, ,$*)).sdc,$(@D))

# four sessions, two at a time
flat-timing: $(FLAT_PIPE_SPEF) $(FLAT_TOP_SPEF)
	rm -rf $(FLAT_DIR)
	-$(MAKE) --no-print-directory -k -j 2 $(FLAT_SESSIONS:%=$(FLAT_DIR)/%.summary)
	@$(call flat_verdict,$(FLAT_DIR),$(FLAT_SESSIONS))

# functional mode at the slow corner with 200 ps more setup uncertainty on the core clock
flat-timing-bad: $(FLAT_PIPE_SPEF) $(FLAT_TOP_SPEF)
	rm -rf $(CHECK_DIR)/bad/flat_timing
	$(call bad_case,flat_timing,$(call flat_session,func,slow,tests/cases/pie_top_func_tight.sdc,$(CHECK_DIR)/bad/flat_timing); \
	    $(call flat_verdict,$(CHECK_DIR)/bad/flat_timing,func_slow),flat func slow: boundary_setup_ns -[0-9.]+ is negative)

# survivors of the top's mutant draw against the ECO's RTL, under the reset rule of the interface
.PHONY: check-mutant-proofs check-mutant-proofs-bad
MUTANT_PROOF = python3 $(CHECK_SCRIPTS)/mutant_proofs.py --reference 'sh tools/mutant_proof/reference.sh' --rtl $(CHECK_RTL)

check-mutant-proofs: $(ECO_SRC)/applied
	$(call check_log,mutant_proofs,$(MUTANT_PROOF) --jobs 5 --work $(CHECK_DIR)/mutant_proofs)

# caught mutants through the same proofs, at least one for each proof
check-mutant-proofs-bad: $(ECO_SRC)/applied
	$(call bad_case,mutant_proofs,$(MUTANT_PROOF) --set caught --jobs 6 --work $(CHECK_DIR)/bad/mutant_proofs,^6 of 6 mutants not proved)
	for case in '22 at pie_top' '14 at pie_top' '10 at pie_pipe' '7 at pie_pipe' '2 at pie_pipe' '95 at pie_tracker'; do \
	    grep -q "^mutant $$case: outputs differ" $(CHECK_DIR)/bad/mutant_proofs.log || { echo "mutant $$case: no difference found"; exit 1; }; \
	done
