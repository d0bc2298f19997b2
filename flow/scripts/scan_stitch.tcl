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

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[llength [signal_inputs $inst]] == 1} {
      set net [[lindex [signal_inputs $inst] 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the flop that a net comes from, through buffers and inverters
proc source_flop {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    if {[llength [signal_inputs $inst]] != 1} {
      return "NULL"
    }
    set net [[lindex [signal_inputs $inst] 0] getNet]
  }
  return "NULL"
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine through bands of 5.4 um along the long side of the die, so that a chain
# crosses from one column of the floorplan to the next only once
proc serpentine {insts} {
  set die [[ord::get_db_block] getDieArea]
  set upright [expr {[$die dy] > [$die dx]}]
  set band [ord::microns_to_dbu 5.4]
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    if {$upright} {
      lassign [list $y $x] x y
    }
    set row [expr {$y / $band}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# The port's buffer, where it alone drives the port's net and the stitching has left its
# input undriven (the chain's last partition fed it), else NULL. A buffer fed by a tie
# cell is left to the flow, which removes it once the port is taken off it.
proc port_buffer {net} {
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    return "NULL"
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return "NULL"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match HB* $master]} {
    return "NULL"
  }
  set input [input_of $inst]
  if {$input eq "NULL" || ([$input getNet] ne "NULL" && [driver_of [$input getNet]] ne "NULL")} {
    return "NULL"
  }
  return $inst
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc drop_dead_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set driver [driver_of $net]
  if {[llength [$net getITerms]] == 1 && $driver ne "NULL"
      && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    return 1
  }
  return 0
}

# scan flops and hardened partitions, grouped by clock domain
set domains [dict create]
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] ne "NULL" && [string match SDF* [$master getName]]} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  } elseif {[$master isBlock] && [$master findMTerm {scan_in[0]}] ne "NULL"} {
    lappend partitions $inst
  }
}
if {[dict exists $domains ""]} {
  utl::error FLW 920 "[llength [dict get $domains {}]] scan flops have no clock port behind them"
}

# the largest domain takes SCAN_CHAINS chains and every other domain one more
set order [lsort -decreasing -command {apply {{a b} {
  upvar domains domains
  expr {[llength [dict get $domains $a]] - [llength [dict get $domains $b]]}
}}} [dict keys $domains]]
set core_chains $::env(SCAN_CHAINS)
set chain_count [expr {$core_chains + [llength $order] - 1}]
set scan_ins [llength [lsearch -all -inline -glob [lmap b [$block getBTerms] {$b getName}] {scan_in\[*}]]
if {$scan_ins != $chain_count} {
  utl::error FLW 921 "$chain_count chains for domains $order, but the design has $scan_ins scan_in ports"
}

# a synchronizer's first stage goes right before its second stage, so that it drives nothing else
proc first_stage_target {inst domain_of} {
  set source [source_flop [[$inst findITerm D] getNet]]
  if {$source eq "NULL" || ![dict exists $domain_of $source]
      || [dict get $domain_of $source] eq [dict get $domain_of $inst]} {
    return "NULL"
  }
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    return "NULL"
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

set domain_of [dict create]
dict for {domain insts} $domains {
  foreach inst $insts {
    dict set domain_of $inst $domain
  }
}
foreach inst $partitions {
  dict set domain_of $inst [clock_root [$inst findITerm clk]]
}

# Partitions keep the order in which the RTL chains them, right behind the scan inputs, so
# that each partition's scan inputs are driven as in the synthesized netlist and the
# equivalence of the partitions' inputs holds. The top's own flops follow them.
proc through_buffers {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set load [lindex [$net getITerms] 0]
    set master [[[$load getInst] getMaster] getName]
    if {![$load isInputSignal] || !([string match BUF* $master] || [string match HB* $master])} {
      break
    }
    set net [[[$load getInst] findITerm Y] getNet]
  }
  return $net
}

set loop {}
set net [through_buffers [[$block findBTerm {scan_in[0]}] getNet]]
while {[llength $loop] < [llength $partitions]} {
  set next "NULL"
  foreach inst $partitions {
    if {[[$inst findITerm {scan_in[0]}] getNet] eq $net} {
      set next $inst
    }
  }
  if {$next eq "NULL"} {
    utl::error FLW 924 "the partitions' scan chain breaks after [llength $loop] of [llength $partitions] partitions"
  }
  lappend loop $next
  set net [[$next findITerm {scan_out[0]}] getNet]
}

set chains {}
foreach domain $order {
  set first_stages [dict create]
  set rest {}
  foreach inst [dict get $domains $domain] {
    set target [first_stage_target $inst $domain_of]
    if {$target ne "NULL" && [dict exists $domain_of $target]} {
      dict set first_stages $target $inst
    } else {
      lappend rest $inst
    }
  }
  set sorted [serpentine $rest]
  set count [expr {$domain eq [lindex $order 0] ? $core_chains : 1}]
  set size [expr {int(ceil(double([llength $sorted]) / $count))}]
  for {set part 0} {$part < $count} {incr part} {
    set members {}
    foreach inst [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {
      if {[dict exists $first_stages $inst]} {
        lappend members [dict get $first_stages $inst]
        dict unset first_stages $inst
      }
      lappend members $inst
    }
    if {$domain eq [lindex $order 0]} {
      set members [concat [lmap partition $loop {
        expr {[dict get $domain_of $partition] eq $domain ? $partition : [continue]}
      }] $members]
    }
    lappend chains $members
  }
  # second stages off the chains: their first stages lead a chain
  dict for {target inst} $first_stages {
    set chain [lindex $chains end]
    lset chains end [linsert $chain 0 $inst]
  }
}

# stitch each chain from scan_in[k] to scan_out[k]
set total 0
for {set k 0} {$k < [llength $chains]} {incr k} {
  set previous [through_buffers [[$block findBTerm "scan_in\[$k\]"] getNet]]
  foreach member [lindex $chains $k] {
    if {[[$member getMaster] isBlock]} {
      set input [$member findITerm "scan_in\[$k\]"]
      set output [$member findITerm "scan_out\[$k\]"]
      set old [$output getNet]
      $output disconnect
      drop_dead_tie $old
      set output_name "[$member getName]_scan_out_$k"
    } else {
      set input [$member findITerm SI]
      set output [$member findITerm QN]
      set output_name "[$member getName]_qn"
      incr total
    }
    set old [$input getNet]
    $input disconnect
    drop_dead_tie $old
    $input connect $previous
    set previous [output_net $output $output_name]
  }
  set port [$block findBTerm "scan_out\[$k\]"]
  set old [$port getNet]
  set buffer [port_buffer $old]
  if {$buffer ne "NULL"} {
    # the port's buffer stays, and the chain takes its input
    set buffer_input [input_of $buffer]
    set dangling [$buffer_input getNet]
    $buffer_input disconnect
    drop_dead_tie $dangling
    $buffer_input connect $previous
  } else {
    $port connect $previous

    # a constant net that still feeds other pins gives up the port's name
    if {![drop_dead_tie $old] && [$old getName] eq [$port getName]} {
      $old rename "scan_out_${k}_constant"
    }
  }
  utl::info FLW 922 "scan chain $k: [llength [lindex $chains $k]] elements"
}
utl::info FLW 923 "$total scan flops stitched into [llength $chains] chains"
