add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# bumps every 25 um, VDD and VSS in turn, centred on the core
proc mesh_offset {length} {
  set straps [expr {int(floor($length / 25.0))}]
  return [expr {0.1 * round(($length - 25.0 * ($straps - 1)) / 0.2)}]
}
set core [[ord::get_db_block] getCoreArea]
set mesh_x [mesh_offset [ord::dbu_to_microns [$core dx]]]
set mesh_y [mesh_offset [ord::dbu_to_microns [$core dy]]]

# rails and straps for the spine, strips and margins, M7 over everything,
# and an M8 and M9 mesh fed from the bumps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# the first M5 pair stands clear of the west edge pins and the vias under it
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
# The partition grid's halo cuts the next pair, which left the west strip's inner cells 4.5 um
# of M1 rail from a strap, so a pair of its own stands at the strip's inner edge, as the
# pitch puts one in the east strip.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -number_of_straps 1 \
  -offset [expr {$::env(FLOORPLAN_EDGE_STRIP) - 1.08 - 0.66}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 1.0

# M8 and M9 carry each rail's current from its bumps, 50 um apart, to every point of the
# die. Their sheet resistance is high (0.34 and 0.4 ohm a square in the extraction rules),
# and M7 below them is the same with straps of 0.544 um. The straps of the two rails
# alternate every 5 um on both layers, 1.6 um wide, so that no point lies more than 5 um
# from an M8 and an M9 strap of either rail, the edge strips and the passage mouths among
# them, and M7 carries no current further than that. Each bump stands over a strap of its
# own rail. Each strap stays under 1.805 um, above which vias from above need two cuts.
foreach {layer start} [list M9 $mesh_x M8 $mesh_y] {
  foreach {net shift} {VDD 0 VSS 5} {
    set first [expr {fmod($start + $shift, 10.0)}]
    if {$first < 1.0} {
      set first [expr {$first + 10.0}]
    }
    add_pdn_stripe -grid core -layer $layer -width 1.6 -pitch 10 -nets $net -offset $first
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts at the default pitch break the cut spacing rule, and V8 arrays the layout check
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions land on M7 through their M6 supply pins. The halo keeps the core grid's
# M5 and M6 straps out of the channels, which need every track for the streams, and as
# far from the pin edges as the rows, so that the pins' wires can turn before a strap.
define_pdn_grid -name partitions -macro -cells pie_pipe -voltage_domains CORE -halo {1.08 4.32 1.08 4.32}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# key tables: M4 supply pins up to the M5 straps
define_pdn_grid -name tables -macro -cells fakeram_256x128 -voltage_domains CORE -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid tables -layers {M4 M5}
