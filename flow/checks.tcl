proc mtt_check_macros {report_file} {
  global outline macro_grid_x macro_grid_y
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign [mtt_outline final] final_width final_height
  set strip_bottom [mtt_dbu $final_height]
  set grid_x [mtt_dbu $macro_grid_x]
  set grid_y [mtt_dbu $macro_grid_y]
  set problems {}
  set lines {}
  set macros [mtt_all_macros]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    lappend lines [format "%-44s %-18s %-3s %9.3f %9.3f %9.3f %9.3f" $name [[$inst getMaster] getName] \
      $orient [mtt_um [$box xMin]] [mtt_um [$box yMin]] [mtt_um [$box xMax]] [mtt_um [$box yMax]]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {$orient ni {R0 MY}} {
      lappend problems "$name has orientation $orient"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name leaves the core"
    }
    if {[$box xMin] % $grid_x != 0 || [$box yMin] % $grid_y != 0} {
      lappend problems "$name is off the macro grid"
    }
    if {$outline eq "base" && [$box yMax] > $strip_bottom} {
      lappend problems "$name reaches into the north strip"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  lappend lines "" "[llength $macros] macros, [llength $problems] problems" {*}$problems
  mtt_write_file $report_file "[join $lines \n]\n"
  if {[llength $problems] > 0} {
    utl::error FLW 30 "macro placement: [join $problems {; }]"
  }
}

# at the floorplan only the grid and the fixed macros are judged, since standard cells are not on rows yet
proc mtt_check_supplies {report_file {floorplanning 0}} {
  global supply_net ground_net
  set problems {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? $supply_net : $ground_net}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set text "[llength $problems] supply pins off their nets\n[join [lrange $problems 0 99] \n]\n"
  mtt_write_file $report_file $text
  if {[llength $problems] > 0} {
    utl::error FLW 31 "[llength $problems] supply pins off their nets, first [lindex $problems 0]"
  }
  set options {}
  if {$floorplanning} {
    lappend options -floorplanning
  }
  foreach net [list $supply_net $ground_net] {
    check_power_grid -net $net -error_file [file rootname $report_file]_$net.rpt {*}$options
  }
}

# every standard cell needs a tap in its own row within the kit's distance, short rows beside macros included
proc mtt_check_taps {report_file limit} {
  set block [ord::get_db_block]
  set taps [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set box [$inst getBBox]
      dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  dict for {row xs} $taps {
    dict set taps $row [lsort -integer $xs]
  }
  set limit [mtt_dbu $limit]
  set problems {}
  set worst 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set nearest ""
    if {[dict exists $taps [$box yMin]]} {
      foreach tap_x [dict get $taps [$box yMin]] {
        set distance [expr {abs($tap_x - $x)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
        if {$tap_x > $x} {
          break
        }
      }
    }
    if {$nearest eq "" || $nearest > $limit} {
      lappend problems [$inst getName]
    } elseif {$nearest > $worst} {
      set worst $nearest
    }
  }
  set text "[llength $problems] cells beyond [mtt_um $limit] um of a tap, farthest within the limit [mtt_um $worst] um\n"
  append text "[join [lrange $problems 0 99] \n]\n"
  mtt_write_file $report_file $text
  if {[llength $problems] > 0} {
    utl::error FLW 32 "[llength $problems] cells beyond [mtt_um $limit] um of a tap, first [lindex $problems 0]"
  }
}
