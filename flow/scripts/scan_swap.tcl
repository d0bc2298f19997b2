set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 910 "the design has no scan_en port"
}
set enable_net [$enable_port getNet]

# plain flops only: the asynchronous ones have no scan twin and stay off the chains
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF([HL])QN?x([0-9]+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> edge drive vt]} {
    lappend plain [list $inst "SDF${edge}x${drive}_ASAP7_75t_$vt" $vt]
  }
}

foreach entry $plain {
  lassign $entry inst scan_name vt
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "no scan flop $scan_name for [$inst getName]"
  }
  set name [$inst getName]
  set location [$inst getLocation]
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block $scan_master $name]
  $scan setLocation {*}$location

  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect

    # ASAP7 scan flops have only QN: a Q flop gets an inverter behind it
    if {$pin eq "Q"} {
      set inverted_net [odb::dbNet_create $block "${name}_qn"]
      [$scan findITerm QN] connect $inverted_net
      set inverter [odb::dbInst_create $block [$db findMaster "INVx2_ASAP7_75t_$vt"] "${name}_q"]
      [$inverter findITerm A] connect $inverted_net
      [$inverter findITerm Y] connect $net
      continue
    }
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
}

utl::info FLW 912 "[llength $plain] flops swapped for scan flops"

# clock gates whose test enable synthesis tied off take scan_en
proc tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net ne "NULL" && [tie_driver $net] eq "NULL"} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $enable_net
  incr gates
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [tie_driver $net]
    odb::dbNet_destroy $net
  }
}
utl::info FLW 913 "$gates clock gates take scan_en on their test enable"

# The constraints are read again, because lists of registers in them lost the flops that
# were swapped and would leave the scan flops out of their exceptions.
read_sdc $::env(FLOW_SDC_FILE)
