# extraction in a session of its own, since extract_parasitics drops the router's patches from the database it runs in
read_db $env(ECO_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(RCX_RULES)
write_spef $env(ECO_SPEF)
