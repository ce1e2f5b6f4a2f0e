source flow/settings.tcl
source flow/layout_settings.tcl
source flow/lib.tcl
source flow/checks.tcl
set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)

set ::clock_tree_built 1
mtt_read_kit $tree_corners
read_db $stage_dir/fix.odb
mtt_set_rc
mtt_lap start

# final database and netlist
# both are written before extraction, which drops the router's patches. Verilog keeps nets and cells
# in one name space, so a net named like a cell is renamed first.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
  }
}
write_db $stage_dir/6_final.odb
write_def $stage_dir/6_final.def
write_verilog $stage_dir/6_final.v
write_verilog -include_pwr_gnd $stage_dir/6_final_power.v
mtt_lap "database and netlist"

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/6_final.spef
foreach corner $tree_corners {
  read_spef -corner $corner $stage_dir/6_final.spef
}

# constraints after the parasitics, so that the port budgets refer to the extracted mean clock arrival
mtt_read_sdc $::env(SDC_FILE) $stage_dir/final_sdc.log
mtt_free_test_inputs
mtt_lap "extraction"

# reports on the extracted layout
mtt_report_stage final
report_clock_skew -setup > $stage_dir/final_clock_skew.rpt
report_clock_skew -hold >> $stage_dir/final_clock_skew.rpt
