PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts
PIPE_VIEWS ?= $(PROJECT_DIR)/build/pie_pipe/views
PIPE_GDS ?= $(PROJECT_DIR)/build/pie_pipe/final/pie_pipe.gds

export PLATFORM = asap7
export DESIGN_NAME = pie_top
export DESIGN_NICKNAME = pie_top

# libraries, with the partition as a macro
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PIPE_VIEWS)/pie_pipe.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PIPE_VIEWS)/pie_pipe_slow.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PIPE_VIEWS)/pie_pipe_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PIPE_VIEWS)/pie_pipe_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PIPE_VIEWS)/pie_pipe_typical.lib

# synthesis
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/pie_top/synth/pie_top.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/pie_top_flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# floorplan in um, west to east a strip of 8.64, a column of 69.12, the spine of 54.432,
# a column and a strip of 7.776, and south to north four rows of 138.24 between margins
# of 12.096; the core stops at the last whole row
export DIE_AREA = 0 0 209.088 603.072
export CORE_AREA = 0 0 209.088 602.91
export FLOORPLAN_EDGE_STRIP = 8.64
export FLOORPLAN_SPINE = 54.432
export FLOORPLAN_END_MARGIN = 12.096
export FLOORPLAN_CHANNEL = 8.64
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
# rows stop 4.32 um short of each partition, so that the 8.64 um channels hold none
export MACRO_ROWS_HALO_Y = 4.32
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/top_bumps.tcl

# placement
export PLACE_DENSITY = 0.60
# Timing weights left port buffers and inverters far off their two-pin paths, and the
# repair after legalization closes the top without them.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = 4
export HOLD_SLACK_MARGIN = 10
# slew and load kept a tenth inside their limits, for the routes that the estimates miss
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
# after routing, nets whose slew passes this share of their limit get a buffer
export ROUTED_SLEW_SHARE = 0.8
export ROUTED_SLEW_BUFFER = BUFx6f_ASAP7_75t_R
# hold after routing keeps 10 ps, since the flow read a port path's hold 15 ps better than
# sign-off did on the same extraction (trn_rx2_tdata[14], +14.0 against -1.0 ps)
export ROUTED_HOLD_MARGIN = 10
# and register inputs under 20 ps here, with 100 ps of setup, get one more hold buffer
export ROUTED_HOLD_CHECK = 20
export ROUTED_HOLD_SETUP_SPARE = 100
# once routed, the layout is extracted by OpenROAD's extractor, as at sign-off, and timed at
# the fast corner alone; register inputs under this hold get one more hold buffer
export EXTRACT_EXE ?= openroad
export EXTRACT_SCRIPT = $(FLOW_SCRIPTS)/extract_routed.tcl
export HOLD_CHECK_SCRIPT = $(FLOW_SCRIPTS)/hold_check_routed.tcl
export ROUTED_HOLD_CORNER = fast
export ROUTED_HOLD_FINAL_CHECK = 10
export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export TNS_END_PERCENT = 100

# clock tree: root gates beside the partitions' clock pins, key tables on the register
# tree, then repair in the hook against port budgets taken from the built tree
export CTS_ARGS = -max_skew 30 -max_sink_slew 70
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_clock_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_clock_post.tcl
export ROOT_GATE_CELL = ICGx4_ASAP7_75t_R
export ROOT_GATE_SKEW_BUFFER = BUFx4_ASAP7_75t_R
export ROOT_GATE_SKEW_LIMIT = 4
export SKIP_CTS_REPAIR_TIMING = 1

# routing: the placer keeps the platform's layer adjustment, the router gets its own
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_route_post.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export TOP_LAYER_ADJUSTMENTS = M2 0.15 M3 0.05 M4 0.05 M5 0.05 M6 0.05 M7 0.10
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_route_eco.tcl

# final report and layout: the partition's own layout goes into the top's, the key tables
# have none
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final_pre.tcl
export ADDITIONAL_GDS = $(PIPE_GDS)
