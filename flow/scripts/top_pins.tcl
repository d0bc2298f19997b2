set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set margin $::env(FLOORPLAN_END_MARGIN)
set channel $::env(FLOORPLAN_CHANNEL)
set pitch [expr {($die_height - 2 * $margin + $channel) / 4}]

source [file join [file dirname [info script]] pin_order.tcl]

# side edges: M4 and M6 in turn, every 0.096 um, from the passage centre outwards
proc place_side {names x centre direction} {
  set index 1
  foreach name $names {
    set layer [expr {$index % 2 == 0 ? "M4" : "M6"}]
    set y [expr {$centre + $direction * $index * 0.096}]
    set offset [dict get {M4 0.012 M6 0.016} $layer]
    set track [dict get {M4 0.048 M6 0.064} $layer]
    set y [expr {$offset + $track * round(($y - $offset) / $track)}]
    set width [expr {$layer eq "M4" ? 0.024 : 0.032}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list 0.240 $width] -force_to_die_boundary
    incr index
  }
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set stream_order {tvalid tready tlast tkeep tdata tuser}

# passage p: the south margin (0), the channels (1 to 3) and the north margin (4)
# a pipe's input arrives through the passage south of its row and its output leaves north of it
for {set passage 0} {$passage <= 4} {incr passage} {
  if {$passage == 0} {
    set centre [expr {$margin / 2}]
  } elseif {$passage == 4} {
    set centre [expr {$die_height - $margin / 2}]
  } else {
    set centre [expr {$margin + $passage * $pitch - $channel / 2}]
  }
  set below [expr {$passage - 1}]
  foreach {edge x inward outward} [list west 0 trn_rx trn_tx east $die_width dma_tx dma_rx] {
    if {$passage < 4} {
      set prefix $inward$passage
      place_side [ordered_pins $ports [lmap s $stream_order {string cat ${prefix}_ $s}]] $x $centre 1
    }
    if {$passage > 0} {
      set prefix $outward$below
      place_side [ordered_pins $ports [lmap s $stream_order {string cat ${prefix}_ $s}]] $x $centre -1
    }
  }
}

# clk on the west edge at mid height, in the middle passage
place_pin -pin_name clk -layer M4 -location [list 0 [expr {0.012 + 0.048 * round(($die_height / 2 - 0.012) / 0.048)}]] \
  -pin_size {0.240 0.024} -force_to_die_boundary

# south edge, under the spine: APB, resets, APB clock and test, M3 and M5 in turn
set south [concat \
  [ordered_pins $ports {apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata apb_pstrb apb_pprot}] \
  [ordered_pins $ports {pclk presetn rst_n test_mode scan_en scan_in scan_out}] \
  [ordered_pins $ports {apb_prdata apb_pready apb_pslverr}]]
set centre [expr {$die_width / 2}]
set start [expr {$centre - [llength $south] * 0.192 / 2}]
set index 0
foreach name $south {
  set layer [expr {$index % 2 == 0 ? "M3" : "M5"}]
  set offset [dict get {M3 0.009 M5 0.012} $layer]
  set track [dict get {M3 0.036 M5 0.048} $layer]
  set x [expr {$offset + $track * round(($start + $index * 0.192 - $offset) / $track)}]
  set width [expr {$layer eq "M3" ? 0.018 : 0.024}]
  place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size [list $width 0.240] -force_to_die_boundary
  incr index
}

foreach name $ports {
  set pins [[$block findBTerm $name] getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    utl::error FLW 935 "pin $name was left unplaced"
  }
}
