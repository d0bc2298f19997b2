source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set failures {}

# every endpoint constrained, every register clocked
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
set setup_text [sta::redirect_string_end]
puts $setup_text
if {[regexp -nocase {unconstrained|no clock} $setup_text]} {
  lappend failures "check_setup reports unconstrained endpoints or unclocked registers"
  report_checks -unconstrained -path_delay max -group_path_count 20 -format end
}

# macros inside the core, on the manufacturing grid, overlapping nothing
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    lappend failures "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $inst && [$other getName] > $name} {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "macro $name overlaps [$other getName]"
      }
    }
  }
}

# supplies: each net a connected grid, each cell's supply pins on it;
# cells of a global placement are not on their rows yet, so only the grid, taps and macros are traced
set grid_args {}
if {[string match *_gp* $::env(CHECK_STAGE)]} {
  set grid_args -floorplanning
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    lappend failures "no $net net"
    continue
  }
  if {[catch {check_power_grid -net $net {*}$grid_args} message]} {
    lappend failures "power grid $net: $message"
  }
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  lappend failures "$floating supply pins are unconnected"
}

foreach failure $failures {
  puts "ci check failed: $failure"
}
if {[llength $failures] > 0} {
  puts "ci checks: fail"
  exit 1
}
puts "ci checks: pass"
