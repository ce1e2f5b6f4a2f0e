source flow/settings.tcl
source flow/layout_settings.tcl
source flow/lib.tcl
source flow/checks.tcl
source flow/clock_gates.tcl
source flow/scan.tcl
source flow/scan_order.tcl
source flow/macro_clocks.tcl
source flow/clock_trunk.tcl
set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)

mtt_load_stage place $tree_corners $stage_dir/cts_sdc.log
set_dont_use $dont_use_cells
mtt_lap start

# clock gates and trunk
mtt_split_clock_gates $stage_dir/cts_split_leaf_gates.rpt leaf $leaf_copy_sink_limit $leaf_copy_spread \
  $leaf_copy_min_sinks
set trunk_taps [mtt_build_trunk $core_clock]
mtt_attach_to_trunk $core_clock $trunk_taps $unit_copy_sink_limit $stage_dir/cts_trunk.rpt
set trunk_taps [mtt_share_taps $trunk_taps $tap_load_limit]
detailed_placement
estimate_parasitics -placement
repair_design
mtt_lap "clock gates and trunk"

# local trees
# the tree builder is held to the nets below the taps, so that it leaves the trunk as placed and
# builds only each tap's own trees
repair_clock_inverters
set apb_net [[[ord::get_db_block] findBTerm $apb_clock] getNet]
# -repair_clock_nets is left off: with -clk_nets it left the resizer holding a removed pin, and the
# repair_design after the scan reordering then crashed
clock_tree_synthesis -clk_nets [join [mtt_local_clock_nets $trunk_taps [list $apb_net]]] -sink_clustering_enable \
  -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] -sink_clustering_size $local_cluster_size \
  -sink_clustering_max_diameter $local_cluster_diameter
mtt_lap "clock tree"

# port budgets follow the tree, so the constraints are read again with propagated clocks
set ::clock_tree_built 1
mtt_read_sdc $::env(SDC_FILE) $stage_dir/cts_sdc_propagated.log
mtt_free_test_inputs
estimate_parasitics -placement

# tap branches and leaf gates
mtt_balance_taps $trunk_taps $branch_target_percentile $branch_delay_buffer $branch_delay_step \
  $stage_dir/cts_tap_branches.rpt
estimate_parasitics -placement
mtt_balance_leaf_gates $core_clock $leaf_target_percentile $branch_delay_buffer $branch_delay_step \
  $stage_dir/cts_leaf_gates.rpt
estimate_parasitics -placement
detailed_placement
mtt_lap "legalization"

# scan chains by clock leaf net
# in C3 most hold cells sat on scan links between leaf nets of different branches, so each chain
# now visits its flops one leaf net at a time. Its longer links then get buffers. The final outline
# keeps the base outline's order instead, because test patterns made for the base must hold.
if {$outline eq "final"} {
  source flow/scan_kept.tcl
  mtt_keep_scan $stage_dir $stage_dir/start/scan_chains.json
} else {
  mtt_reorder_scan $stage_dir
}
estimate_parasitics -placement
repair_design
mtt_lap "scan reordering"

# timing of the bare tree, before any repair
estimate_parasitics -placement
mtt_report_stage cts_tree
write_db $stage_dir/cts_tree.odb

# setup and hold repair
# the kit's delay cells are freed for hold, since the general list bars every *xp* cell
estimate_parasitics -placement
set held_clock_buffers [mtt_hold_clock_buffers]
repair_timing -setup -setup_margin $tree_setup_margin -repair_tns $tree_repair_tns \
  -max_iterations $tree_repair_iterations -verbose
mtt_free_clock_buffers $held_clock_buffers
mtt_lap "setup repair"

# macro clocks ahead of their launching registers
mtt_early_macro_clocks $stage_dir/cts_macro_taps.rpt $macro_clock_lead $macro_tap_allowance $macro_tap_buffer \
  $macro_taps_per_net
detailed_placement
estimate_parasitics -placement
mtt_lap "macro clock taps"
unset_dont_use $hold_cells
set held_clock_buffers [mtt_hold_clock_buffers]
repair_timing -hold -hold_margin $tree_hold_margin -verbose
mtt_free_clock_buffers $held_clock_buffers
set_dont_use $hold_cells
mtt_lap "hold repair"
detailed_placement
# the mirroring step flipped cells differently from one input in repeated runs of the final outline's
# placement and tree stage, so that outline leaves it out. The base's has repeated in every build.
if {$::env(OUTLINE) ne "final"} {
  optimize_mirroring
}
check_placement -verbose -report_file_name $stage_dir/cts_check_placement.rpt
mtt_check_taps $stage_dir/cts_taps.rpt $tap_limit
global_connect
mtt_check_supplies $stage_dir/cts_power_grid.rpt
mtt_save_stage cts
mtt_lap "legalization and checks"

# reports
estimate_parasitics -placement
mtt_report_stage cts

# timing on global routes, which sees the detours that the placement estimate misses, at the slow corner
# the tree's double-spacing rule is dropped here as in the routing stage, and nothing is saved after it
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion -congestion_iterations $congestion_iterations
estimate_parasitics -global_routing
mtt_report_stage cts_global_route
