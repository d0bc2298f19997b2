read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]

# one context macro moved onto the other
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    $inst setPlacementStatus PLACED
    $inst setLocation 10000 30000
    break
  }
}

# three cells off the ground net
set count 0
foreach iterm [[$block findNet VSS] getITerms] {
  if {$count < 3} {
    $iterm disconnect
    incr count
  }
}
write_db $::env(RESULTS_DIR)/3_3_broken_macro.odb
