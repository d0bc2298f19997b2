# Each stream input bit reaches spare_data directly and out_data through the entry gate,
# and both need about the same hold delay against the port budget. That delay goes in
# once, on the net where the bit splits, so that the repair after it pads each branch only
# for what is left. Clock ports are never taken: a cell on a clock's root delays every
# register against port budgets fixed when the tree was built.

proc port_hold_is_buffer {cell} {
  return [get_property [get_lib_cells -of_objects $cell] is_buffer]
}

# the loads of the net where a port's bit splits
proc port_hold_split_loads {port} {
  set net [get_nets -of_objects $port]
  set guard 0
  while {[incr guard] < 20} {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} {
      break
    }
    set cell [get_cells -of_objects $loads]
    if {![port_hold_is_buffer $cell]} {
      break
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
  return $loads
}

proc port_hold_bits {patterns} {
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set bits {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet -filter "direction == input" $pattern] {
      if {[get_full_name $port] in $clock_sources} {
        continue
      }
      set loads [port_hold_split_loads $port]
      if {[llength $loads] > 0} {
        lappend bits $loads
      }
    }
  }
  return $bits
}

proc port_hold_centroid {loads} {
  set x 0
  set y 0
  foreach pin $loads {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  set n [llength $loads]
  return [list [ord::dbu_to_microns [expr {$x / $n}]] [ord::dbu_to_microns [expr {$y / $n}]]]
}

# a slack of a timed path, in ps: not INF nor NaN
proc port_hold_timed {slack} {
  return [expr {[string is double -strict $slack] && ![catch {expr {abs($slack) < 1e6}} timed] && $timed}]
}

# the largest need for hold slack among the loads against their targets (ps, as
# get_property gives slacks); loads without a hold path count for nothing
proc port_hold_need {loads targets} {
  set need -1e30
  foreach pin $loads target $targets {
    set slack [get_property $pin slack_min]
    if {[port_hold_timed $slack] && [port_hold_timed $target] && $target - $slack > $need} {
      set need [expr {$target - $slack}]
    }
  }
  return $need
}

proc port_hold_least_setup {loads} {
  set least 1e30
  foreach pin $loads {
    set slack [get_property $pin slack_max]
    if {[port_hold_timed $slack] && $slack < $least} {
      set least $slack
    }
  }
  return $least
}

# Pads the bits, each a list of loads and a list of the hold slack that each load is to
# reach, keeping setup slack spare at each load. Returns the number of cells that stay.
proc port_hold_pad {bits spare cells delays rounds} {
  set kept 0
  set active $bits
  for {set round 1} {$round <= $rounds && [llength $active] > 0} {incr round} {
    set placed {}
    foreach bit $active {
      lassign $bit loads targets
      set need [port_hold_need $loads $targets]
      if {$need <= 0} {
        continue
      }
      set choice [expr {[llength $cells] - 1}]
      for {set i 0} {$i < [llength $cells]} {incr i} {
        if {[lindex $delays $i] >= $need} {
          set choice $i
          break
        }
      }
      set buffer [insert_buffer -buffer_cell [lindex $cells $choice] -load_pins $loads \
        -location [port_hold_centroid $loads] -buffer_name hold_port_ -net_name hold_port_]
      lappend placed [list $bit $buffer $choice]
    }
    estimate_parasitics -placement

    set counts [lrepeat [llength $cells] 0]
    set smaller 0
    set removed 0
    set next {}
    foreach item $placed {
      lassign $item bit buffer choice
      set loads [lindex $bit 0]
      while {[port_hold_least_setup $loads] < $spare && $choice > 0} {
        incr choice -1
        replace_cell $buffer [lindex $cells $choice]
        incr smaller
      }
      if {[port_hold_least_setup $loads] < $spare} {
        remove_buffers $buffer
        incr removed
        continue
      }
      lset counts $choice [expr {[lindex $counts $choice] + 1}]
      incr kept
      lappend next $bit
    }
    if {$smaller > 0 || $removed > 0} {
      estimate_parasitics -placement
    }
    set by_cell {}
    foreach cell $cells count $counts {
      lappend by_cell "$count [lindex [split $cell _] 0]"
    }
    utl::info FLW 985 [format "round %d: %d of %d stream bits get a hold cell at their split (%s); %d made smaller and %d taken out for setup" \
      $round [llength $next] [llength $active] [join $by_cell ", "] $smaller $removed]
    set active $next
  }
  return $kept
}

set port_hold_all [port_hold_bits $::env(PORT_HOLD_PORTS)]
set port_hold_bits {}
foreach loads $port_hold_all {
  lappend port_hold_bits [list $loads [lrepeat [llength $loads] $::env(PORT_HOLD_TARGET)]]
}
set port_hold_kept [port_hold_pad $port_hold_bits $::env(PORT_HOLD_SETUP_SPARE) $::env(PORT_HOLD_CELLS) \
  $::env(PORT_HOLD_DELAYS) $::env(PORT_HOLD_ROUNDS)]
utl::info FLW 986 "$port_hold_kept hold cells at the splits of [llength $port_hold_bits] of [llength $port_hold_all] stream input bits"
