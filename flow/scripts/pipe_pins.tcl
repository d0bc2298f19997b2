set block [ord::get_db_block]
set die [$block getDieArea]
set edge_x [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die dy]]

# one pin slot every 0.192 um, M4 and M6 in turn, both on their track grids
set slot 0.192

source [file join [file dirname [info script]] pin_order.tcl]

proc place_group {names first_slot edge_x slot} {
  set index $first_slot
  foreach name $names {
    set layer [expr {$index % 2 == 0 ? "M4" : "M6"}]
    set y [expr {$index * $slot + [dict get {M4 0.012 M6 0.016} $layer]}]
    set width [expr {$layer eq "M4" ? 0.024 : 0.032}]
    place_pin -pin_name $name -layer $layer -location [list $edge_x $y] \
      -pin_size [list 0.240 $width] -force_to_die_boundary
    incr index
  }
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}

# input stream at the south end, output stream at the north end
set stream_order {tvalid tready tlast tkeep tdata tuser}
set inputs [ordered_pins [lsearch -all -inline -glob $ports in_*] [lmap s $stream_order {string cat in_ $s}]]
set outputs [ordered_pins [lsearch -all -inline -glob $ports out_*] [lmap s $stream_order {string cat out_ $s}]]

# descriptor, events, test and clock pins around mid edge, clk in the middle
set middle [lsearch -all -inline -not -glob [lsearch -all -inline -not -glob $ports in_*] out_*]
set middle_south [ordered_pins [lsearch -all -inline -regexp $middle {^(desc_req_|desc_rsp_valid|err_event|busy|pipe_dir)}] \
  {desc_req_valid desc_req_key desc_rsp_valid busy err_event pipe_dir}]
set data [ordered_pins [lsearch -all -inline -glob $middle desc_rsp_data*] {desc_rsp_data}]
set half [expr {[llength $data] / 2}]
set centre [ordered_pins [lsearch -all -inline -regexp $middle {^(clk|rst_n|scan_)}] {scan_in scan_en rst_n clk scan_out}]
set middle_north [ordered_pins [lsearch -all -inline -glob $middle bist_*] {bist_start bist_busy bist_done bist_fail}]
set middle [concat $middle_south [lrange $data 0 $half-1] $centre [lrange $data $half end] $middle_north]

set slots [expr {int(floor($height / $slot))}]
set south_start 5
set north_start [expr {$slots - 5 - [llength $outputs]}]
set clk_slot [expr {int($slots / 2)}]
set middle_start [expr {$clk_slot - [lsearch -exact $middle clk]}]

place_group $inputs $south_start $edge_x $slot
place_group $middle $middle_start $edge_x $slot
place_group $outputs $north_start $edge_x $slot

foreach name $ports {
  set pins [[$block findBTerm $name] getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    utl::error FLW 901 "pin $name was left unplaced"
  }
}
