# Extraction of a closing round's routed copy

read_db $::env(EXTRACT_DB)
foreach {layer resistance} $::env(EXTRACT_CUTS) {
  [[ord::get_db_tech] findLayer $layer] setResistance $resistance
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "Extract: $::env(EXTRACT_SPEF)"
