source [file join [file dirname [info script]] clock_tree_macros.tcl]
detailed_placement
estimate_parasitics -placement

# port budgets from the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# scan chains in the order of the built tree
if {[info exists ::env(SCAN_REORDER_TCL)] && $::env(SCAN_REORDER_TCL) ne ""} {
  source $::env(SCAN_REORDER_TCL)
}

report_clock_skew
report_worst_slack -max
report_worst_slack -min

proc worst_setup {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The tree clocks each root gate a partition's insertion delay ahead of the top's registers,
# and the gate's enable takes the stream's input valid straight from its port. Buffers in
# front of the gate's clock pin give that enable time, which the paths out of the partition
# pay for, so they go in only while the enable is the worse of the two.
set skew_master [[ord::get_db] findMaster $::env(ROOT_GATE_SKEW_BUFFER)]
foreach gate $::root_gates {
  set name [$gate getName]
  set enable [get_pins $name/ENA]
  set partition [dict get $::root_gate_partition $name]
  set partition_outputs [get_pins -of_objects [get_cells $partition] -filter "direction == output"]
  set box [$gate getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set count 0
  while {$count < $::env(ROOT_GATE_SKEW_LIMIT)} {
    set enable_slack [get_property $enable slack_max]
    set output_slack [worst_setup $partition_outputs]
    if {$enable_slack >= 0 || $output_slack < $enable_slack + 60} {
      break
    }
    insert_buffer -buffer_cell [$skew_master getName] -load_pins [get_pins $name/CLK] -location $location \
      -buffer_name clkskew_ -net_name clkskew_
    incr count
  }
  utl::info FLW 954 [format "%s: %d clock buffers ahead, enable slack %.1f ps, worst out of %s %.1f ps" \
    $name $count [get_property $enable slack_max] $partition [worst_setup $partition_outputs]]
}
detailed_placement
estimate_parasitics -placement

# Setup repair only: the port paths need most of their hold cells for the clock's spread
# over the tree, which only the global routes tell well enough.
report_worst_slack -max
report_worst_slack -min
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
