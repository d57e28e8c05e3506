source flow/settings.tcl
set_thread_count $thread_count

# Extraction removes the router's patches from the database in memory, so it
# runs in a session of its own and the stages that change the routed
# database read its SPEF.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
