set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_element {inst} {
  return [expr {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"}]
}

# the flop or partition whose scan output reaches a net, through buffers, else NULL
proc scan_source {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    if {[is_element $inst]} {
      return $inst
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return "NULL"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return "NULL"
}

# the clock path of a flop, leaf buffer first, through buffers, inverters and clock gates
proc clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    lappend path [$cell getName]
    set clock_pin [$cell findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
    } else {
      set net [[lindex [signal_inputs $cell] 0] getNet]
    }
  }
  return $path
}

# buffers left driving nothing once their scan input moved, back to the element ahead
proc drop_unloaded {net} {
  set dropped 0
  while {$net ne "NULL" && [llength [loads_of $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      break
    }
    set inst [$driver getInst]
    if {[is_element $inst]} {
      break
    }
    set input_net [[lindex [signal_inputs $inst] 0] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr dropped
    set net $input_net
  }
  return $dropped
}

# Chains as stitched, each from its last flop to its first. A buffer on the way to scan_out
# that also drives logic stays, and the chain's tail is the first pin after it. The first
# flop takes the partition's scan output itself, since the buffers on the way led to the
# flop that stood there before.
set chains {}
set scan_outs [lsearch -all -inline -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out\[*}]
for {set k 0} {$k < [llength $scan_outs]} {incr k} {
  set port [$block findBTerm "scan_out\[$k\]"]
  set tail $port
  set dedicated 1
  set net [$port getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      utl::error FLW 960 "scan_out\[$k\] has no driver"
    }
    set inst [$driver getInst]
    if {[is_element $inst]} {
      break
    }
    set input [lindex [signal_inputs $inst] 0]
    if {$dedicated && [llength [loads_of $net]] + [llength [$net getBTerms]] == 1} {
      set tail $input
    } else {
      set dedicated 0
    }
    set net [$input getNet]
  }
  set flops {}
  while {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
    set flops [linsert $flops 0 $inst]
    set head_net [[$inst findITerm SI] getNet]
    set inst [scan_source $head_net]
  }
  if {$inst ne "NULL"} {
    set head_net [[$inst findITerm "scan_out\[$k\]"] getNet]
  }
  lappend chains [dict create tail $tail head $head_net flops $flops root [lindex [clock_path [lindex $flops 0]] end]]
}

set arrival [dict create]
set leaf_of [dict create]
foreach chain $chains {
  foreach flop [dict get $chain flops] {
    set name [$flop getName]
    dict set arrival $name [get_property [get_pins $name/CLK] arrival_min_rise]
    dict set leaf_of $name [lindex [clock_path $flop] 0]
  }
}

proc leaf_neighbours {flops leaf_of} {
  set count 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[dict get $leaf_of [[lindex $flops $i] getName]] eq [dict get $leaf_of [[lindex $flops $i-1] getName]]} {
      incr count
    }
  }
  return $count
}
set old_neighbours [tcl::mathop::+ {*}[lmap chain $chains {leaf_neighbours [dict get $chain flops] $leaf_of}]]

# A flop whose output drives its successor's D as well as its SI, as the first stage of a
# synchronizer does, stays right ahead of that successor, so that it drives nothing else.
set first_stage [dict create]
foreach chain $chains {
  set flops [dict get $chain flops]
  for {set i 1} {$i < [llength $flops]} {incr i} {
    set flop [lindex $flops $i]
    set data_net [[$flop findITerm D] getNet]
    if {$data_net ne "NULL" && $data_net eq [[$flop findITerm SI] getNet]} {
      dict set first_stage [$flop getName] [[lindex $flops $i-1] getName]
    }
  }
}
set first_stages [dict values $first_stage]

# the tree above the flops, leaves first
set children [dict create]
foreach chain $chains {
  foreach flop [dict get $chain flops] {
    set child [$flop getName]
    if {$child in $first_stages} {
      continue
    }
    foreach node [clock_path $flop] {
      if {[dict exists $children $node] && $child in [dict get $children $node]} {
        break
      }
      dict lappend children $node $child
      set child $node
    }
  }
}

proc mean_arrival {node children arrival} {
  if {![dict exists $children $node]} {
    return [dict get $arrival $node]
  }
  set sum 0.0
  foreach child [dict get $children $node] {
    set sum [expr {$sum + [mean_arrival $child $children $arrival]}]
  }
  return [expr {$sum / [llength [dict get $children $node]]}]
}

proc centre {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# the flops of one leaf buffer, each next the nearest to the last, with first stages ahead
proc leaf_order {names first_stage position_name} {
  upvar 1 $position_name last_position
  set order {}
  while {[llength $names] > 0} {
    set best ""
    foreach name $names {
      lassign [centre $name] x y
      set distance [expr {abs($x - [lindex $last_position 0]) + abs($y - [lindex $last_position 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    set names [lsearch -all -inline -not -exact $names $best]
    set stages [list $best]
    while {[dict exists $first_stage [lindex $stages 0]]} {
      set stages [linsert $stages 0 [dict get $first_stage [lindex $stages 0]]]
    }
    lappend order {*}$stages
    set last_position [centre $best]
  }
  return $order
}

# Flops follow the tree depth first, so that neighbours share a leaf buffer or the nearest
# branch. Branches go from the latest clock to the earliest, so that a shift path between
# two of them is captured no later than it is launched.
proc tree_order {node children arrival first_stage position_name} {
  upvar 1 $position_name position
  set keyed {}
  set leaves {}
  foreach child [dict get $children $node] {
    if {[dict exists $children $child]} {
      lappend keyed [list [mean_arrival $child $children $arrival] $child]
    } else {
      lappend leaves $child
    }
  }
  set order [leaf_order $leaves $first_stage position]
  foreach item [lsort -real -decreasing -index 0 $keyed] {
    lappend order {*}[tree_order [lindex $item 1] $children $arrival $first_stage position]
  }
  return $order
}

# chains of one clock share out its flops in tree order, each keeping its length
set new_chains {}
foreach root [lsort -unique [lmap chain $chains {dict get $chain root}]] {
  set members {}
  set expected 0
  for {set k 0} {$k < [llength $chains]} {incr k} {
    if {[dict get [lindex $chains $k] root] eq $root} {
      lappend members $k
      incr expected [llength [dict get [lindex $chains $k] flops]]
    }
  }
  set position [centre [[lindex [dict get [lindex $chains [lindex $members 0]] flops] 0] getName]]
  set order [lmap name [tree_order $root $children $arrival $first_stage position] {$block findInst $name}]
  if {[llength $order] != $expected} {
    utl::error FLW 962 "the tree under $root holds [llength $order] of the $expected scan flops of its chains"
  }
  set start 0
  foreach k $members {
    set end [expr {$start + [llength [dict get [lindex $chains $k] flops]]}]
    while {$end < [llength $order] && [dict exists $first_stage [[lindex $order $end] getName]]} {
      incr end
    }
    if {$k == [lindex $members end]} {
      set end [llength $order]
    }
    dict set new_chains $k [lrange $order $start $end-1]
    set start $end
  }
}

# Every scan input leaves its net before any is stitched anew, so that the buffers of the
# old order are removed only once nothing is left on them.
set old_nets {}
foreach chain $chains {
  foreach flop [dict get $chain flops] {
    lappend old_nets [[$flop findITerm SI] getNet]
    [$flop findITerm SI] disconnect
  }
  lappend old_nets [[dict get $chain tail] getNet]
  [dict get $chain tail] disconnect
}

set new_neighbours 0
dict for {k flops} $new_chains {
  set chain [lindex $chains $k]
  set previous [dict get $chain head]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  [dict get $chain tail] connect $previous
  set neighbours [leaf_neighbours $flops $leaf_of]
  incr new_neighbours $neighbours
  utl::info FLW 963 "scan chain $k: [llength $flops] top flops in clock tree order, $neighbours behind a flop of the same leaf"
}

set dropped 0
foreach net [lsort -unique $old_nets] {
  incr dropped [drop_unloaded $net]
}
utl::info FLW 964 "scan flops behind a flop of the same leaf: $old_neighbours as stitched, $new_neighbours in tree order; $dropped buffers of the old order removed"
estimate_parasitics -placement
