source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(VIEWS_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# routed: extracted wires and the built tree, so that the port budgets count from it
set spef $::env(RESULTS_DIR)/$stage.spef
set routed [file exists $spef]
if {$routed} {
  read_spef $spef
  set ::clock_tree_built 1
} else {
  estimate_parasitics -placement
}
read_sdc $::env(VIEWS_SDC)
if {$routed} {
  set_propagated_clock [all_clocks]
}

# the top adds its own source latency
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
write_timing_model -scene $corner -library_name pie_pipe_$corner $::env(VIEWS_DIR)/pie_pipe_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/pie_pipe.lef
}
