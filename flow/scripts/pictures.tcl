read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and pins, without the supply grid, and of a routed layout without its wires
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(PICTURE_WIRES)] && !$::env(PICTURE_WIRES)} {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false}
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE)
