source [file dirname [info script]]/../../constraints/pie_top_func.sdc

# 200 ps more setup uncertainty on the core clock, as a faster clock would take
set_clock_uncertainty -setup 230 [get_clocks core_clk]
