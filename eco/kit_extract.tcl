source flow/settings.tcl
set_thread_count 2

# The updated rules raise M2 to M5 capacitance. Extraction drops the router's
# patches from the database in this session, so nothing is written back.
read_db $::env(START_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_RULES)
write_spef $::env(KIT_SPEF)
