create_clock -name core_clk -period 1000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# functional mode as the chip sees it, scan multiplexers on their data inputs and reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# No driving cell here: the timing views would count it into every arc of the clock ports.
set constraints [file dirname [info script]]
source $constraints/pie_top_ports.sdc

# test and scan ports, south edge
set_input_delay {*}$core_outside -max 500 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_outside -max 500 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 200 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 500 [get_ports {scan_in[4]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$apb_outside -max 200 [get_ports {scan_out[4]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[4]}]

# Both resets are asserted asynchronously and reach only the reset synchronizers. The bound
# keeps the wire from the south edge short.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
