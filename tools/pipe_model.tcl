foreach library $env(MODEL_LIBERTY) {
    read_liberty $library
}
read_verilog $env(MODEL_NETLIST)
link_design pie_pipe
read_sdc constraints/pie_pipe_view.sdc
write_timing_model -library_name pie_pipe $env(MODEL_OUTPUT)
