read_lef $::env(TECH_LEF)
foreach lef [lsort -unique [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]] {
  if {$lef ne $::env(TECH_LEF)} {
    read_lef $lef
  }
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance, and the extractor reads it from the
# layer, so each cut layer gets the platform's value (ohms a cut).
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
