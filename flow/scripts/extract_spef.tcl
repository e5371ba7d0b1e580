# Sign-off extraction

# Read the routed layout from its DEF, as sign-off does, and keep a database that the corner
# sessions can read
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
write_db $::env(EXTRACT_ODB)

# Give the cut layers sign-off's resistances, since the kit's LEF leaves them at zero
foreach {layer resistance} $::env(EXTRACT_CUT_RESISTANCE) {
  [[ord::get_db_tech] findLayer $layer] setResistance $resistance
}

# Extract with the kit's one rules file and write the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "Extraction: wrote $::env(EXTRACT_SPEF)"
