set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The context macros have a typical view only, so their arcs take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# input stream, south end of the pin edge
set stream_inputs [get_ports {in_tdata* in_tkeep* in_tlast in_tuser* in_tvalid}]
set_input_delay {*}$outside -max 200 $stream_inputs
set_input_delay {*}$outside -min 30 $stream_inputs
set_output_delay {*}$outside -max 150 [get_ports in_tready]
set_output_delay {*}$outside -min -15 [get_ports in_tready]

# output stream, north end of the pin edge
set stream_outputs [get_ports {out_tdata* out_tkeep* out_tlast out_tuser* out_tvalid}]
set_output_delay {*}$outside -max 150 $stream_outputs
set_output_delay {*}$outside -min -15 $stream_outputs

# out_tready is not registered at the pin and drives the egress output register's enable directly
set_input_delay {*}$outside -max 150 [get_ports out_tready]
set_input_delay {*}$outside -min 30 [get_ports out_tready]

# descriptor, events, BIST, reset and direction, mid edge
set control_inputs [get_ports {desc_rsp_valid desc_rsp_data* bist_start rst_n pipe_dir scan_en}]
set_input_delay {*}$outside -max 150 $control_inputs
set_input_delay {*}$outside -min 30 $control_inputs
set control_outputs [get_ports {desc_req_valid desc_req_key* err_event* busy bist_busy bist_done bist_fail*}]
set_output_delay {*}$outside -max 100 $control_outputs
set_output_delay {*}$outside -min -15 $control_outputs
