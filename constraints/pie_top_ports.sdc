set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The key tables have a typical view only, so their arcs take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# transport streams, west edge
set transport_inputs [get_ports -filter "direction == input" trn_*]
set transport_outputs [get_ports -filter "direction == output" trn_*]
set_input_delay {*}$core_outside -max 400 $transport_inputs
set_input_delay {*}$core_outside -min 0 $transport_inputs
set_output_delay {*}$core_outside -max 400 $transport_outputs
set_output_delay {*}$core_outside -min 0 $transport_outputs

# DMA streams, east edge
set dma_inputs [get_ports -filter "direction == input" dma_*]
set dma_outputs [get_ports -filter "direction == output" dma_*]
set_input_delay {*}$core_outside -max 500 $dma_inputs
set_input_delay {*}$core_outside -min 0 $dma_inputs
set_output_delay {*}$core_outside -max 500 $dma_outputs
set_output_delay {*}$core_outside -min 0 $dma_outputs

# APB, south edge
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Every path between the two clocks is part of the APB handshake: a request or acknowledge
# into a two-flop synchronizer, or data that is read only after the synchronized request or
# acknowledge and stays stable while it can be read. After a core reset the core takes no
# request for 31 cycles, so that a response acknowledged before the reset is loaded on the
# APB side before it can change. One core cycle bounds each path well inside the two
# synchronizer stages, and hold has no meaning between unrelated clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
