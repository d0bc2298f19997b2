create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# shift mode, every scan flip-flop loading its scan input
set_case_analysis 1 [get_ports scan_en]

set constraints [file dirname [info script]]
source $constraints/pie_drive.sdc
source $constraints/pie_pipe_ports.sdc

# scan ports, whose neighbouring chain ends may lie anywhere on the die
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 30 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min -15 [get_ports scan_out*]
