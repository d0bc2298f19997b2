# The top of release 1.2 is built as that of release 1.0, with the changes below.
include $(dir $(lastword $(MAKEFILE_LIST)))../pie_top/config.mk

# setup repair spends slack beyond its target on area
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/top_opt_config.tcl
export AREA_PER_PERIOD = 1.2

# Hold is repaired to 0 ps on the global routes and to 3 ps once routed, on the extracted
# wires. Against 10 ps at both, this saves a hold cell at most port registers, which ended
# 20 to 45 ps over their requirement at sign-off (run record top_area_1).
export HOLD_SLACK_MARGIN = 0
export ROUTED_HOLD_MARGIN = 3
export ROUTED_HOLD_CHECK = 3
export ROUTED_HOLD_FINAL_CHECK = 3

