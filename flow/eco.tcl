source flow/settings.tcl
source flow/layout_settings.tcl
source flow/lib.tcl
source flow/checks.tcl
set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)

set ::clock_tree_built 1
mtt_load_stage route $tree_corners $stage_dir/eco_sdc.log
set_dont_use $dont_use_cells
foreach corner $tree_corners {
  read_spef -corner $corner $stage_dir/route.spef
}
mtt_lap start
mtt_report_stage eco_before

# cells before the round
# only new and resized cells may move, and the nets of every cell that changed are routed again
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair on the extracted parasitics
# hold is repaired first and setup repair may not undo it. Both are bounded, since every changed
# cell costs routing
set eco_hold_margin 5
set eco_setup_passes 2
remove_fillers
global_route -start_incremental
repair_design
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -verbose
set_dont_use $hold_cells
repair_timing -setup -setup_margin 0 -max_passes $eco_setup_passes -skip_last_gasp -verbose
mtt_lap "repair"

# legalization of the changed cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# wires of the changed nets
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 80 "[dict size $changed] nets of changed cells are routed again"
global_route -end_incremental
mtt_lap "legalization"

# routing of the changed nets
detailed_route -output_drc $stage_dir/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $stage_dir/eco_check_fill.rpt
mtt_check_supplies $stage_dir/eco_power_grid.rpt
mtt_save_stage eco
mtt_lap "routing"

set violations [detailed_route_num_drvs]
estimate_parasitics -global_routing
mtt_report_stage eco [list [format "%-32s %d" "router violations" $violations] \
  [format "%-32s %d" "nets routed again" [dict size $changed]]]
