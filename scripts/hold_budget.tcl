# Hold of the routed top at the fast corner, with sign-off's libraries, extraction and
# constraints, for the pins that hold cells feed. BUILD names the build folder, ENDPOINTS
# the list written by scripts/area_causes.py, OUT the table written here and MODE the
# constraints (func by default, or shift).
foreach name {BUILD ENDPOINTS OUT} {
  if {![info exists ::env($name)]} {
    puts stderr "hold_budget: $name is not set"
    exit 1
  }
}
set build [file normalize $::env(BUILD)]
set signoff $build/signoff/pie_top-eco
set seq $signoff/liberty/opt/orfs/flow/platforms/asap7/lib/NLDM
set nldm /opt/orfs/flow/platforms/asap7/lib/NLDM
set project [file dirname [file dirname [file normalize [info script]]]]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
foreach file [list $signoff/layout/final.odb $signoff/parasitics/FF.spef $::env(ENDPOINTS) \
                $build/eco/pie_pipe/views/pie_pipe_fast.lib $project/constraints/pie_top_$mode.sdc] {
  if {![file exists $file]} {
    puts stderr "hold_budget: $file is missing"
    exit 1
  }
}

# fast corner as sign-off loads it: its own copies of the register libraries, the
# partition's view after the ECO
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $nldm/asap7sc7p5t_${group}_${vt}_FF_nldm_$date.lib.gz
  }
  read_liberty $seq/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeram_256x64.lib
read_liberty $build/eco/pie_pipe/views/pie_pipe_fast.lib
read_db $signoff/layout/final.odb

# the extraction names instances with its own divider
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $signoff/parasitics/FF.spef] 1]
read_spef $signoff/parasitics/FF.spef
sta::set_path_divider /

# port budgets from the register of mean clock arrival on these wires
set ::clock_tree_built 1
source $project/constraints/pie_top_$mode.sdc
set_propagated_clock [all_clocks]
proc clock_pin_arrival {pin side} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set at [expr {[[$paths next] arrival] * 1e12}]
    if {$found eq "" || ($side eq "min" && $at < $found) || ($side eq "max" && $at > $found)} {
      set found $at
    }
  }
  $paths finish
  return $found
}
foreach clock {core_clk apb_clk} {
  set pin [lindex [at_mean_arrival $clock] end]
  dict set reference $clock [clock_pin_arrival $pin min]
  puts [format "hold_budget: %s ports count from %s, early %.1f ps, late %.1f ps" $clock [get_full_name $pin] \
    [clock_pin_arrival $pin min] [clock_pin_arrival $pin max]]
}

set table [open $::env(OUT) w]
puts $table [join {pin endpoint startpoint slack launch_early capture_late hold_time uncertainty crpr required arrival
  needed hold_delay hold_cells} "\t"]
set file [open $::env(ENDPOINTS)]
set count 0
foreach line [split [string trim [read $file]] "\n"] {
  set name [lindex [split $line "\t"] 0]
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] == 0} {
    puts stderr "hold_budget: $name is not in the layout"
    exit 1
  }
  # a pin ahead of a gate is timed through, to the worst endpoint behind it
  set end [lindex [find_timing_paths -path_delay min -to $pins] 0]
  if {$end eq "" || [$end is_unconstrained]} {
    set end [lindex [find_timing_paths -path_delay min -through $pins] 0]
  }
  if {$end eq "" || [$end is_unconstrained]} {
    continue
  }
  set start [get_property $end startpoint]
  if {[get_property $start is_port]} {
    set launch [dict get $reference [get_name [get_property $end endpoint_clock]]]
  } else {
    set instance [get_full_name [$start instance]]
    set clock_pin [get_pins -quiet "$instance/CLK $instance/clk"]
    set launch [clock_pin_arrival [lindex $clock_pin 0] min]
  }
  set capture [expr {[$end target_clk_delay] * 1e12}]
  set margin [expr {[$end margin] * 1e12}]
  set required [expr {[$end data_required_time] * 1e12}]
  set arrival [expr {[$end data_arrival_time] * 1e12}]
  set uncertainty 8.0
  set crpr [expr {$capture + $uncertainty + $margin - $required}]

  # delay of each hold cell on the path, from its input to its output
  set cells {}
  set hold_delay 0.0
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set at [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set cell [$pin instance]
      set cell_name [get_full_name $cell]
      if {[string match hold* $cell_name]} {
        set delay [expr {$at - $previous}]
        set hold_delay [expr {$hold_delay + $delay}]
        lappend cells [format "%s:%s:%.2f" $cell_name [get_property $cell ref_name] $delay]
      }
    }
    set previous $at
  }
  puts $table [join [list $name [get_full_name [get_property $end endpoint]] [get_full_name $start] [format %.2f [get_property $end slack]] \
    [format %.2f $launch] [format %.2f $capture] [format %.2f $margin] $uncertainty [format %.2f $crpr] \
    [format %.2f $required] [format %.2f $arrival] [format %.2f [expr {$required - $launch}]] \
    [format %.2f $hold_delay] [join $cells " "]] "\t"]
  incr count
}
close $file
close $table
puts "hold_budget: $count endpoints timed, written to $::env(OUT)"
