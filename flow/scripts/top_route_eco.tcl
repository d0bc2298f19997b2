# Hold and setup repair on the extracted wires, then the nets that it changed are routed
# again. Both corners are timed from the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
read_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
report_worst_slack -max
report_worst_slack -min
report_tns

global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental
detailed_route {*}$::all_args
