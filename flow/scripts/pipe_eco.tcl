# Functional ECO on the routed partition: the patch's cells go on free sites, every other
# cell stays where it is, and only the nets whose pins changed are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# cells of the start, with their placement status
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# patch edits
set touched_nets {}
proc eco_remove_instance {name} {
  global block touched_nets
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched_nets [$net getName]
    }
  }
  utl::info FLW 990 "removed [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
}

proc eco_add_instance {name master_name x y orient} {
  global block db
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [dict get {N R0 FS MX} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  utl::info FLW 991 "added $name ($master_name) at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
}

proc eco_connect {inst_name pin net_name} {
  global block touched_nets
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 992 "no net $net_name for $inst_name/$pin"
  }
  [[$block findInst $inst_name] findITerm $pin] connect $net
  lappend touched_nets $net_name
}

proc eco_reconnect {inst_name pin old_name new_name} {
  global block touched_nets
  set iterm [[$block findInst $inst_name] findITerm $pin]
  if {[[$iterm getNet] getName] ne $old_name} {
    utl::error FLW 993 "$inst_name/$pin is not on $old_name"
  }
  $iterm disconnect
  $iterm connect [$block findNet $new_name]
  lappend touched_nets $old_name $new_name
  utl::info FLW 994 "$inst_name/$pin moved from $old_name to $new_name"
}

global_route -start_incremental
source $::env(ECO_PATCH)

# nets that lost every pin go
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# new cells legalized with every start cell locked, then the gaps filled
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# the changed nets lose their wires and are routed again
set rerouted 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 995 "$rerouted nets to route again"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 996 "the ECO left nets unrouted"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
