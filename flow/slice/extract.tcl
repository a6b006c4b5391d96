# Parasitics of the final slice, one SPEF for each corner
read_db $::env(SLICE_EXTRACT_DB)

# The kit's LEF gives the cuts no resistance, so they take the values of the platform's
# parasitic estimate, as sign-off's extraction does.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The kit has one set of extraction rules, so every corner takes the same parasitics.
set stem $::env(SLICE_EXTRACT_STEM)
write_spef ${stem}_slow.spef
foreach corner {typical fast} {
  file copy -force ${stem}_slow.spef ${stem}_$corner.spef
}
