set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_height [ord::dbu_to_microns [$core dy]]

# macro origins on rows (0.27 um) and M4 tracks (0.048 um)
set grid 2.16

set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend rams $inst
  }
}
set rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $rams]
if {[llength $rams] != 2} {
  utl::error FLW 902 "expected two fakeram_256x64 context macros, found [llength $rams]"
}

set master [[lindex $rams 0] getMaster]
set ram_width [ord::dbu_to_microns [$master getWidth]]
set ram_height [ord::dbu_to_microns [$master getHeight]]

# stacked at mid height against the outer (west) edge, mirrored so that the pins face east
set lower_y [expr {$core_y + floor(($core_height / 2 - $ram_height) / $grid) * $grid}]
set upper_y [expr {$core_y + ceil(($lower_y - $core_y + $ram_height) / $grid) * $grid}]
set positions [list $lower_y $upper_y]

foreach ram $rams y $positions {
  $ram setOrient MY
  $ram setLocation [ord::microns_to_dbu $core_x] [ord::microns_to_dbu $y]
  $ram setPlacementStatus FIRM
}

# no cells in the gap between the two macros
set gap_bottom [expr {$lower_y + $ram_height}]
if {$upper_y > $gap_bottom} {
  create_blockage -region [list $core_x $gap_bottom [expr {$core_x + $ram_width + 1.08}] $upper_y]
}
