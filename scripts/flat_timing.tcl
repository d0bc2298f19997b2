set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set paths_per_kind $::env(FLAT_PATHS)
file mkdir $out
set report $out/${mode}_${corner}.rpt
close [open $report w]

foreach library $::env(FLAT_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(FLAT_PIPE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design pie_top

# slacks are read in ps
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
    error "the time unit is not 1 ps"
}

# copies of the partition
set copies [lsort [lmap cell [get_cells -filter "ref_name == pie_pipe" *] { get_full_name $cell }]]
if {![llength $copies]} {
    error "no instance of pie_pipe in the top's netlist"
}

# parasitics of the top, then the partition's for each copy
foreach file [list $::env(FLAT_TOP_SPEF) $::env(FLAT_PIPE_SPEF)] {
    if {![file isfile $file]} {
        error "parasitics $file are missing"
    }
}
read_spef $::env(FLAT_TOP_SPEF)
foreach copy $copies {
    read_spef -path $copy $::env(FLAT_PIPE_SPEF)
}

# every loaded net annotated
# Outputs that drive nothing (the unused carry of a full adder, for one) have no wire
# to extract, so they are counted and left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counts 0
set unloaded 0
set missing {}
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
        incr counts
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
        set net [get_nets -quiet -of_objects $driver]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        error "the parasitic annotation report names $name, which the netlist does not hold"
    }
    if {[llength $net] && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend missing $name
    } else {
        incr unloaded
    }
}
if {$counts != 2} {
    error "the parasitic annotation report could not be read:\n[string range $annotation 0 2000]"
}
if {[llength $missing]} {
    set file [open $report a]
    puts $file "drivers of loaded nets without extracted parasitics\n\n[join $missing \n]\n"
    close $file
    error "[llength $missing] drivers of loaded nets have no extracted parasitics (listed in $report)"
}
puts "parasitics: every loaded net annotated, [llength $copies] partition copies, $unloaded drivers without a load"

# The top's constraints count port delays from the mean clock arrival at its registers,
# which needs propagated clocks while they are read. The top's sign-off sees each copy as
# a macro, so the copies' clock inputs are cut meanwhile to keep their registers out of
# the mean. With them in, the reference was a partition register 40 ps later.
set copy_clock_loads [get_pins -of_objects [get_nets [lmap copy $copies { string cat $copy /clk }]]]
set_disable_timing $copy_clock_loads
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
unset_disable_timing $copy_clock_loads
set_propagated_clock [all_clocks]

# The context macros have a typical view only. The partition's constraints give their
# arcs 10% either way, and the top's derate only the key tables.
foreach copy $copies {
    set context_rams [get_cells -filter "ref_name == fakeram_256x64" $copy/*]
    if {![llength $context_rams]} {
        error "$copy holds no context macro"
    }
    set_timing_derate -early 0.90 -cell_delay $context_rams
    set_timing_derate -late 1.10 -cell_delay $context_rams
}

# The partition's constraints hold scan_en by case analysis. The top's hold its own port
# at the same value, and that port drives every copy's pin, so it is checked, not set again.
set scan_enable [dict get {func 0 shift 1} $mode]
foreach copy $copies {
    foreach pin [get_pins -of_objects [get_nets $copy/scan_en]] {
        set value [sta::pin_sim_logic_value $pin]
        if {$value ne $scan_enable} {
            error "[get_full_name $pin] is at $value, not at $scan_enable as the partition's $mode constraints hold it"
        }
    }
}

# An ASAP7 clock gate whose enable or test enable is held at 1 passes no rising edge in
# the timer, which leaves every register behind it unclocked in shift mode. Such pins
# are set to unknown, so that the gate passes the clock as it does in silicon.
set gate_inputs [get_pins -of_objects [get_cells -hierarchical -filter is_clock_gate *] -filter "direction == input"]
set held_open {}
foreach pin $gate_inputs {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
        lappend held_open $pin
    }
}
puts "clock gate inputs held at 1 and set to unknown: [llength $held_open]"
if {[llength $held_open]} {
    suppress_msg 1521
    set_logic_dc $held_open
}

# sides of the partition boundary
set top_starts {}
set top_ends {}
foreach copy $copies {
    set pipe_starts($copy) {}
    set pipe_ends($copy) {}
}
foreach pin [all_registers -clock_pins] {
    set copy [lindex [split [get_full_name $pin] /] 0]
    if {$copy in $copies} {
        lappend pipe_starts($copy) $pin
    } else {
        lappend top_starts $pin
    }
}
foreach pin [sta::endpoints] {
    set copy [lindex [split [get_full_name $pin] /] 0]
    if {$copy in $copies} {
        lappend pipe_ends($copy) $pin
    } elseif {![get_property $pin is_port]} {
        lappend top_ends $pin
    }
}
set all_pipe_starts [concat {*}[lmap copy $copies { set pipe_starts($copy) }]]
set all_pipe_ends [concat {*}[lmap copy $copies { set pipe_ends($copy) }]]
set copy_pins [lmap copy $copies { string cat $copy /* }]
set pipe_outputs [get_pins -filter "direction == output" $copy_pins]
set pipe_inputs [get_pins -filter "direction == input" $copy_pins]

# paths of one kind into the report, and their least setup and hold slack (ps) back
proc report_kind {title args} {
    global report paths_per_kind
    set scratch $report.part
    report_checks {*}$args -path_delay min_max -group_path_count $paths_per_kind -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $scratch
    set file [open $scratch]
    set text [read $file]
    close $file
    file delete $scratch

    set worst [dict create max "" min ""]
    set side ""
    foreach line [split $text \n] {
        regexp {^Path Type: (max|min)} $line -> side
        if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
            if {$side eq ""} {
                error "$title: a slack without its path type"
            }
            set known [dict get $worst $side]
            if {$known eq "" || $slack < $known} {
                dict set worst $side $slack
            }
        }
    }
    if {[dict get $worst max] eq "" && [dict get $worst min] eq "" && ![string match "*No paths found*" $text]} {
        error "$title: no slack in the report"
    }

    set file [open $report a]
    puts $file "$title\n\n$text"
    close $file
    puts "$title: setup [dict get $worst max] ps, hold [dict get $worst min] ps"
    return [list [dict get $worst max] [dict get $worst min]]
}

proc least {values} {
    set known [lsearch -all -inline -not -exact $values ""]
    if {![llength $known]} {
        return ""
    }
    return [tcl::mathfunc::min {*}$known]
}

# boundary paths
set kinds {}
lappend kinds [report_kind "top register to partition register" -from $top_starts -to $all_pipe_ends]
lappend kinds [report_kind "partition register to top register" -from $all_pipe_starts -to $top_ends]
lappend kinds [report_kind "partition to partition through the top" -from $all_pipe_starts \
    -through $pipe_outputs -through $pipe_inputs -to $all_pipe_ends]
set boundary_setup [least [lmap kind $kinds { lindex $kind 0 }]]
set boundary_hold [least [lmap kind $kinds { lindex $kind 1 }]]
if {$boundary_setup eq "" || $boundary_hold eq ""} {
    error "no path crosses a partition boundary"
}

# endpoints of each copy, for comparison with the partition alone
foreach copy $copies {
    report_kind "endpoints in $copy" -to $pipe_ends($copy)
}

# every path
report_kind "all paths"
set setup [worst_slack -max]
set hold [worst_slack -min]

# summary line
set summary [format "flat %s %s setup_ns %.3f hold_ns %.3f boundary_setup_ns %.3f boundary_hold_ns %.3f" \
    $mode $corner [expr {$setup / 1000.0}] [expr {$hold / 1000.0}] \
    [expr {$boundary_setup / 1000.0}] [expr {$boundary_hold / 1000.0}]]
puts $summary
set file [open $out/${mode}_${corner}.summary w]
puts $file $summary
close $file
