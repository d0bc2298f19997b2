set block [ord::get_db_block]
set margin [ord::microns_to_dbu 0.064]

# supply straps that reach the die edge: pins in their way move one routing layer down
set lower {M5 {M3 x 0.009 0.036} M6 {M4 y 0.012 0.048}}

set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [dict exists $lower [[$box getTechLayer] getName]]} {
        lappend straps [list [[$box getTechLayer] getName] \
          [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      }
    }
  }
}

set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set hit {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      foreach strap $straps {
        lassign $strap strap_layer x0 y0 x1 y1
        if {$strap_layer eq $layer && [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          set hit [list $layer [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
            [ord::dbu_to_microns [$box dx]] [ord::dbu_to_microns [$box dy]]]
        }
      }
    }
  }
  if {$hit eq ""} {
    continue
  }
  lassign $hit layer x y width height
  lassign [dict get $lower $layer] new_layer axis offset pitch
  if {$axis eq "x"} {
    set x [expr {$offset + $pitch * round(($x - $offset) / $pitch)}]
    set size [list 0.018 $height]
  } else {
    set y [expr {$offset + $pitch * round(($y - $offset) / $pitch)}]
    set size [list $width 0.024]
  }
  place_pin -pin_name [$bterm getName] -layer $new_layer -location [list $x $y] -pin_size $size -force_to_die_boundary
  incr moved
}
utl::info FLW 903 "$moved pins moved one layer down, clear of the supply straps"
