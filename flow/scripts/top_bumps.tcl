set block [ord::get_db_block]

# bumps every 25 um, VDD and VSS in turn, centred on the core as the grid's straps are
proc bump_offset {length} {
  set bumps [expr {int(floor($length / 25.0))}]
  return [expr {0.1 * round(($length - 25.0 * ($bumps - 1)) / 0.2)}]
}

# the straps whose middles lie on the bump pitch from the first bump of their rail
proc bump_straps {spans first} {
  set pitch [ord::microns_to_dbu 50]
  set first [ord::microns_to_dbu $first]
  set tolerance [ord::microns_to_dbu 0.1]
  set found {}
  foreach span $spans {
    set centre [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
    set phase [expr {($centre - $first) % $pitch}]
    if {$phase <= $tolerance || $pitch - $phase <= $tolerance} {
      lappend found $span
    }
  }
  return $found
}

# a bump of each rail wherever its M8 and M9 straps cross on its 50 um pitch
set core [$block getCoreArea]
set first_x [bump_offset [ord::dbu_to_microns [$core dx]]]
set first_y [bump_offset [ord::dbu_to_microns [$core dy]]]
set bumps [open $::env(RESULTS_DIR)/bumps.csv w]
puts $bumps "net,layer,x_um,y_um"
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set rows {}
  set columns {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      switch [[$box getTechLayer] getName] {
        M8 { lappend rows [list [$box yMin] [$box yMax]] }
        M9 { lappend columns [list [$box xMin] [$box xMax]] }
      }
    }
  }
  set shift [expr {$name eq "VDD" ? 0 : 25}]
  set rows [bump_straps [lsort -unique $rows] [expr {$first_y + $shift}]]
  set columns [bump_straps [lsort -unique $columns] [expr {$first_x + $shift}]]
  if {[llength $rows] != 12 || [llength $columns] != 4} {
    utl::error FLW 905 "$name: [llength $rows] bump rows and [llength $columns] bump columns, expected 12 and 4"
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  set layer [[ord::get_db_tech] findLayer M9]
  foreach row [lsort -unique $rows] {
    foreach column [lsort -unique $columns] {
      lassign $row y0 y1
      lassign $column x0 x1
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
      $bpin setPlacementStatus FIRM
      puts $bumps [format "%s,M9,%.3f,%.3f" $name [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] \
        [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]]
    }
  }
}
close $bumps

source [file join [file dirname [info script]] pins_clear.tcl]

# M3 pins on the south edge keep clear of the vias that join the M5 straps to the rails
set clearance [ord::microns_to_dbu 0.06]
set track [ord::microns_to_dbu 0.036]
set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"
          && [$box yMin] < [[$block getDieArea] yMin] + [ord::microns_to_dbu 1]} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set moves {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M3" || [$box yMin] != [[$block getDieArea] yMin]} {
        continue
      }
      set shift 0
      foreach strap $straps {
        lassign $strap x0 x1
        if {[$box xMax] > $x0 - $clearance && [$box xMin] < $x1 + $clearance} {
          if {[$box xCenter] > ($x0 + $x1) / 2} {
            set shift [expr {int(ceil(double($x1 + $clearance - [$box xMin]) / $track)) * $track}]
          } else {
            set shift [expr {-int(ceil(double([$box xMax] - $x0 + $clearance) / $track)) * $track}]
          }
        }
      }
      if {$shift != 0} {
        lappend moves [list [$bterm getName] [ord::dbu_to_microns [expr {[$box xCenter] + $shift}]] \
          [ord::dbu_to_microns [$box dx]] [ord::dbu_to_microns [$box dy]]]
      }
    }
  }
}
foreach move $moves {
  lassign $move name x width height
  place_pin -pin_name $name -layer M3 -location [list $x 0] -pin_size [list $width $height] -force_to_die_boundary
}
utl::info FLW 904 "[llength $moves] south pins moved clear of the M5 straps' vias"
