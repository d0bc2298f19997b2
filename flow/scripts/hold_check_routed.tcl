source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_spef $::env(CHECK_SPEF)

# Port budgets count from the register of mean clock arrival, which the constraints find
# again here on the extracted wires, as sign-off does. The stage's own constraints keep the
# register found when the tree was built.
set ::clock_tree_built 1
if {[info exists ::env(CHECK_SDC)]} {
  read_sdc $::env(CHECK_SDC)
} else {
  read_sdc $::env(FLOW_SDC_FILE)
}
set_propagated_clock [all_clocks]

set pins [open $::env(CHECK_PINS) a]
set check_pins */D
if {[info exists ::env(ROUTED_HOLD_PINS)]} {
  set check_pins $::env(ROUTED_HOLD_PINS)
}
foreach pin [get_pins -hierarchical $check_pins] {
  set hold [get_property $pin slack_min]
  if {$hold < $::env(ROUTED_HOLD_FINAL_CHECK)} {
    puts $pins [list [get_full_name $pin] $hold]
  }
}
close $pins
