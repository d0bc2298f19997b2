# clock wires at the resistance of M5, where the router puts the trunks
set_wire_rc -clock -layer M5

# Macros whose clock net also drives registers would get a macro tree of their own,
# clocked well before those registers. They leave the net while the tree is built and
# go back on it afterwards beside their registers.
set block [ord::get_db_block]
set ::macro_clock_sinks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin name]]
    set net [$iterm getNet]
    set registers {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && ![[$other_inst getMaster] isBlock]
          && [[$other getMTerm] getName] eq "CLK" && [[$other_inst getMaster] findMTerm QN] ne "NULL"} {
        lappend registers [$other_inst getName]
      }
    }
    if {[llength $registers] == 0} {
      continue
    }
    lappend ::macro_clock_sinks [list [$inst getName] [get_property $pin name] $registers]
    $iterm disconnect
  }
}
utl::info FLW 940 "[llength $::macro_clock_sinks] macro clock pins leave the tree build"
