set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip $::env(FLOORPLAN_EDGE_STRIP)
set spine $::env(FLOORPLAN_SPINE)
set margin $::env(FLOORPLAN_END_MARGIN)
set channel $::env(FLOORPLAN_CHANNEL)

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# partitions: receive column west (R0), transmit column east (MY), row k from the south
set pipes [instances_of $block pie_pipe]
if {[llength $pipes] != 8} {
  utl::error FLW 930 "expected eight pie_pipe instances, found [llength $pipes]"
}
set pipe_master [[lindex $pipes 0] getMaster]
set pipe_width [ord::dbu_to_microns [$pipe_master getWidth]]
set pipe_height [ord::dbu_to_microns [$pipe_master getHeight]]
set pitch [expr {$pipe_height + $channel}]
set west_x $strip
set east_x [expr {$strip + $pipe_width + $spine}]

# lower edges on the 1.728 um step of the fin grid and the M4 and M6 tracks,
# left edges on the 0.432 um step of the sites and the M1 to M5 tracks
foreach {value step} [list $margin 1.728 $pitch 1.728 $west_x 0.432 $east_x 0.432] {
  if {abs($value / $step - round($value / $step)) > 1e-6} {
    utl::error FLW 931 "$value um is off the $step um grid"
  }
}

foreach inst $pipes {
  if {![regexp {(rx|tx)([0-3])$} [$inst getName] -> direction row]} {
    utl::error FLW 932 "cannot tell the direction and row of [$inst getName]"
  }
  set y [expr {$margin + $row * $pitch}]
  if {$direction eq "rx"} {
    place_fixed $inst $west_x $y R0
  } else {
    place_fixed $inst $east_x $y MY
  }
}

# channels hold no cells
for {set row 1} {$row < 4} {incr row} {
  set bottom [expr {$margin + $row * $pitch - $channel}]
  set top [expr {$margin + $row * $pitch}]
  foreach x [list $west_x $east_x] {
    create_blockage -region [list $x $bottom [expr {$x + $pipe_width}] $top]
  }
}

# key tables back to back on the spine axis within row 2, receive copy pins west, transmit copy MY;
# four sites between them keep the receive copy's supply pins clear of the other's obstruction
set tables [instances_of $block fakeram_256x128]
if {[llength $tables] != 2} {
  utl::error FLW 933 "expected two fakeram_256x128 key tables, found [llength $tables]"
}
set table_master [[lindex $tables 0] getMaster]
set table_width [ord::dbu_to_microns [$table_master getWidth]]
set table_height [ord::dbu_to_microns [$table_master getHeight]]
set site 0.054
set axis [expr {round(($west_x + $pipe_width + $spine / 2) / $site) * $site}]
set row_bottom [expr {$margin + $pitch}]
set table_y [expr {round(($row_bottom + ($pipe_height - $table_height) / 2) / 2.16) * 2.16}]
foreach inst $tables {
  if {[regexp {rx} [$inst getName]]} {
    place_fixed $inst [expr {floor(($axis - $table_width) / $site) * $site - 4 * $site}] $table_y R0
  } elseif {[regexp {tx} [$inst getName]]} {
    place_fixed $inst $axis $table_y MY
  } else {
    utl::error FLW 934 "cannot tell the direction of key table [$inst getName]"
  }
}
