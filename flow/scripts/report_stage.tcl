source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# extracted wires once routed, global routes or placement before
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# the constraints as written, with port budgets from the tree once it is built
set built [expr {[string index $stage 0] >= 4}]
set ::clock_tree_built $built
read_sdc $::env(SDC_FILE)
if {$built} {
  set_propagated_clock [all_clocks]
  report_clock_skew
}

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set tns [sta::total_negative_slack_cmd max]
set block [ord::get_db_block]
set cells 0
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
puts [format "$stage $::env(CORNERS): wns_ns %.3f tns_ns %.3f hold_ns %.3f cells %d cell_area_um2 %.1f" \
  [expr {$setup * 1e9}] [expr {$tns * 1e9}] [expr {$hold * 1e9}] \
  $cells [expr {double($area) / $dbu / $dbu}]]
