FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

PNR_EXE ?= $(OPENROAD_EXE)
PICTURE_EXE ?= openroad
IMAGE_CONVERT ?= convert
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
ifeq ($(strip $(PNR_EXE)),)
$(error no place-and-route executable: set PNR_EXE or OPENROAD_EXE)
endif

# inputs by the same names as the rules that make them, outputs under the build folder
BUILD ?= build
PIPE_NETLIST ?= $(BUILD)/pie_pipe/synth/pie_pipe.v
PIPE_SDC ?= $(PROJECT_DIR)/constraints/pie_pipe_flow.sdc
PIPE_VIEWS_SDC ?= $(PROJECT_DIR)/constraints/pie_pipe_view.sdc
TOP_NETLIST ?= $(BUILD)/pie_top/synth/pie_top.v
TOP_SDC ?= $(PROJECT_DIR)/constraints/pie_top_flow.sdc
TOP_VIEWS_SDC ?= $(PROJECT_DIR)/constraints/pie_top_view.sdc
PIPE_UTILIZATION_BAND ?= 53 59

# the platform sets its own list, so this one goes on the command line
PLACE_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL* ICG*

PIPE_PLACE := $(BUILD)/pie_pipe/place
PIPE_VIEWS := $(BUILD)/pie_pipe/views
PIPE_FINAL := $(BUILD)/pie_pipe/final
TOP_PLACE := $(BUILD)/pie_top/place
TOP_FINAL := $(BUILD)/pie_top/final
TOP_VIEWS := $(BUILD)/pie_top/views

# orfs DESIGN NETLIST SDC TARGETS [WORK FOLDER, by default build/DESIGN]
define orfs
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) \
	WORK_HOME=$(or $(5),$(abspath $(BUILD))/$(1)) \
	RESULTS_DIR=$(or $(5),$(abspath $(BUILD))/$(1))/place \
	LOG_DIR=$(or $(5),$(abspath $(BUILD))/$(1))/logs \
	REPORTS_DIR=$(or $(5),$(abspath $(BUILD))/$(1))/reports \
	OBJECTS_DIR=$(or $(5),$(abspath $(BUILD))/$(1))/objects \
	SYNTH_NETLIST_FILES=$(abspath $(2)) SDC_FILE=$(abspath $(3)) \
	DONT_USE_CELLS='$(PLACE_DONT_USE)' \
	-o $(or $(5),$(abspath $(BUILD))/$(1))/place/1_2_yosys.v \
	-o $(or $(5),$(abspath $(BUILD))/$(1))/place/1_2_yosys.sdc \
	$(4)
endef

# write_stage_def DESIGN STAGE
define write_stage_def
STAGE=$(abspath $(BUILD))/$(1)/place/$(2) $(PNR_EXE) -no_init -exit $(FLOW_DIR)/scripts/stage_def.tcl \
	> $(abspath $(BUILD))/$(1)/logs/$(2)_def.log 2>&1
endef

PIPE_ORFS = $(call orfs,pie_pipe,$(PIPE_NETLIST),$(PIPE_SDC),$(1))
TOP_ORFS = $(call orfs,pie_top,$(TOP_NETLIST),$(TOP_SDC),$(1) \
	PIPE_VIEWS=$(abspath $(PIPE_VIEWS)) PIPE_GDS=$(abspath $(PIPE_FINAL))/pie_pipe.gds)

PIPE_FLOORPLAN_SCRIPTS := $(addprefix $(FLOW_DIR)/scripts/, \
	pipe_pins.tcl pin_order.tcl scan_swap.tcl pipe_floorplan.tcl pipe_pdn.tcl pins_clear.tcl)
TOP_FLOORPLAN_SCRIPTS := $(addprefix $(FLOW_DIR)/scripts/, \
	top_pins.tcl pin_order.tcl scan_swap.tcl top_floorplan.tcl top_pdn.tcl top_bumps.tcl pins_clear.tcl)

# pie_pipe stages
$(PIPE_PLACE)/1_synth.odb: $(PIPE_NETLIST) $(PIPE_SDC) $(FLOW_DIR)/pie_pipe/config.mk
	rm -rf $(PIPE_PLACE) && mkdir -p $(PIPE_PLACE) $(abspath $(BUILD))/pie_pipe/logs
	cp $(PIPE_NETLIST) $(PIPE_PLACE)/1_2_yosys.v
	echo "source $(abspath $(PIPE_SDC))" > $(PIPE_PLACE)/1_2_yosys.sdc
	$(call PIPE_ORFS,do-1_synth)

$(PIPE_PLACE)/2_floorplan.odb: $(PIPE_PLACE)/1_synth.odb $(PIPE_FLOORPLAN_SCRIPTS)
	rm -f $(PIPE_PLACE)/2_* $(PIPE_PLACE)/3_*
	$(call PIPE_ORFS,do-floorplan)
	$(call write_stage_def,pie_pipe,2_floorplan)

$(PIPE_PLACE)/3_3_place_gp.odb: $(PIPE_PLACE)/2_floorplan.odb $(FLOW_DIR)/scripts/scan_stitch.tcl
	rm -f $(PIPE_PLACE)/3_*
	$(call PIPE_ORFS,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(call write_stage_def,pie_pipe,3_3_place_gp)

# the placed database is the one whose setup was repaired after legalization
$(PIPE_PLACE)/3_place.odb: $(PIPE_PLACE)/3_3_place_gp.odb
	$(call PIPE_ORFS,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing)
	cp $(PIPE_PLACE)/3_6_place_repair_timing.odb $(PIPE_PLACE)/3_place.odb
	$(call write_stage_def,pie_pipe,3_place)
	$(call PIPE_ORFS,run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_stage.tcl RUN_LOG_NAME_STEM=3_place_timing REPORT_STAGE=3_place)

.PHONY: place-pipe cts-pipe grt-pipe route-pipe gds-pipe ci-place-pipe ci-place-pipe-bad views pipe-views place-top pictures
.PHONY: cts-top grt-top route-top gds-top
place-pipe: $(PIPE_PLACE)/3_place.odb

# clock tree, with setup and hold repaired in its hook
$(PIPE_PLACE)/4_cts.odb: $(PIPE_PLACE)/3_place.odb $(addprefix $(FLOW_DIR)/scripts/,clock_tree_pre.tcl clock_tree_post.tcl)
	rm -f $(PIPE_PLACE)/4_* $(PIPE_PLACE)/5_* $(PIPE_PLACE)/6_*
	$(call PIPE_ORFS,do-4_1_cts do-4_cts)
	$(call write_stage_def,pie_pipe,4_cts)
	$(call PIPE_ORFS,run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_stage.tcl RUN_LOG_NAME_STEM=4_cts_timing REPORT_STAGE=4_cts)

$(PIPE_PLACE)/5_1_grt.odb: $(PIPE_PLACE)/4_cts.odb
	rm -f $(PIPE_PLACE)/5_* $(PIPE_PLACE)/6_*
	$(call PIPE_ORFS,do-5_1_grt)
	$(call write_stage_def,pie_pipe,5_1_grt)

# detailed route and filler cells
$(PIPE_PLACE)/5_route.odb: $(PIPE_PLACE)/5_1_grt.odb
	rm -f $(PIPE_PLACE)/5_2_* $(PIPE_PLACE)/5_3_* $(PIPE_PLACE)/6_*
	$(call PIPE_ORFS,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call write_stage_def,pie_pipe,5_route)

# final database, DEF, netlist and extracted wires, then timing one corner per run
$(PIPE_PLACE)/6_final.odb: $(PIPE_PLACE)/5_route.odb
	rm -f $(PIPE_PLACE)/6_*
	$(call PIPE_ORFS,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	for corner in slow fast; do \
		$(call PIPE_ORFS,run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_stage.tcl RUN_LOG_NAME_STEM=6_final_timing_$$corner \
			REPORT_STAGE=6_final CORNERS=$$corner) || exit 1; \
	done

$(PIPE_FINAL)/pie_pipe.gds: $(PIPE_PLACE)/6_final.odb
	$(call PIPE_ORFS,do-gds)
	mkdir -p $(PIPE_FINAL)
	cp $(PIPE_PLACE)/6_final.def $(PIPE_FINAL)/pie_pipe.def
	cp $(PIPE_PLACE)/6_final.v $(PIPE_FINAL)/pie_pipe.v
	cp $(PIPE_PLACE)/6_final.gds $@

cts-pipe: $(PIPE_PLACE)/4_cts.odb
grt-pipe: $(PIPE_PLACE)/5_1_grt.odb
route-pipe: $(PIPE_PLACE)/6_final.odb
gds-pipe: $(PIPE_FINAL)/pie_pipe.gds

# ci_check SDC LOG STAGE: the flow's checks on the global placement, and no constraint that matches nothing
define ci_check
$(call PIPE_ORFS,run RUN_SCRIPT=$(FLOW_DIR)/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=$(2) \
	CHECK_STAGE=$(3) SDC_FILE=$(1)) \
	&& ! grep -E 'STA-[0-9]+\].*(not found|does nothing|is empty|no match)' $(abspath $(BUILD))/pie_pipe/logs/$(2).log \
	&& grep -q '^ci checks: pass$$' $(abspath $(BUILD))/pie_pipe/logs/$(2).log
endef

ci-place-pipe: $(PIPE_PLACE)/3_3_place_gp.odb
	$(call ci_check,$(PIPE_SDC),3_3_ci_checks,3_3_place_gp)

# the same checks must fail on constraints that name what the netlist lacks,
# and on a copy of the placement with overlapping macros and cells off the ground net
ci-place-pipe-bad: $(PIPE_PLACE)/3_3_place_gp.odb
	! { $(call ci_check,$(PROJECT_DIR)/tests/cases/pie_pipe_unmatched.sdc,3_3_ci_checks_bad,3_3_place_gp); }
	$(call PIPE_ORFS,run RUN_SCRIPT=$(PROJECT_DIR)/tests/cases/pie_pipe_broken_macro.tcl RUN_LOG_NAME_STEM=3_3_broken_macro)
	! { $(call ci_check,$(PIPE_SDC),3_3_ci_checks_broken,3_3_broken_macro); }
	grep -q 'overlaps' $(abspath $(BUILD))/pie_pipe/logs/3_3_ci_checks_broken.log
	grep -q 'supply pins are unconnected' $(abspath $(BUILD))/pie_pipe/logs/3_3_ci_checks_broken.log

# partition views for the top, one corner per run, from the final database or, for an
# early top, from the placed one (PIPE_VIEWS_STAGE=3_place)
PIPE_VIEWS_STAGE ?= 6_final
.PHONY: FORCE
FORCE:
$(PIPE_VIEWS)/stage: FORCE
	mkdir -p $(@D)
	echo $(PIPE_VIEWS_STAGE) | cmp -s - $@ || echo $(PIPE_VIEWS_STAGE) > $@

$(PIPE_VIEWS)/pie_pipe.lef: $(PIPE_PLACE)/$(PIPE_VIEWS_STAGE).odb $(PIPE_VIEWS)/stage $(FLOW_DIR)/scripts/pipe_views.tcl $(PIPE_VIEWS_SDC)
	! grep -q '^ *set_driving_cell' $(PIPE_VIEWS_SDC)
	for corner in slow fast typical; do \
		$(call PIPE_ORFS,run RUN_SCRIPT=$(FLOW_DIR)/scripts/pipe_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			CORNERS=$$corner VIEWS_STAGE=$(PIPE_VIEWS_STAGE) VIEWS_DIR=$(abspath $(PIPE_VIEWS)) VIEWS_SDC=$(PIPE_VIEWS_SDC)) || exit 1; \
	done
	test -s $(PIPE_VIEWS)/pie_pipe_slow.lib && test -s $(PIPE_VIEWS)/pie_pipe_fast.lib && test -s $(PIPE_VIEWS)/pie_pipe_typical.lib

views: $(PIPE_VIEWS)/pie_pipe.lef
pipe-views:
	$(MAKE) --no-print-directory views PIPE_VIEWS_STAGE=3_place

# pie_top stages
$(TOP_PLACE)/1_synth.odb: $(TOP_NETLIST) $(TOP_SDC) $(FLOW_DIR)/pie_top/config.mk $(PIPE_VIEWS)/pie_pipe.lef
	rm -rf $(TOP_PLACE) && mkdir -p $(TOP_PLACE) $(abspath $(BUILD))/pie_top/logs
	cp $(TOP_NETLIST) $(TOP_PLACE)/1_2_yosys.v
	echo "source $(abspath $(TOP_SDC))" > $(TOP_PLACE)/1_2_yosys.sdc
	$(call TOP_ORFS,do-1_synth)

$(TOP_PLACE)/2_floorplan.odb: $(TOP_PLACE)/1_synth.odb $(TOP_FLOORPLAN_SCRIPTS)
	rm -f $(TOP_PLACE)/2_* $(TOP_PLACE)/3_*
	$(call TOP_ORFS,do-floorplan)
	$(call write_stage_def,pie_top,2_floorplan)

$(TOP_PLACE)/3_3_place_gp.odb: $(TOP_PLACE)/2_floorplan.odb $(FLOW_DIR)/scripts/scan_stitch.tcl
	rm -f $(TOP_PLACE)/3_*
	$(call TOP_ORFS,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(call write_stage_def,pie_top,3_3_place_gp)

# the placed database is the one whose setup was repaired after legalization
$(TOP_PLACE)/3_place.odb: $(TOP_PLACE)/3_3_place_gp.odb
	$(call TOP_ORFS,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing)
	cp $(TOP_PLACE)/3_6_place_repair_timing.odb $(TOP_PLACE)/3_place.odb
	$(call write_stage_def,pie_top,3_place)
	$(call TOP_ORFS,run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_stage.tcl RUN_LOG_NAME_STEM=3_place_timing REPORT_STAGE=3_place)

place-top: $(TOP_PLACE)/3_place.odb

# clock tree, with setup repaired in its hook
$(TOP_PLACE)/4_cts.odb: $(TOP_PLACE)/3_place.odb $(addprefix $(FLOW_DIR)/scripts/,top_clock_pre.tcl clock_tree_pre.tcl \
		top_clock_post.tcl clock_tree_macros.tcl)
	rm -f $(TOP_PLACE)/4_* $(TOP_PLACE)/5_* $(TOP_PLACE)/6_*
	$(call TOP_ORFS,do-4_1_cts do-4_cts)
	$(call write_stage_def,pie_top,4_cts)
	$(call TOP_ORFS,run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_stage.tcl RUN_LOG_NAME_STEM=4_cts_timing REPORT_STAGE=4_cts)

# global route, with setup and hold repaired in its hook
$(TOP_PLACE)/5_1_grt.odb: $(TOP_PLACE)/4_cts.odb $(addprefix $(FLOW_DIR)/scripts/,top_route_pre.tcl top_route_post.tcl)
	rm -f $(TOP_PLACE)/5_* $(TOP_PLACE)/6_*
	$(call TOP_ORFS,do-5_1_grt)
	$(call write_stage_def,pie_top,5_1_grt)
	$(call TOP_ORFS,run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_stage.tcl RUN_LOG_NAME_STEM=5_1_grt_timing REPORT_STAGE=5_1_grt)

# detailed route, repair on the extracted wires and filler cells
$(TOP_PLACE)/5_route.odb: $(TOP_PLACE)/5_1_grt.odb $(addprefix $(FLOW_DIR)/scripts/,top_route_eco.tcl)
	rm -f $(TOP_PLACE)/5_2_* $(TOP_PLACE)/5_3_* $(TOP_PLACE)/6_*
	$(call TOP_ORFS,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call write_stage_def,pie_top,5_route)

# final database, DEF, netlist, extracted wires and drop, then timing one corner per run
$(TOP_PLACE)/6_final.odb: $(TOP_PLACE)/5_route.odb $(FLOW_DIR)/scripts/top_final_pre.tcl
	rm -f $(TOP_PLACE)/6_*
	$(call TOP_ORFS,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	for corner in slow fast; do \
		$(call TOP_ORFS,run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_stage.tcl RUN_LOG_NAME_STEM=6_final_timing_$$corner \
			REPORT_STAGE=6_final CORNERS=$$corner) || exit 1; \
	done

# the partition's layout is merged into the top's
$(TOP_FINAL)/pie_top.gds: $(TOP_PLACE)/6_final.odb $(PIPE_FINAL)/pie_pipe.gds
	$(call TOP_ORFS,do-gds)
	mkdir -p $(TOP_FINAL)
	cp $(TOP_PLACE)/6_final.def $(TOP_FINAL)/pie_top.def
	cp $(TOP_PLACE)/6_final.v $(TOP_FINAL)/pie_top.v
	cp $(TOP_PLACE)/6_final.gds $@

# extracted wires of each final layout, beside its netlist
$(PIPE_FINAL)/pie_pipe.spef: $(PIPE_FINAL)/pie_pipe.gds
	cp $(PIPE_PLACE)/6_final.spef $@

$(TOP_FINAL)/pie_top.spef: $(TOP_FINAL)/pie_top.gds
	cp $(TOP_PLACE)/6_final.spef $@

# each final layout extracted by the extractor that sign-off runs, for flat timing
EXTRACT_EXE ?= openroad
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# extract_final DEF SPEF LEFS
define extract_final
TECH_LEF=$(PLATFORM_LEF)/asap7_tech_1x_201209.lef SC_LEF="$(CELL_LEFS)" ADDITIONAL_LEFS="$(3)" \
	RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) \
	$(EXTRACT_EXE) -no_splash -no_init -threads $(NUM_CORES) -exit $(FLOW_DIR)/scripts/extract_routed.tcl \
	> $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }
endef

# the DEF is written with the GDS
$(PIPE_FINAL)/pie_pipe_extracted.spef: $(PIPE_FINAL)/pie_pipe.gds $(FLOW_DIR)/scripts/extract_routed.tcl
	$(call extract_final,$(PIPE_FINAL)/pie_pipe.def,$@,$(PLATFORM_LEF)/fakeram_256x64.lef)

$(TOP_FINAL)/pie_top_extracted.spef: $(TOP_FINAL)/pie_top.gds $(PIPE_VIEWS)/pie_pipe.lef $(FLOW_DIR)/scripts/extract_routed.tcl
	$(call extract_final,$(TOP_FINAL)/pie_top.def,$@,$(PLATFORM_LEF)/fakeram_256x128.lef $(abspath $(PIPE_VIEWS))/pie_pipe.lef)

# the top's own views for the chip, one corner per run
$(TOP_VIEWS)/pie_top.lef: $(TOP_PLACE)/6_final.odb $(FLOW_DIR)/scripts/top_views.tcl $(TOP_VIEWS_SDC)
	! grep -q '^ *set_driving_cell' $(TOP_VIEWS_SDC)
	mkdir -p $(TOP_VIEWS)
	for corner in slow fast typical; do \
		$(call TOP_ORFS,run RUN_SCRIPT=$(FLOW_DIR)/scripts/top_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			CORNERS=$$corner VIEWS_DIR=$(abspath $(TOP_VIEWS)) VIEWS_SDC=$(TOP_VIEWS_SDC)) || exit 1; \
	done
	test -s $(TOP_VIEWS)/pie_top_slow.lib && test -s $(TOP_VIEWS)/pie_top_fast.lib && test -s $(TOP_VIEWS)/pie_top_typical.lib

.PHONY: top-views
top-views: $(TOP_VIEWS)/pie_top.lef

cts-top: $(TOP_PLACE)/4_cts.odb
grt-top: $(TOP_PLACE)/5_1_grt.odb
route-top: $(TOP_PLACE)/6_final.odb
gds-top: $(TOP_FINAL)/pie_top.gds

# placed layouts as small pictures; the top is drawn large enough to show its cells, then reduced
pictures: $(PIPE_PLACE)/3_place.odb $(TOP_PLACE)/3_place.odb
	QT_QPA_PLATFORM=offscreen $(call PIPE_ORFS,run OPENROAD_EXE=$(PICTURE_EXE) \
		RUN_SCRIPT=$(FLOW_DIR)/scripts/pictures.tcl RUN_LOG_NAME_STEM=pictures PICTURE_WIDTH=300 \
		PICTURE_DEF=$(abspath $(PIPE_PLACE))/3_place.def PICTURE=$(abspath $(BUILD))/pie_pipe/placed_full.png)
	QT_QPA_PLATFORM=offscreen $(call TOP_ORFS,run OPENROAD_EXE=$(PICTURE_EXE) \
		RUN_SCRIPT=$(FLOW_DIR)/scripts/pictures.tcl RUN_LOG_NAME_STEM=pictures PICTURE_WIDTH=1000 \
		PICTURE_DEF=$(abspath $(TOP_PLACE))/3_place.def PICTURE=$(abspath $(BUILD))/pie_top/placed_full.png)
	$(IMAGE_CONVERT) $(BUILD)/pie_pipe/placed_full.png -colors 32 $(BUILD)/pie_pipe/pie_pipe_placed.png
	$(IMAGE_CONVERT) $(BUILD)/pie_top/placed_full.png -resize 45% -colors 32 $(BUILD)/pie_top/pie_top_placed.png

# floorplan and scan targets, and one bad case that must fail
.PHONY: check-floorplan-pipe check-floorplan-top check-floorplan-bad
check-floorplan-pipe: $(PIPE_PLACE)/3_3_place_gp.odb
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py pie_pipe $(PIPE_PLACE)/$(if $(wildcard $(PIPE_PLACE)/3_place.def),3_place,3_3_place_gp).def \
		--config $(FLOW_DIR)/pie_pipe/config.mk --utilization-band $(PIPE_UTILIZATION_BAND)

check-floorplan-top: $(TOP_PLACE)/3_place.odb
	python3 $(PROJECT_DIR)/scripts/check_floorplan.py pie_top $(TOP_PLACE)/3_place.def \
		--config $(FLOW_DIR)/pie_top/config.mk --lef $(PIPE_VIEWS)/pie_pipe.lef

check-floorplan-bad:
	! python3 $(PROJECT_DIR)/scripts/check_floorplan.py pie_pipe $(PROJECT_DIR)/tests/cases/pie_pipe_bad_floorplan.def \
		--config $(FLOW_DIR)/pie_pipe/config.mk

# functional ECO of the routed partition of release 1.0: the patch is found from the
# resynthesized netlist, applied to the routed database by pipe_eco.tcl, and the result
# is reported, streamed and given views as the base was
ECO ?= $(BUILD)/eco
PIPE_ECO := $(ECO)/pie_pipe
PIPE_ECO_PLACE := $(PIPE_ECO)/place
PIPE_ECO_FINAL := $(PIPE_ECO)/final
PIPE_ECO_VIEWS := $(PIPE_ECO)/views
PIPE_ECO_NETLIST := $(PIPE_ECO)/synth/pie_pipe.v
PIPE_ECO_ORFS = $(call orfs,pie_pipe,$(PIPE_ECO_NETLIST),$(PIPE_SDC),$(1),$(abspath $(PIPE_ECO)))
# Stream inputs reach the unit gates at the root of the partition's tree, about 230 ps
# before the registers' clock, so the patch joins them to a gate's enable last.
ECO_LATE_INPUTS ?= 'in_t*'
ECO_LIBERTY := $(foreach group,AO OA SIMPLE INVBUF,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_RVT_TT_nldm_*.lib*))

$(PIPE_ECO_PLACE)/patch.tcl: $(PIPE_FINAL)/pie_pipe.gds $(PIPE_ECO_NETLIST) $(FLOW_DIR)/scripts/eco_patch.py
	mkdir -p $(@D)
	python3 $(FLOW_DIR)/scripts/eco_patch.py --routed $(PIPE_FINAL)/pie_pipe.v --new $(PIPE_ECO_NETLIST) \
		--def $(PIPE_FINAL)/pie_pipe.def --lef $(CELL_LEFS) $(PLATFORM_LEF)/fakeram_256x64.lef \
		--liberty $(ECO_LIBERTY) --ignore-ports 'scan_out*' --late-inputs $(ECO_LATE_INPUTS) \
		--tcl $@.new --summary $(@D)/patch.json \
		> $(@D)/patch.log 2>&1 || { tail -n 20 $(@D)/patch.log; exit 1; }
	tail -n 1 $(@D)/patch.log
	mv $@.new $@

$(PIPE_ECO_PLACE)/6_1_fill.odb: $(PIPE_ECO_PLACE)/patch.tcl $(PIPE_PLACE)/6_final.odb $(FLOW_DIR)/scripts/pipe_eco.tcl
	rm -f $(PIPE_ECO_PLACE)/5_* $(PIPE_ECO_PLACE)/6_*
	mkdir -p $(PIPE_ECO)/logs $(PIPE_ECO)/reports
	cp $(PIPE_PLACE)/5_route.sdc $(PIPE_PLACE)/6_1_fill.sdc $(PIPE_ECO_PLACE)
	$(call PIPE_ECO_ORFS,run RUN_SCRIPT=$(FLOW_DIR)/scripts/pipe_eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
		ECO_START_ODB=$(abspath $(PIPE_PLACE))/6_final.odb ECO_PATCH=$(abspath $<))
	test -s $@

$(PIPE_ECO_PLACE)/6_final.odb: $(PIPE_ECO_PLACE)/6_1_fill.odb
	$(call PIPE_ECO_ORFS,do-6_final.sdc do-6_report)
	for corner in slow fast; do \
		$(call PIPE_ECO_ORFS,run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_stage.tcl RUN_LOG_NAME_STEM=6_final_timing_$$corner \
			REPORT_STAGE=6_final CORNERS=$$corner) || exit 1; \
	done

$(PIPE_ECO_FINAL)/pie_pipe.gds: $(PIPE_ECO_PLACE)/6_final.odb
	$(call PIPE_ECO_ORFS,do-gds)
	mkdir -p $(PIPE_ECO_FINAL)
	cp $(PIPE_ECO_PLACE)/6_final.def $(PIPE_ECO_FINAL)/pie_pipe.def
	cp $(PIPE_ECO_PLACE)/6_final.v $(PIPE_ECO_FINAL)/pie_pipe.v
	cp $(PIPE_ECO_PLACE)/6_final.gds $@

$(PIPE_ECO_FINAL)/pie_pipe.spef: $(PIPE_ECO_FINAL)/pie_pipe.gds
	cp $(PIPE_ECO_PLACE)/6_final.spef $@

$(PIPE_ECO_FINAL)/pie_pipe_extracted.spef: $(PIPE_ECO_FINAL)/pie_pipe.gds $(FLOW_DIR)/scripts/extract_routed.tcl
	$(call extract_final,$(PIPE_ECO_FINAL)/pie_pipe.def,$@,$(PLATFORM_LEF)/fakeram_256x64.lef)

$(PIPE_ECO_VIEWS)/pie_pipe.lef: $(PIPE_ECO_PLACE)/6_final.odb $(FLOW_DIR)/scripts/pipe_views.tcl $(PIPE_VIEWS_SDC)
	! grep -q '^ *set_driving_cell' $(PIPE_VIEWS_SDC)
	mkdir -p $(@D)
	for corner in slow fast typical; do \
		$(call PIPE_ECO_ORFS,run RUN_SCRIPT=$(FLOW_DIR)/scripts/pipe_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			CORNERS=$$corner VIEWS_STAGE=6_final VIEWS_DIR=$(abspath $(PIPE_ECO_VIEWS)) VIEWS_SDC=$(PIPE_VIEWS_SDC)) || exit 1; \
	done
	test -s $(@D)/pie_pipe_slow.lib && test -s $(@D)/pie_pipe_fast.lib && test -s $(@D)/pie_pipe_typical.lib


.PHONY: eco-patch eco-pipe eco-gds-pipe eco-views eco
eco-patch: $(PIPE_ECO_PLACE)/patch.tcl
eco-pipe: $(PIPE_ECO_PLACE)/6_final.odb
eco-gds-pipe: $(PIPE_ECO_FINAL)/pie_pipe.gds
eco-views: $(PIPE_ECO_VIEWS)/pie_pipe.lef
eco: $(PIPE_ECO_FINAL)/pie_pipe.spef $(PIPE_ECO_VIEWS)/pie_pipe.lef

# The top from release 1.2 on: its own synthesis and settings (flow/pie_top_r12), laid out
# around the ECO'd partition, whose views and layout it reads.
TOP_R12 := $(R12)/pie_top
TOP_R12_PLACE := $(TOP_R12)/place
TOP_R12_FINAL := $(TOP_R12)/final
TOP_R12_VIEWS := $(TOP_R12)/views
TOP_R12_NETLIST := $(TOP_R12)/synth/pie_top.v
TOP_R12_ORFS = $(call orfs,pie_top_r12,$(TOP_R12_NETLIST),$(TOP_SDC),$(1) \
	PIPE_VIEWS=$(abspath $(PIPE_ECO_VIEWS)) PIPE_GDS=$(abspath $(PIPE_ECO_FINAL))/pie_pipe.gds,$(abspath $(TOP_R12)))
TOP_R12_CONFIG := $(FLOW_DIR)/pie_top/config.mk $(FLOW_DIR)/pie_top_r12/config.mk

# write_r12_def STAGE
define write_r12_def
STAGE=$(abspath $(TOP_R12_PLACE))/$(1) $(PNR_EXE) -no_init -exit $(FLOW_DIR)/scripts/stage_def.tcl \
	> $(abspath $(TOP_R12))/logs/$(1)_def.log 2>&1
endef

$(TOP_R12_PLACE)/1_synth.odb: $(TOP_R12_NETLIST) $(TOP_SDC) $(TOP_R12_CONFIG) $(PIPE_ECO_VIEWS)/pie_pipe.lef
	rm -rf $(TOP_R12_PLACE) && mkdir -p $(TOP_R12_PLACE) $(abspath $(TOP_R12))/logs
	cp $(TOP_R12_NETLIST) $(TOP_R12_PLACE)/1_2_yosys.v
	echo "source $(abspath $(TOP_SDC))" > $(TOP_R12_PLACE)/1_2_yosys.sdc
	$(call TOP_R12_ORFS,do-1_synth)

$(TOP_R12_PLACE)/2_floorplan.odb: $(TOP_R12_PLACE)/1_synth.odb $(TOP_FLOORPLAN_SCRIPTS)
	rm -f $(TOP_R12_PLACE)/2_* $(TOP_R12_PLACE)/3_*
	$(call TOP_R12_ORFS,do-floorplan)
	$(call write_r12_def,2_floorplan)

$(TOP_R12_PLACE)/3_3_place_gp.odb: $(TOP_R12_PLACE)/2_floorplan.odb $(FLOW_DIR)/scripts/scan_stitch.tcl
	rm -f $(TOP_R12_PLACE)/3_*
	$(call TOP_R12_ORFS,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(call write_r12_def,3_3_place_gp)

$(TOP_R12_PLACE)/3_place.odb: $(TOP_R12_PLACE)/3_3_place_gp.odb $(FLOW_DIR)/scripts/top_opt_config.tcl
	$(call TOP_R12_ORFS,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing)
	cp $(TOP_R12_PLACE)/3_6_place_repair_timing.odb $(TOP_R12_PLACE)/3_place.odb
	$(call write_r12_def,3_place)
	$(call TOP_R12_ORFS,run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_stage.tcl RUN_LOG_NAME_STEM=3_place_timing REPORT_STAGE=3_place)

$(TOP_R12_PLACE)/4_cts.odb: $(TOP_R12_PLACE)/3_place.odb $(addprefix $(FLOW_DIR)/scripts/,top_clock_pre.tcl clock_tree_pre.tcl \
		top_clock_post.tcl clock_tree_macros.tcl)
	rm -f $(TOP_R12_PLACE)/4_* $(TOP_R12_PLACE)/5_* $(TOP_R12_PLACE)/6_*
	$(call TOP_R12_ORFS,do-4_1_cts do-4_cts)
	$(call write_r12_def,4_cts)
	$(call TOP_R12_ORFS,run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_stage.tcl RUN_LOG_NAME_STEM=4_cts_timing REPORT_STAGE=4_cts)

$(TOP_R12_PLACE)/5_1_grt.odb: $(TOP_R12_PLACE)/4_cts.odb $(addprefix $(FLOW_DIR)/scripts/,top_route_pre.tcl top_route_post.tcl)
	rm -f $(TOP_R12_PLACE)/5_* $(TOP_R12_PLACE)/6_*
	$(call TOP_R12_ORFS,do-5_1_grt)
	$(call write_r12_def,5_1_grt)
	$(call TOP_R12_ORFS,run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_stage.tcl RUN_LOG_NAME_STEM=5_1_grt_timing REPORT_STAGE=5_1_grt)

$(TOP_R12_PLACE)/5_route.odb: $(TOP_R12_PLACE)/5_1_grt.odb $(addprefix $(FLOW_DIR)/scripts/,top_route_eco.tcl)
	rm -f $(TOP_R12_PLACE)/5_2_* $(TOP_R12_PLACE)/5_3_* $(TOP_R12_PLACE)/6_*
	$(call TOP_R12_ORFS,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call write_r12_def,5_route)

$(TOP_R12_PLACE)/6_final.odb: $(TOP_R12_PLACE)/5_route.odb $(FLOW_DIR)/scripts/top_final_pre.tcl
	rm -f $(TOP_R12_PLACE)/6_*
	$(call TOP_R12_ORFS,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	for corner in slow fast; do \
		$(call TOP_R12_ORFS,run RUN_SCRIPT=$(FLOW_DIR)/scripts/report_stage.tcl RUN_LOG_NAME_STEM=6_final_timing_$$corner \
			REPORT_STAGE=6_final CORNERS=$$corner) || exit 1; \
	done

$(TOP_R12_FINAL)/pie_top.gds: $(TOP_R12_PLACE)/6_final.odb $(PIPE_ECO_FINAL)/pie_pipe.gds
	$(call TOP_R12_ORFS,do-gds)
	mkdir -p $(TOP_R12_FINAL)
	cp $(TOP_R12_PLACE)/6_final.def $(TOP_R12_FINAL)/pie_top.def
	cp $(TOP_R12_PLACE)/6_final.v $(TOP_R12_FINAL)/pie_top.v
	cp $(TOP_R12_PLACE)/6_final.gds $@

$(TOP_R12_FINAL)/pie_top.spef: $(TOP_R12_FINAL)/pie_top.gds
	cp $(TOP_R12_PLACE)/6_final.spef $@

$(TOP_R12_FINAL)/pie_top_extracted.spef: $(TOP_R12_FINAL)/pie_top.gds $(PIPE_ECO_VIEWS)/pie_pipe.lef $(FLOW_DIR)/scripts/extract_routed.tcl
	$(call extract_final,$(TOP_R12_FINAL)/pie_top.def,$@,$(PLATFORM_LEF)/fakeram_256x128.lef $(abspath $(PIPE_ECO_VIEWS))/pie_pipe.lef)

$(TOP_R12_VIEWS)/pie_top.lef: $(TOP_R12_PLACE)/6_final.odb $(PIPE_ECO_VIEWS)/pie_pipe.lef $(FLOW_DIR)/scripts/top_views.tcl $(TOP_VIEWS_SDC)
	! grep -q '^ *set_driving_cell' $(TOP_VIEWS_SDC)
	mkdir -p $(@D)
	for corner in slow fast typical; do \
		$(call TOP_R12_ORFS,run RUN_SCRIPT=$(FLOW_DIR)/scripts/top_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
			CORNERS=$$corner VIEWS_DIR=$(abspath $(TOP_R12_VIEWS)) VIEWS_SDC=$(TOP_VIEWS_SDC)) || exit 1; \
	done
	test -s $(@D)/pie_top_slow.lib && test -s $(@D)/pie_top_fast.lib && test -s $(@D)/pie_top_typical.lib

.PHONY: place-top-r12 cts-top-r12 grt-top-r12 route-top-r12 gds-top-r12 top-r12-views top-r12
place-top-r12: $(TOP_R12_PLACE)/3_place.odb
cts-top-r12: $(TOP_R12_PLACE)/4_cts.odb
grt-top-r12: $(TOP_R12_PLACE)/5_1_grt.odb
route-top-r12: $(TOP_R12_PLACE)/6_final.odb
gds-top-r12: $(TOP_R12_FINAL)/pie_top.gds
top-r12-views: $(TOP_R12_VIEWS)/pie_top.lef
top-r12: $(TOP_R12_FINAL)/pie_top.spef $(TOP_R12_VIEWS)/pie_top.lef

# release 1.2's routed top as a small picture, cells and macros without the wires
.PHONY: picture-top-r12
picture-top-r12: $(TOP_R12_FINAL)/pie_top.gds
	QT_QPA_PLATFORM=offscreen $(call TOP_R12_ORFS,run OPENROAD_EXE=$(PICTURE_EXE) \
		RUN_SCRIPT=$(FLOW_DIR)/scripts/pictures.tcl RUN_LOG_NAME_STEM=pictures PICTURE_WIDTH=1000 PICTURE_WIRES=0 \
		PICTURE_DEF=$(abspath $(TOP_R12_FINAL))/pie_top.def PICTURE=$(abspath $(TOP_R12))/routed_full.png)
	$(IMAGE_CONVERT) $(TOP_R12)/routed_full.png -resize 45% -colors 32 $(TOP_R12)/pie_top_routed.png
