set block [ord::get_db_block]

# each rail's straps come in bundles of five, and a bump stands over the middle one
proc bundle_middles {spans} {
  set step [ord::microns_to_dbu 4.2]
  set tolerance [ord::microns_to_dbu 0.1]
  set centres [lmap span $spans {expr {([lindex $span 0] + [lindex $span 1]) / 2}}]
  set middles {}
  foreach span $spans centre $centres {
    set neighbours 0
    foreach other $centres {
      foreach offset [list [expr {-2 * $step}] [expr {-$step}] $step [expr {2 * $step}]] {
        if {abs($other - $centre - $offset) <= $tolerance} {
          incr neighbours
        }
      }
    }
    if {$neighbours == 4} {
      lappend middles $span
    }
  }
  return $middles
}

# a bump of each rail wherever the middle straps of its M8 and M9 bundles cross, 50 um apart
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
  set rows [bundle_middles [lsort -unique $rows]]
  set columns [bundle_middles [lsort -unique $columns]]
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
