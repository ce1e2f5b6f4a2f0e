set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign [mtt_outline $outline] die_width die_height core_x core_y

proc mtt_track_grid {layer_name axis} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$axis eq "y"} {
    set pattern [$grid getGridPatternY 0]
  } else {
    set pattern [$grid getGridPatternX 0]
  }
  lassign $pattern origin count step
  return [list [mtt_um $origin] [mtt_um $step]]
}

proc mtt_port_bits {bus_name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $bus_name} {
      lappend bits [list 0 $name]
    } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index] && $base eq $bus_name} {
      lappend bits [list $index $name]
    }
  }
  if {[llength $bits] == 0} {
    utl::error FLW 10 "pin group names $bus_name, which is no port"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# pin plan
set lines {}
set placed [dict create]
foreach side {west east south north} {
  set layer $pin_layer($side)
  if {$side eq "west" || $side eq "east"} {
    lassign [mtt_track_grid $layer y] track_origin track_pitch
    set edge_origin $core_y
    set pin_size [list $pin_length [mtt_um [[$tech findLayer $layer] getWidth]]]
  } else {
    lassign [mtt_track_grid $layer x] track_origin track_pitch
    set edge_origin $core_x
    set pin_size [list [mtt_um [[$tech findLayer $layer] getWidth]] $pin_length]
  }
  foreach group $pin_groups($side) {
    lassign $group buses low high
    set names {}
    foreach bus $buses {
      lappend names {*}[mtt_port_bits $bus]
    }
    set count [llength $names]
    set span [expr {$high - $low}]
    set pitch $track_pitch
    if {$count > 1} {
      set pitch [expr {max($track_pitch, floor($span / ($count - 1) / $track_pitch) * $track_pitch)}]
    }
    set start [expr {$edge_origin + $low + ($span - ($count - 1) * $pitch) / 2.0}]
    set start [expr {$track_origin + round(($start - $track_origin) / $track_pitch) * $track_pitch}]
    set index 0
    foreach name $names {
      set position [format %.3f [expr {$start + $index * $pitch}]]
      set inset [format %.3f [expr {$pin_length / 2.0}]]
      switch $side {
        west { set location [list $inset $position] }
        east { set location [list [format %.3f [expr {$die_width - $inset}]] $position] }
        south { set location [list $position $inset] }
        north { set location [list $position [format %.3f [expr {$die_height - $inset}]]] }
      }
      lappend lines "place_pin -pin_name {$name} -layer $layer -location {$location} -pin_size {$pin_size}"
      dict set placed $name $side
      incr index
    }
  }
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed $name]} {
    utl::error FLW 11 "port $name is in no pin group"
  }
}

mtt_write_file $::env(STAGE_DIR)/pins.tcl "[join $lines \n]\n"
