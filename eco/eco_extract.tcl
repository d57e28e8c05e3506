source flow/settings.tcl
set_thread_count 3
set out_dir $build_dir/eco/1_extract
file mkdir $out_dir

# The updated rules raise M2 to M5 capacitance. Extraction drops the router's
# patches from the database in this session, so nothing is written back.
read_db $::env(ECO_START_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_UPDATE_DIR)/rcx_patterns.rules
foreach corner $view_corners {
  write_spef $out_dir/eco_extract_$corner.spef
}
