set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Macros go back on the tree beside the nearest register that shared their net. A macro
# clock pin loads a leaf as much as fifty registers, so each macro gets a leaf buffer of
# its own beside its pin, fed from the same branch as that register's leaf.
set count 0
foreach entry $::macro_clock_sinks {
  lassign $entry inst_name pin_name registers
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set best ""
  foreach name $registers {
    set register [$block findInst $name]
    if {$register eq "NULL"} {
      continue
    }
    set box [$register getBBox]
    set distance [expr {abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 941 "no register left beside the clock pin of $inst_name"
  }
  set leaf [[$best findITerm CLK] getNet]
  set leaf_buffer [[driver_of $leaf] getInst]
  foreach term [$leaf_buffer getITerms] {
    if {[$term isInputSignal]} {
      set branch [$term getNet]
    }
  }
  set trunk_buffer [[driver_of $branch] getInst]

  set buffer [odb::dbInst_create $block [$trunk_buffer getMaster] "clkbuf_macro_$count"]
  set net [odb::dbNet_create $block "clknet_macro_$count"]
  $net setSigType CLOCK
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} {
      $term connect $branch
    } elseif {[$term isOutputSignal]} {
      $term connect $net
    }
  }
  $iterm connect $net
  $buffer setLocation [$pin_box xMax] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 942 "$inst_name/$pin_name gets [$buffer getName] ([[$buffer getMaster] getName]) on [$branch getName], the branch of [$best getName]"
  incr count
}
global_connect
