set block [ord::get_db_block]
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# the row end nearest to x on the row at y, a tap's width inside it
proc row_end_near {rows x y} {
  set best ""
  foreach row $rows {
    set box [$row getBBox]
    if {[$box yMin] != $y} {
      continue
    }
    foreach end [list [expr {[$box xMin] + 4 * [[$row getSite] getWidth]}] \
        [expr {[$box xMax] - 4 * [[$row getSite] getWidth]}]] {
      if {$best eq "" || abs($end - $x) < abs($best - $x)} {
        set best $end
      }
    }
  }
  return $best
}

# root gates, each the clock gate of one partition's clock pin, in the spine beside that pin;
# the wrapper's smallest gate would add its slow edge to every partition's insertion delay
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master findMTerm clk] eq "NULL"} {
    continue
  }
  set pin [$inst findITerm clk]
  set driver [driver_of [$pin getNet]]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set gate [$driver getInst]
  set gate_width [[$gate getMaster] getWidth]
  set pin_box [$pin getBBox]
  set y [expr {int(round(double([$pin_box yCenter] - $row_height / 2) / $row_height)) * $row_height}]
  set x [row_end_near $rows [$pin_box xCenter] $y]
  if {$x eq ""} {
    utl::error FLW 953 "no row beside [$inst getName]/clk"
  }
  if {$x < [$pin_box xCenter]} {
    set x [expr {$x - $gate_width}]
  }
  $gate swapMaster [[ord::get_db] findMaster $::env(ROOT_GATE_CELL)]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend ::root_gates $gate
  dict set ::root_gate_partition [$gate getName] [$inst getName]
  utl::info FLW 951 "[$gate getName] beside [$inst getName]/clk at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
  incr gates
}
if {$gates != 8} {
  utl::error FLW 952 "expected eight root gates, found $gates"
}
detailed_placement
foreach gate $::root_gates {
  $gate setPlacementStatus FIRM
}

source [file join [file dirname [info script]] clock_tree_pre.tcl]
