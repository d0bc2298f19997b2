set block [ord::get_db_block]

# a bump of each rail wherever its M8 and M9 straps cross, 50 um apart on each rail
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
