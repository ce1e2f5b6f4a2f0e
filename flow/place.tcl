source flow/settings.tcl
source flow/layout_settings.tcl
source flow/lib.tcl
source flow/checks.tcl
set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)

mtt_load_stage floorplan $place_corners $stage_dir/place_sdc.log
set_dont_use $dont_use_cells
mtt_lap start

# port buffers
buffer_ports -buffer_cell [lindex $buffer_cell 0]

# global placement
set placement_args [list -density $place_density -pad_left $place_pad -pad_right $place_pad -timing_driven]
if {$routability_driven} {
  lappend placement_args -routability_driven
}
global_placement {*}$placement_args
estimate_parasitics -placement
mtt_lap "global placement"

# electrical repair
repair_design
mtt_lap "electrical repair"

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $stage_dir/place_check_placement.rpt
mtt_check_macros $stage_dir/place_macros.rpt
mtt_check_taps $stage_dir/place_taps.rpt $tap_limit
global_connect
mtt_check_supplies $stage_dir/place_power_grid.rpt
mtt_save_stage place
mtt_lap "legalization and checks"

# timing at the slow corner
estimate_parasitics -placement
mtt_check_setup $stage_dir/place_check_setup.rpt
report_checks -path_delay max -scenes $setup_corner -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $stage_dir/place_worst_paths.rpt
report_checks -path_delay max -scenes $setup_corner -group_path_count 200 -sort_by_slack -format end > $stage_dir/place_worst_endpoints.rpt
utl::teeStringBegin
report_worst_slack -max -digits 1
report_tns -max -digits 1
set slack_log [utl::teeStringEnd]
regexp {worst slack max (\S+)} $slack_log -> worst_slack
regexp {tns max (\S+)} $slack_log -> total_negative_slack
mtt_report_cells $stage_dir/place_cells.rpt
utl::redirectStringBegin
report_checks -path_delay max -scenes $setup_corner -group_path_count 100000 -slack_max 0 -format end
set violations [regexp -all {VIOLATED} [utl::redirectStringEnd]]
mtt_lap "timing reports"

# congestion estimate
# the placed database is saved before this, so global routing serves only the report
utl::teeStringBegin
global_route -verbose -allow_congestion -congestion_iterations $congestion_iterations \
  -congestion_report_file $stage_dir/place_congestion.rpt
set route_log [utl::teeStringEnd]
mtt_write_file $stage_dir/place_global_route.rpt $route_log
regexp -line {^Total\s+\d+\s+\d+\s+(\S+)\s+(\d+) /\s+(\d+) /\s+(\d+)} $route_log -> route_usage max_h max_v overflow
mtt_lap "global routing estimate"

# summary
set utilization [mtt_utilization]
set lines [list \
  [format "%-32s %s" outline $outline] \
  [format "%-32s %s ps" "worst setup slack ($setup_corner)" $worst_slack] \
  [format "%-32s %s ps" "total negative slack" $total_negative_slack] \
  [format "%-32s %d" "failing setup endpoints" $violations] \
  [format "%-32s %.1f%%" utilization [expr {100.0 * $utilization}]] \
  [format "%-32s %s, overflow %s" "global routing usage" $route_usage $overflow]]
foreach {label seconds} $mtt_laps {
  lappend lines [format "%-32s %d s" "time $label" $seconds]
}
mtt_write_file $stage_dir/place_summary.rpt "[join $lines \n]\n"

