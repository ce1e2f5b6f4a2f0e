set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [mtt_um [$core xMin]]
set core_y [mtt_um [$core yMin]]

proc mtt_snap {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# macros sit on the common grid of rows and M4 tracks, so that their pins land on tracks
proc mtt_place_macro {inst x y orient} {
  global macro_grid_x macro_grid_y
  set x [mtt_snap $x $macro_grid_x]
  set y [mtt_snap $y $macro_grid_y]
  $inst setOrient $orient
  $inst setLocation [mtt_dbu $x] [mtt_dbu $y]
  $inst setPlacementStatus FIRM
  return [list $x $y]
}

proc mtt_macro_width {inst} {
  return [mtt_um [[$inst getMaster] getWidth]]
}

proc mtt_macro_height {inst} {
  return [mtt_um [[$inst getMaster] getHeight]]
}

# region cache
set region_ways [mtt_macros fakeram_256x128]
set x [expr {$core_x + [lindex $region_origin 0]}]
set y [expr {$core_y + [lindex $region_origin 1] + $macro_rise($outline)}]
lassign [mtt_place_macro [lindex $region_ways 0] $x $y MY] x y
set x [expr {$x + [mtt_macro_width [lindex $region_ways 0]] + $region_channel}]
mtt_place_macro [lindex $region_ways 1] $x $y R0

# page cluster
set page_tags [mtt_macros fakeram7_256x34]
set page_data [mtt_macros fakeram_256x64]
set x [expr {$core_x + [lindex $page_origin 0]}]
set y_bottom [expr {$core_y + [lindex $page_origin 1] + $macro_rise($outline)}]
for {set pair 0} {$pair < 4} {incr pair} {
  if {$pair > 0} {
    set x [expr {$tag_x + [mtt_macro_width $tag] + [lindex $page_pair_gaps [expr {$pair - 1}]]}]
  }
  set y $y_bottom
  foreach way [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    set data [lindex $page_data $way]
    set tag [lindex $page_tags $way]
    lassign [mtt_place_macro $data $x $y MY] data_x placed_y
    set tag_x [expr {$data_x + [mtt_macro_width $data] + $page_channel}]
    lassign [mtt_place_macro $tag $tag_x $placed_y R0] tag_x placed_y
    set y [expr {$placed_y + [mtt_macro_height $data]}]
  }
}

# payload regfiles
set payload_halves [mtt_macros fakeregfile_64x64]
set x [expr {$core_x + [lindex $payload_origin 0]}]
set y [expr {$core_y + [lindex $payload_origin 1]}]
lassign [mtt_place_macro [lindex $payload_halves 0] $x $y MY] x y
set x [expr {$x + [mtt_macro_width [lindex $payload_halves 0]] + $payload_channel}]
mtt_place_macro [lindex $payload_halves 1] $x $y R0

# keep-outs
set halo [mtt_dbu $macro_halo]
foreach inst [mtt_all_macros] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
