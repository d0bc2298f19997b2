source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_spef $::env(CHECK_SPEF)

# Port budgets count from the register of mean clock arrival, which the constraints find
# again here on the extracted wires, as sign-off does. The stage's own constraints keep the
# register found when the tree was built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

set pins [open $::env(CHECK_PINS) w]
foreach pin [get_pins -hierarchical */D] {
  set hold [get_property $pin slack_min]
  if {$hold < $::env(ROUTED_HOLD_FINAL_CHECK)} {
    puts $pins [list [get_full_name $pin] $hold]
  }
}
close $pins
