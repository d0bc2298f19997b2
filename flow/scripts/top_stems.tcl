# Each stream's tvalid goes from its port into its root gate's enable, the BIST idle check
# and the input slice's load enables, which all need most of the cycle, and into the
# slice's valid registers, which need hold cells. Repairs keep off the part of each tvalid
# net that all of them share, so that hold cells go on the registers' own branches.
proc tvalid_stem {port} {
  set stem {}
  set net [$port getNet]
  while {$net ne "NULL"} {
    lappend stem [$net getName]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {[string match *_hold_branch* [$inst getName]]} {
      break
    }
    set inputs 0
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        incr inputs
      } elseif {[$iterm isOutputSignal]} {
        set next [$iterm getNet]
      }
    }
    if {$inputs != 1} {
      break
    }
    set net $next
  }
  return $stem
}

# registers and clock gates on the end of a stem get a branch of their own
proc sequential_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lappend loads [get_pins [$iterm getName]]
    }
  }
  return $loads
}

set ::tvalid_stems {}
set branches 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match *_tvalid [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set stem [tvalid_stem $bterm]
  set loads [sequential_loads [[ord::get_db_block] findNet [lindex $stem end]]]
  if {[llength $loads] > 0} {
    insert_buffer -buffer_cell $::env(ROOT_GATE_SKEW_BUFFER) -load_pins $loads \
      -buffer_name [$bterm getName]_hold_branch -net_name [$bterm getName]_hold_branch
    incr branches
  }
  lappend ::tvalid_stems {*}$stem
}
utl::info FLW 961 "repairs keep off [llength $::tvalid_stems] nets of the tvalid inputs, $branches branches for their registers"
