foreach file $::env(POWER_LIBERTY) {
  read_liberty $file
}
if {[string match *.def $::env(POWER_DB)]} {
  foreach file $::env(POWER_LEF) {
    read_lef $file
  }
  read_def $::env(POWER_DB)
} else {
  read_db $::env(POWER_DB)
}
read_sdc $::env(POWER_SDC)

# parasitics: extracted where given, else estimated from the placement
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source $::env(POWER_RC)
  estimate_parasitics -placement
}

# one report for each copy of the level in the activity file
foreach {label scope} $::env(POWER_SCOPES) {
  read_saif -scope $scope $::env(POWER_SAIF)
  report_activity_annotation > $::env(POWER_OUT)/$label.annotation
  report_power -format json -digits 4 > $::env(POWER_OUT)/$label.json
}
