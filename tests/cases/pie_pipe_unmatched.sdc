source [file dirname [info script]]/../../constraints/pie_pipe_flow.sdc

# names that the netlist does not have
set_false_path -from [get_ports no_such_port]
set_multicycle_path 2 -setup -to [get_pins no_such_register/D]
