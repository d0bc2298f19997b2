lassign $argv top out_dir threads
set library_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow corner, LVT first: it sets the units and gives the flip-flops and clock gates
set cell_libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend cell_libraries {*}[glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $cell_libraries

# macros last, since they are in ns and pF
read_liberty [list $library_dir/fakeram_256x64.lib $library_dir/fakeram_256x128.lib]

# timing views of black boxes, and parameters of the top
set parameters {}
foreach word [lrange $argv 3 end] {
    if {[string match *.lib $word]} {
        read_liberty $word
    } else {
        lappend parameters $word
    }
}

# DFFHQx4 and DFFLQx4 have no scan twin, and scan flip-flops come later.
# Sequential cells of the other Vts are barred so that every register and gate is LVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFF*_R DFF*_SL ICG*_SL DHL* DLL*}

# SYNTH_ALLOW_CELLS frees barred cells again, such as the inverting AOI and OAI gates of
# the smallest drives, which can take in the inverter behind a flip-flop's inverted output
if {[info exists env(SYNTH_ALLOW_CELLS)]} {
    unset_dont_use $env(SYNTH_ALLOW_CELLS)
}
set_thread_count $threads

# design
set read_options [list -top $top]
foreach parameter $parameters {
    lappend read_options -parameter $parameter
}
set resets rst_n
if {$top eq "pie_top"} {
    lappend read_options -blackbox pie_pipe
    lappend resets presetn
}
read_rtl {*}$read_options [glob rtl/*.sv]
set_reset_inputs $resets

# Registers keep their names and polarity, so that they pair with the RTL. Under the policy
# keep each enable also stays a multiplexer of its own ahead of the register's data, while
# under free (SYNTH_REGISTER_POLICY) it may merge into the data logic.
set register_policy keep
if {[info exists env(SYNTH_REGISTER_POLICY)]} {
    set register_policy $env(SYNTH_REGISTER_POLICY)
}
set_register_policy $register_policy
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells ICGx1_ASAP7_75t_L

read_sdc -read_dir /opt/signoff constraints/${top}_func.sdc

# Cells are built against a late derate 5% beyond the constraints' own, so that
# placement starts with some 50 ps in hand on the longest paths.
set_timing_derate -late 1.10 -cell_delay

# the hints and inner stages guide the equivalence check
synthesize -stages $out_dir/hints
write_netlist $out_dir/$top.v
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -group_path_count 10 -format end > $out_dir/endpoints.txt
report_checks -group_path_count 10 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_self_check -steps > $out_dir/self_check.txt
