create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

set constraints [file dirname [info script]]
source $constraints/pie_drive.sdc
source $constraints/pie_pipe_ports.sdc

# scan ports, mid edge
set_input_delay {*}$outside -max 150 [get_ports scan_in*]
set_input_delay {*}$outside -min 30 [get_ports scan_in*]
set_output_delay {*}$outside -max 100 [get_ports scan_out*]
set_output_delay {*}$outside -min -15 [get_ports scan_out*]

# scan_en stays free here so that the shift paths get hold repair. It changes only
# between shift and capture, which the tester spaces by a 100 MHz cycle, so its paths
# get ten core cycles.
set_max_delay 10000 -from [get_ports scan_en]
