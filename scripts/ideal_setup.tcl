# Setup on the placed top ahead of the tree (the input of setup repair after placement),
# timed as the flow times it: ideal clocks, placement estimates, slow corner.
# BUILD names the build folder, OUT the table that is written.
foreach name {BUILD OUT} {
  if {![info exists ::env($name)]} {
    puts stderr "ideal_setup: $name is not set"
    exit 1
  }
}
set build [file normalize $::env(BUILD)]
set place $build/pie_top/place
set odb [expr {[info exists ::env(STAGE_ODB)] ? $::env(STAGE_ODB) : "$place/3_5_place_dp.odb"}]
set nldm /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach file [list $odb $place/3_place.sdc $build/pie_pipe/views/pie_pipe_slow.lib] {
  if {![file exists $file]} {
    puts stderr "ideal_setup: $file is missing"
    exit 1
  }
}

# slow corner libraries of the flow
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*] {
      read_liberty $lib
    }
  }
}
read_liberty $nldm/fakeram_256x128.lib
read_liberty $build/pie_pipe/views/pie_pipe_slow.lib
read_db $odb
read_sdc $place/3_place.sdc
source /opt/orfs/flow/platforms/asap7/setRC.tcl
estimate_parasitics -placement
report_worst_slack -max
report_tns

set table [open $::env(OUT) w]
puts $table [join {endpoint startpoint slack_ps start_arrival_ps arrival_ps required_ps} "\t"]
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
foreach end $ends {
  set points [get_property $end points]
  set start_arrival [get_property [lindex $points 0] arrival]
  puts $table [join [list [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
    [format %.1f [get_property $end slack]] [format %.1f $start_arrival] \
    [format %.1f [expr {[$end data_arrival_time] * 1e12}]] [format %.1f [expr {[$end data_required_time] * 1e12}]]] "\t"]
}
close $table
puts "ideal_setup: [llength $ends] endpoints under 0 ps written to $::env(OUT)"
