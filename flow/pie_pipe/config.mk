PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = pie_pipe
export DESIGN_NICKNAME = pie_pipe

# libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/pie_pipe/synth/pie_pipe.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/pie_pipe_flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# floorplan: 1,280 sites by 512 rows, core and die alike
export DIE_AREA = 0 0 69.12 138.24
export CORE_AREA = 0 0 69.12 138.24
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pipe_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pipe_floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FLOW_SCRIPTS)/pipe_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pins_clear.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = 4
export HOLD_SLACK_MARGIN = 15
export TNS_END_PERCENT = 100

# clock tree: repaired in the hook against port budgets taken from the built tree
export CTS_ARGS = -max_skew 30 -max_sink_slew 70
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
