source flow/settings.tcl
source flow/layout_settings.tcl
source flow/lib.tcl
set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)

# parasitics of the routed layout for the repair round
# extraction drops the router's patches, so it runs in a session of its own that saves no database
mtt_read_kit $tree_corners
read_db $stage_dir/route.odb
mtt_set_rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/route.spef
