proc mtt_kit_libs {corner} {
  global lib_dir logic_vts kit_lib_groups corner_tag
  set libs {}
  foreach vt $logic_vts {
    foreach {group release} $kit_lib_groups {
      lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_$corner_tag($corner)_nldm_${release}.lib*]
    }
  }
  return $libs
}

proc mtt_read_kit {corners} {
  global tech_lef platform_dir logic_vts vt_suffix macro_masters macro_lef macro_lib
  source $platform_dir/liberty_suppressions.tcl

  # the macros' typical Liberty is read at every corner, and the fast SIMPLE library has arcs that the slow one lacks
  suppress_message STA 1140
  suppress_message STA 1111
  read_lef $tech_lef
  foreach vt $logic_vts {
    read_lef $platform_dir/lef/asap7sc7p5t_28_$vt_suffix($vt)_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $macro_lef($master)
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [mtt_kit_libs $corner] {
      read_liberty -corner $corner $lib
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $macro_lib($master)
    }
  }
}

proc mtt_set_rc {} {
  global rc_script upper_layer_resistance signal_layer_min signal_layer_max clock_layer_min
  global estimate_signal_rc estimate_clock_rc
  source $rc_script
  foreach {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  lassign $estimate_signal_rc resistance capacitance
  set_wire_rc -signal -resistance $resistance -capacitance $capacitance
  lassign $estimate_clock_rc resistance capacitance
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
  set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
}

# a name that matches nothing only warns in OpenSTA, so these warnings are made fatal
proc mtt_read_sdc {sdc_file report_file} {
  utl::teeStringBegin
  read_sdc $sdc_file
  set log [utl::teeStringEnd]
  set misses [regexp -all -inline -line {^\[WARNING STA-\d+\].*(?:not found|no valid objects|matches nothing).*$} $log]
  mtt_write_file $report_file "$log"
  if {[llength $misses] > 0} {
    utl::error FLW 1 "[llength $misses] SDC references match nothing in $sdc_file, see $report_file"
  }
}

proc mtt_check_setup {report_file} {
  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  mtt_write_file $report_file $log
  set problems [regexp -all -inline -line {^Warning: .*$} $log]
  if {[llength $problems] > 0} {
    utl::error FLW 2 "check_setup: [join $problems {; }]"
  }
}

proc mtt_write_file {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

proc mtt_macro_index {inst} {
  if {![regexp {g_(way|half)\\?\[([0-9]+)\\?\]} [$inst getName] -> kind index]} {
    utl::error FLW 3 "macro [$inst getName] has no way or half index in its name"
  }
  return $index
}

proc mtt_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [mtt_macro_index $inst] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc mtt_all_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc mtt_um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc mtt_dbu {um} {
  return [ord::microns_to_dbu $um]
}

# The resizer's threshold-voltage swaps reach the clock tree's buffers too: the setup repair after the
# tree moved the trunk's root chain and one tap's branch to SLVT, which put that branch's port registers
# 50 ps early of the mean (C14 to E24). The tree's buffers and inverters, balance delays included, are
# therefore held while repair_timing runs, and keep the cells that the tree was balanced with. Clock gates
# stay free, since their enables are timed paths; a gate that the repair swaps to SLVT is listed by the own
# clock-tree check (its slvt_gate row), not prevented.
proc mtt_hold_clock_buffers {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]] || [$inst isDoNotTouch]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        $inst setDoNotTouch 1
        lappend held $inst
        break
      }
    }
  }
  utl::info FLW 97 "[llength $held] clock buffers and inverters held through timing repair"
  return $held
}

proc mtt_free_clock_buffers {held} {
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}

# the flow leaves the test inputs free, which both modes hold by case analysis, so that the scan enable
# and test enable get buffer trees and the shift paths get hold repair. Their own setup paths are not
# repaired, because no mode times a change of either input: the tester sets both several shift cycles
# ahead of the capture and shift edges.
proc mtt_free_test_inputs {} {
  global test_inputs
  unset_case_analysis [get_ports $test_inputs]
  set_false_path -setup -from [get_ports $test_inputs]
}

proc mtt_load_stage {stage corners sdc_report} {
  mtt_read_kit $corners
  read_db $::env(STAGE_DIR)/$stage.odb
  mtt_read_sdc $::env(SDC_FILE) $sdc_report
  mtt_free_test_inputs
  mtt_set_rc
}

proc mtt_save_stage {stage} {
  write_db $::env(STAGE_DIR)/$stage.odb
  write_def $::env(STAGE_DIR)/$stage.def
}

# utilization counts standard cells, taps and macros over the core
proc mtt_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {$cell_area / $core_area}]
}

proc mtt_report_cells {report_file} {
  global vt_suffix logic_vts icg_cell async_flop_cell
  set counts [dict create]
  set total 0
  set flops 0
  set gates 0
  set taps 0
  set macros 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      incr macros
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
      continue
    }
    incr total
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> suffix]} {
      dict incr counts $suffix
    }
    if {[string match SDFH* $name] || [string match DFF* $name]} {
      incr flops
    }
    if {[string match ICG* $name]} {
      incr gates
    }
  }
  set text [format "%-20s %8d\n" "cells" $total]
  foreach vt $logic_vts {
    set count 0
    if {[dict exists $counts $vt_suffix($vt)]} {
      set count [dict get $counts $vt_suffix($vt)]
    }
    append text [format "%-20s %8d  %5.1f%%\n" "cells $vt" $count [expr {100.0 * $count / max(1, $total)}]]
  }
  append text [format "%-20s %8d\n" "flops" $flops]
  append text [format "%-20s %8d\n" "clock gates" $gates]
  append text [format "%-20s %8d\n" "taps" $taps]
  append text [format "%-20s %8d\n" "macros" $macros]
  append text [format "%-20s %8.1f%%\n" "utilization" [expr {100.0 * [mtt_utilization]}]]
  mtt_write_file $report_file $text
  puts $text
}

proc mtt_outline {name} {
  global core_width core_height core_margin site_width row_height
  set width [expr {round($core_width / $site_width) * $site_width}]
  set height [expr {round($core_height($name) / $row_height) * $row_height}]
  set die_width [expr {$width + 2 * $core_margin}]
  set die_height [expr {$height + 2 * $core_margin}]
  set box {}
  foreach value [list $die_width $die_height $core_margin $core_margin $width $height] {
    lappend box [format %.3f $value]
  }
  return $box
}

# step times for the stage summary
set mtt_laps {}
set mtt_lap_time [clock seconds]
proc mtt_lap {label} {
  global mtt_laps mtt_lap_time
  set now [clock seconds]
  if {$label ne "start"} {
    lappend mtt_laps $label [expr {$now - $mtt_lap_time}]
  }
  set mtt_lap_time $now
}

# worst slack, total negative slack and failing endpoints at one corner, from the endpoint report,
# since report_worst_slack and report_tns take no corner
proc mtt_slack_figures {side scene} {
  utl::redirectStringBegin
  report_checks -path_delay $side -scenes $scene -group_path_count 100000 -format end
  set log [utl::redirectStringEnd]
  set worst ""
  set total 0.0
  set count 0
  foreach {line slack} [regexp -all -inline -line {^\S+.*\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $log] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  if {$worst eq ""} {
    utl::error FLW 4 "no endpoints in the $side report at $scene"
  }
  return [list [format %.1f $worst] [format %.1f $total] $count]
}

# timing, cells and summary of a stage: setup at the setup corner, hold at every loaded corner
proc mtt_report_stage {stage {extra_lines {}}} {
  global setup_corner hold_corner outline mtt_laps
  set stage_dir $::env(STAGE_DIR)
  mtt_check_setup $stage_dir/${stage}_check_setup.rpt
  report_checks -path_delay max -scenes $setup_corner -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $stage_dir/${stage}_worst_paths.rpt
  report_checks -path_delay max -scenes $setup_corner -group_path_count 200 -sort_by_slack -format end \
    > $stage_dir/${stage}_worst_endpoints.rpt
  lassign [mtt_slack_figures max $setup_corner] worst total count
  set lines [list \
    [format "%-32s %s" outline $outline] \
    [format "%-32s %s ps" "worst setup slack ($setup_corner)" $worst] \
    [format "%-32s %s ps" "total negative slack" $total] \
    [format "%-32s %d" "failing setup endpoints" $count]]
  if {$hold_corner in [sta::scenes]} {
    report_checks -path_delay min -scenes $hold_corner -group_path_count 20 -sort_by_slack -format full_clock_expanded \
      -digits 1 > $stage_dir/${stage}_worst_hold_paths.rpt
  }
  foreach scene [sta::scenes] {
    lassign [mtt_slack_figures min $scene] worst total count
    lappend lines [format "%-32s %s ps" "worst hold slack ($scene)" $worst] \
      [format "%-32s %s ps" "total negative hold slack ($scene)" $total] \
      [format "%-32s %d" "failing hold endpoints ($scene)" $count]
  }
  mtt_report_cells $stage_dir/${stage}_cells.rpt
  lappend lines [format "%-32s %.1f%%" utilization [expr {100.0 * [mtt_utilization]}]] {*}$extra_lines
  foreach {label seconds} $mtt_laps {
    lappend lines [format "%-32s %d s" "time $label" $seconds]
  }
  mtt_write_file $stage_dir/${stage}_summary.rpt "[join $lines \n]\n"
}
