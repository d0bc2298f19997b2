# Slew, setup and hold repair on the extracted wires, and the nets that it changed are
# routed again. Both corners are timed from the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
read_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# A long route round a channel mouth can take a net's slew past its limit, which only the
# extracted wires show. Such a net gets a buffer halfway to its farthest load. The repair
# of the flow is not used here, since it also buffers hundreds of nets over the
# partitions against coupling, which no limit asks for.
proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set box [[$iterm getInst] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}
global_route -start_incremental
set slow_nets {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set limit [sta::max_slew_check_limit $pin]
  if {$limit <= 0 || [get_property $pin slew_max] < $::env(ROUTED_SLEW_SHARE) * $limit} {
    continue
  }
  set net [get_nets -of_objects $pin]
  dict lappend slow_nets [get_full_name $net] $pin
}
set slew_buffer [lindex $::env(ROUTED_SLEW_BUFFER) 0]
dict for {name pins} $slow_nets {
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  lassign [pin_location $driver] driver_x driver_y
  set far ""
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [pin_location $pin] x y
    set length [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$far eq "" || $length > $far_length} {
      set far $pin
      set far_length $length
      set far_x $x
      set far_y $y
    }
  }
  set location [list [ord::dbu_to_microns [expr {($driver_x + $far_x) / 2}]] \
    [ord::dbu_to_microns [expr {($driver_y + $far_y) / 2}]]]
  insert_buffer -buffer_cell $slew_buffer -net $net -location $location -buffer_name slew_eco_ -net_name slew_eco_
  utl::info FLW 980 [format "%s: slew %.1f ps at %s, a buffer at (%.2f, %.2f)" $name \
    [get_property [lindex $pins 0] slew_max] [get_full_name [lindex $pins 0]] {*}$location]
}
utl::info FLW 981 "[dict size $slow_nets] nets buffered for slew"

repair_timing_helper -setup
set hold_cells [get_lib_cells $::env(HOLD_CELLS)]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -verbose

# Sign-off extracts the wires again and reads the clock nets with about 9% more load, so it
# found a port path's hold 15 ps worse than this stage did. Every register input under
# ROUTED_HOLD_CHECK of hold here, with setup to spare, gets one more hold buffer.
set hold_buffer [lindex $::env(HOLD_CELLS) 0]
set added 0
foreach pin [get_pins -hierarchical */D] {
  if {[get_property $pin slack_min] < $::env(ROUTED_HOLD_CHECK)
      && [get_property $pin slack_max] > $::env(ROUTED_HOLD_SETUP_SPARE)} {
    insert_buffer -buffer_cell $hold_buffer -load_pins $pin -buffer_name hold_signoff_ -net_name hold_signoff_
    incr added
  }
}
utl::info FLW 982 "$added register inputs got a hold buffer for sign-off's reading"
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
detailed_route {*}$::all_args

# The inputs timed above sat on nets that were changed and timed from estimates, against
# port budgets from the register of mean clock arrival when the tree was built, and this
# tool's own extraction read a port path's hold 15 ps better than sign-off's extractor
# (+14.7 against -0.38 ps on top_route_23). The routed layout is therefore extracted by
# that extractor and timed in a session of its own at the fast corner, and every register
# input under ROUTED_HOLD_FINAL_CHECK of hold there, with setup to spare here, gets one
# more hold buffer.
set check_odb $::env(RESULTS_DIR)/5_2_route_check.odb
set check_def $::env(RESULTS_DIR)/5_2_route_check.def
set check_spef $::env(RESULTS_DIR)/5_2_route_check.spef
set check_pins $::env(RESULTS_DIR)/5_2_route_check.pins
write_db $check_odb
write_def $check_def
exec env EXTRACT_DEF=$check_def EXTRACT_SPEF=$check_spef $::env(EXTRACT_EXE) -no_splash -no_init \
  -threads $::env(NUM_CORES) -exit $::env(EXTRACT_SCRIPT) > $::env(LOG_DIR)/5_2_route_extract.log 2>@1
set check_sdcs $::env(FLOW_SDC_FILE)
if {[info exists ::env(ROUTED_HOLD_SDCS)]} {
  set check_sdcs $::env(ROUTED_HOLD_SDCS)
}
file delete $check_pins
foreach check_sdc $check_sdcs {
  exec env CORNERS=$::env(ROUTED_HOLD_CORNER) CHECK_ODB=$check_odb CHECK_SPEF=$check_spef CHECK_PINS=$check_pins \
    CHECK_SDC=$check_sdc $::env(OPENROAD_EXE) -no_init -threads $::env(NUM_CORES) -exit $::env(HOLD_CHECK_SCRIPT) \
    >> $::env(LOG_DIR)/5_2_route_hold_check.log 2>@1
}

set late_pins {}
set file [open $check_pins]
foreach line [split [string trim [read $file]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name hold
  if {[lsearch -exact $late_pins [get_pins $name]] >= 0} {
    continue
  }
  set pin [get_pins $name]
  if {[get_property $pin slack_max] > $::env(ROUTED_HOLD_SETUP_SPARE)} {
    utl::info FLW 983 [format "%s: hold %.1f ps on the routed wires, one more hold buffer" $name $hold]
    lappend late_pins $pin
  }
}
close $file
utl::info FLW 984 "[llength $late_pins] register inputs get a hold buffer on the routed wires"
if {[llength $late_pins] > 0} {
  global_route -start_incremental
  unset_dont_use $hold_cells
  foreach pin $late_pins {
    insert_buffer -buffer_cell $hold_buffer -load_pins $pin -buffer_name hold_routed_ -net_name hold_routed_
  }
  set_dont_use $hold_cells
  detailed_placement
  global_route -end_incremental
  detailed_route {*}$::all_args
}
