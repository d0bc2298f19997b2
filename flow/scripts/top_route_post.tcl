# Setup and hold repair on the global routes. The flow's own repair at this step also
# buffers every wire into or over the partitions against coupling, which no limit asks
# for, and those buffers filled the channel mouths, so it is skipped.
global_route -start_incremental
repair_timing_helper -setup

# The global routes' estimate of the tree spreads the top's registers over 120 ps where
# extraction finds 50, and hold repaired against it padded the port paths until they
# failed setup. The placement estimate of the tree is near the extracted one, and hold
# paths are short, so hold is repaired on it. The library's hold buffers give two to three
# times the delay of the smallest plain buffer for the same area, so the port paths, which
# each need 50 to 60 ps at the fast corner, take a third of the cells. They are kept from
# every other repair, which would take them as slow plain buffers. The stream input bits
# get theirs first, once at the split of each bit, with PORT_HOLD_PORTS set.
estimate_parasitics -placement
set hold_cells [get_lib_cells $::env(HOLD_CELLS)]
unset_dont_use $hold_cells
if {[info exists ::env(PORT_HOLD_PORTS)] && $::env(PORT_HOLD_PORTS) ne ""} {
  source [file join [file dirname [info script]] top_hold_ports.tcl]
}
repair_timing_helper -hold
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
