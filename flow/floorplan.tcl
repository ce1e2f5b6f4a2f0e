source flow/settings.tcl
source flow/layout_settings.tcl
source flow/lib.tcl
set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)

# design
mtt_read_kit $corners
read_verilog $::env(SYNTH_DIR)/$design_name.v
link_design $design_name
mtt_read_sdc $::env(SDC_FILE) $stage_dir/floorplan_sdc.log

# outline
lassign [mtt_outline $outline] die_width die_height core_x core_y core_w core_h
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_w}] [expr {$core_y + $core_h}]]
source $tracks_script
mtt_set_rc

# macros
source flow/checks.tcl
source flow/macros.tcl
mtt_check_macros $stage_dir/floorplan_macros.rpt

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
if {$outline eq "base"} {
  source flow/pins.tcl
} else {
  source flow/pins_final.tcl
}
source $stage_dir/pins.tcl

# ties
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell port
  set lib_cell [lindex [get_lib_cells $cell] 0]
  repair_tie_fanout -separation 1.0 [get_name [get_property $lib_cell library]]/$cell/$port
}

# power grid
source flow/pdn.tcl

# checks
mtt_check_supplies $stage_dir/floorplan_power_grid.rpt 1
mtt_check_setup $stage_dir/floorplan_check_setup.rpt
mtt_report_cells $stage_dir/floorplan_cells.rpt

mtt_save_stage floorplan
