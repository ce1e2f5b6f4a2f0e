source flow/settings.tcl
source flow/layout_settings.tcl
source flow/lib.tcl
set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)
set eco_stage $::env(ECO_STAGE)

mtt_read_kit $tree_corners
read_db $stage_dir/$::env(ECO_INPUT).odb
mtt_set_rc

# nets named like a cell
# a SPEF name such as clock_trunk_0:24 reads as pin 24 of the cell clock_trunk_0, so a net named like a cell
# would be timed without its parasitics. Such nets, the clock trunk's among them, are renamed, and the
# repair round starts from the renamed database.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
  }
}
write_db $stage_dir/${eco_stage}_start.odb

# parasitics of the routed layout for the repair round
# extraction drops the router's patches, so it runs in a session of its own, after the database is saved
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/${eco_stage}_start.spef
