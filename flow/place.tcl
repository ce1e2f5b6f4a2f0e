source flow/settings.tcl
source flow/layout_settings.tcl
source flow/lib.tcl
source flow/checks.tcl
set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)

mtt_load_stage global_place $place_corners $stage_dir/place_sdc.log
set_dont_use $dont_use_cells
mtt_lap start
estimate_parasitics -placement

# electrical repair
repair_design -slew_margin $design_slew_margin
mtt_lap "electrical repair"

# setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin -repair_tns $place_repair_tns -verbose
mtt_lap "setup repair"

# legalization
detailed_placement
# the mirroring step flipped cells differently from one input in repeated runs of the final outline's
# placement and tree stage, so that outline leaves it out. The base's has repeated in every build.
if {$::env(OUTLINE) ne "final"} {
  optimize_mirroring
}
check_placement -verbose -report_file_name $stage_dir/place_check_placement.rpt
mtt_check_macros $stage_dir/place_macros.rpt
mtt_check_taps $stage_dir/place_taps.rpt $tap_limit
global_connect
mtt_check_supplies $stage_dir/place_power_grid.rpt
mtt_save_stage place
mtt_lap "legalization and checks"

# congestion estimate
# the placed database is saved before this, so global routing serves only the report. It uses the
# routing stage's layer adjustments, so that its overflow predicts that stage's
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
# the global router's overflow iterations can stop on an edge usage that wraps below zero (GRT-0228 with
# usage 65535 at an edge of capacity 1). The placed database is already saved, so such a stop is written
# to the summary as an estimate not made, and the timing on global routes is left out, rather than
# failing the stage; the routing stage's global route has no such fallback.
utl::teeStringBegin
set route_failed [catch {
  global_route -verbose -allow_congestion -congestion_iterations $congestion_iterations \
    -congestion_report_file $stage_dir/place_congestion.rpt
} route_error]
set route_log [utl::teeStringEnd]
if {$route_failed} {
  append route_log "\nglobal routing estimate stopped: $route_error\n"
  set route_line [format "%-32s %s" "global routing usage" "not measured, the estimate stopped: $route_error"]
} else {
  regexp -line {^Total\s+\d+\s+\d+\s+(\S+)\s+(\d+) /\s+(\d+) /\s+(\d+)} $route_log -> route_usage max_h max_v overflow
  set route_line [format "%-32s %s, overflow %s" "global routing usage" $route_usage $overflow]
}
mtt_write_file $stage_dir/place_global_route.rpt $route_log
mtt_lap "global routing estimate"

# timing at the slow corner on the global routes too, since detours around crowded logic are what
# the placement estimate misses most
if {!$route_failed} {
  estimate_parasitics -global_routing
  mtt_report_stage place_global_route [list $route_line]
}

# timing at the slow corner, cells and summary
estimate_parasitics -placement
mtt_report_stage place [list $route_line]
