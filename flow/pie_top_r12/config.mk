# The top of release 1.2 is built as that of release 1.0, with the changes below.
include $(dir $(lastword $(MAKEFILE_LIST)))../pie_top/config.mk

# placement: setup repair spends slack beyond its target on area
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/top_opt_config.tcl
export AREA_PER_PERIOD = 1.2

# clock tree: the chains are stitched again once the tree is built, each following it from
# one leaf buffer to the next, since neighbours by place sat on different branches and took
# most of the shift paths' hold cells (run record top_area_1)
export SCAN_REORDER_TCL = $(FLOW_SCRIPTS)/scan_reorder.tcl

# Global route: hold is repaired to 0 ps, and against 10 ps this saves a hold cell at most
# port registers, which ended 20 to 45 ps over their requirement at sign-off. Each stream
# input bit splits to spare_data and, through the entry gate, to out_data, and the repair
# padded both branches for the same port budget. Hold cells therefore go in first at each
# bit's split, until every load of the bit reaches PORT_HOLD_TARGET or a load would keep
# less than PORT_HOLD_SETUP_SPARE of setup, and the repair pads what is left. The delays
# are those of each hold cell at the splits at the fast corner, in ps.
export HOLD_SLACK_MARGIN = 0
export PORT_HOLD_PORTS = *_tdata* *_tuser* *_tkeep* *_tlast*
export PORT_HOLD_TARGET = 25
export PORT_HOLD_CELLS = $(HOLD_CELLS)
export PORT_HOLD_DELAYS = 17 26 37 49
export PORT_HOLD_SETUP_SPARE = 100
export PORT_HOLD_ROUNDS = 3

# Routing: hold is repaired to 3 ps on the extracted wires. The last check reads sign-off's
# constraints of both modes, so that it finds the same reference register for the port
# budgets, checks the scan inputs too, and keeps 6 ps.
export ROUTED_HOLD_MARGIN = 3
export ROUTED_HOLD_CHECK = 3
export ROUTED_HOLD_FINAL_CHECK = 6
export ROUTED_HOLD_SDCS = $(PROJECT_DIR)/constraints/pie_top_func.sdc $(PROJECT_DIR)/constraints/pie_top_shift.sdc
export ROUTED_HOLD_PINS = */D */SI
