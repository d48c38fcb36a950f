read_db $::env(VIEW_ODB)

# the kit's rules hold one RC model, so one extraction serves every corner
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_SPEF)
