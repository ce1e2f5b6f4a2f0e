source flow/settings.tcl
source flow/layout_settings.tcl
source flow/lib.tcl
source flow/checks.tcl
set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)
set eco_stage $::env(ECO_STAGE)

set ::clock_tree_built 1
mtt_read_kit $tree_corners
read_db $stage_dir/${eco_stage}_start.odb
mtt_set_rc
foreach corner $tree_corners {
  read_spef -corner $corner $stage_dir/${eco_stage}_start.spef
}
mtt_read_sdc $::env(SDC_FILE) $stage_dir/${eco_stage}_sdc.log
mtt_free_test_inputs
set_dont_use $dont_use_cells
mtt_lap start
mtt_report_stage ${eco_stage}_before

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

proc mtt_cell_leakage_mw {} {
  utl::redirectStringBegin
  report_power -corner ss -digits 9 -format json
  set json [utl::redirectStringEnd]
  set total 0.0
  foreach group {Sequential Combinational Clock} {
    set pattern [format {"%s": \{[^\}]*"leakage": ([-0-9.e+]+)} $group]
    if {![regexp $pattern $json -> watts]} {
      utl::error FLW 110 "report_power gave no leakage for $group"
    }
    set total [expr {$total + 1e3 * $watts}]
  }
  return $total
}
set leakage_before [mtt_cell_leakage_mw]

# leakage recovery by threshold voltage
# SLVT cells leak about 40 times as much as RVT cells, and timing repair chose them by the slack of the
# moment, so many lie on paths that have since gained slack. Each SLVT cell off the clock tree takes RVT,
# or LVT where RVT costs too much, when every path through it and through the drivers of its inputs keeps
# the recovery margin, hold keeps its margin or its slack before, and no load's slew passes the limit.
# Flops take RVT only, which the plan asks of every flop. The cells keep their footprints and pins, so
# the routed wires stand as they are.
set recovery_setup_margin 20.0
set recovery_hold_margin 8.0
set slew_limit [expr {[sta::time_sta_ui [rsz::default_max_slew]] - 10.0}]
proc mtt_banned {name} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc mtt_worst {pins property} {
  set worst ""
  foreach pin $pins {
    if {$pin eq "NULL"} {
      continue
    }
    set value [get_property $pin $property]
    if {$value ne "" && ($worst eq "" || $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}
proc mtt_worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    if {$pin eq "NULL"} {
      continue
    }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_SL$} $master -> function] || [string match ICG* $master] || [string match FILLER* $master]
      || [string match TAP* $master] || [string match DECAP* $master] || [$inst isDoNotTouch]} {
    continue
  }
  set clock 0
  set timed {}
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
      set clock 1
    }
    lappend timed [sta::find_pin [$iterm getName]]
    foreach other [$net getITerms] {
      if {[$iterm isInputSignal] && [$other isOutputSignal]} {
        lappend timed [sta::find_pin [$other getName]]
      } elseif {[$iterm isOutputSignal] && [$other isInputSignal]} {
        lappend loads [sta::find_pin [$other getName]]
      }
    }
  }
  if {$clock} {
    continue
  }
  set slack [mtt_worst $timed slack_max]
  if {$slack eq "" || $slack < $recovery_setup_margin + 5.0} {
    continue
  }
  lappend candidates [list $slack [$inst getName] $function $master $timed $loads]
}
set candidates [lsort -real -decreasing -index 0 $candidates]

set to_rvt 0
set to_lvt 0
set kept 0
foreach candidate $candidates {
  lassign $candidate initial name function master timed loads
  set inst [sta::find_instance [regsub -all {\\(.)} $name {\1}]]
  set hold_before [mtt_worst $timed slack_min]
  if {$hold_before eq ""} {
    set hold_before $recovery_hold_margin
  }
  set slew_before [mtt_worst_slew $loads]
  set done 0
  set targets [list ${function}_ASAP7_75t_R]
  if {![[[$block findInst $name] getMaster] isSequential]} {
    lappend targets ${function}_ASAP7_75t_L
  }
  foreach target $targets {
    if {[mtt_banned $target] || [llength [get_lib_cells -quiet */$target]] == 0} {
      continue
    }
    replace_cell $inst $target
    set setup [mtt_worst $timed slack_max]
    set hold [mtt_worst $timed slack_min]
    set slew [mtt_worst_slew $loads]
    if {$setup >= $recovery_setup_margin && ($hold eq "" || $hold >= min($hold_before, $recovery_hold_margin))
        && $slew <= max($slew_before, $slew_limit)} {
      set done 1
      if {[string match *_R $target]} {
        incr to_rvt
      } else {
        incr to_lvt
      }
      break
    }
  }
  if {!$done} {
    replace_cell $inst $master
    incr kept
  }
}
# load capacitance over the limit
# the repair rounds mend slew by driver size and by buffers but never read the capacitance limit, which a
# driver of the largest size can still exceed on a long routed net (final outline, AOI21x1 at 24.3 fF of
# 23.04). The load with the least setup slack stays on the driver with the loads nearer to it than to the
# driver, and the others move behind a buffer beside the driver, which then drives a short net. This runs
# after the recovery, which timed every cell on extracted wires.
utl::redirectStringBegin
report_check_types -max_capacitance -violators -verbose
set cap_report [utl::redirectStringEnd]
set cap_pins [lsort -unique [regexp -all -inline -line {^Pin \S+} $cap_report]]
set cap_count [sta::max_capacitance_violation_count]
if {$cap_count > 0 && [llength $cap_pins] == 0} {
  utl::error FLW 111 "$cap_count capacitance violations but no pin read from the report"
}

# the incremental global route follows only nets changed after its start
if {[llength $cap_pins] > 0} {
  remove_fillers
  global_route -start_incremental
}
set cap_buffer_cell BUFx4f_ASAP7_75t_R
set cap_lines {}
foreach entry $cap_pins {
  set pin [sta::find_pin [lindex $entry 1]]
  if {$pin eq "NULL"} {
    utl::error FLW 115 "no pin [lindex $entry 1] of the capacitance report"
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set driver_iterm [sta::sta_to_db_pin $pin]
  lassign [$driver_iterm getAvgXY] found driver_x driver_y
  set kept_load ""
  set kept_load_slack ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load_pin [sta::find_pin [$iterm getName]]
    set slack [get_property $load_pin slack_max]
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $load_pin $x $y]
    if {$kept_load eq "" || $slack < $kept_load_slack} {
      set kept_load $load_pin
      set kept_load_slack $slack
      set kept_x $x
      set kept_y $y
    }
  }
  set moved {}
  foreach load $loads {
    lassign $load load_pin x y
    set to_kept [expr {abs($x - $kept_x) + abs($y - $kept_y)}]
    set to_driver [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$load_pin ne $kept_load && $to_kept >= $to_driver} {
      lappend moved $load_pin
    }
  }
  if {[llength $moved] == 0} {
    utl::error FLW 116 "[get_full_name $pin] is over its capacitance limit with every load near its most critical one"
  }
  set net_option [expr {[llength $moved] > 1 ? [list -net [get_nets -of_objects $pin]] : {}}]
  insert_buffer -buffer_cell $cap_buffer_cell {*}$net_option -load_pins $moved \
    -location [list [mtt_um $driver_x] [mtt_um $driver_y]] -buffer_name cap_buffer -net_name cap_net
  set buffer [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $moved 0]] \
    -filter "direction == output"]]]
  lappend cap_lines [format "%-40s %d of %d loads behind %s" [get_full_name $pin] [llength $moved] [llength $loads] \
    $buffer]
}
utl::info FLW 112 "[llength $cap_lines] drivers over their capacitance limit relieved by a buffer"

set leakage_after [mtt_cell_leakage_mw]
set recovery_lines [list \
  [format "%-40s %d" "SLVT cells tried" [llength $candidates]] \
  [format "%-40s %d" "to RVT" $to_rvt] \
  [format "%-40s %d" "to LVT" $to_lvt] \
  [format "%-40s %d" "kept SLVT" $kept] \
  [format "%-40s %.4f mW" "cell leakage before (ss)" $leakage_before] \
  [format "%-40s %.4f mW" "cell leakage after (ss)" $leakage_after]]
mtt_write_file $stage_dir/${eco_stage}_recovery.rpt "[join [concat $recovery_lines $cap_lines] \n]\n"
utl::info FLW 113 "$to_rvt SLVT cells to RVT and $to_lvt to LVT, cell leakage [format %.4f $leakage_before] to [format %.4f $leakage_after] mW"
mtt_lap "recovery"

# without a new buffer every wire stands, and the extracted parasitics still hold
if {[llength $cap_lines] == 0} {
  mtt_save_stage $eco_stage
  mtt_report_stage $eco_stage [list [format "%-32s %d" "nets routed again" 0] \
    [format "%-32s %d" "capacitance buffers" 0] [format "%-32s %d" "SLVT cells to RVT" $to_rvt] \
    [format "%-32s %d" "SLVT cells to LVT" $to_lvt]]
  exit 0
}

# legalization of the new buffers
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# wires of the new and moved cells
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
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
utl::info FLW 114 "[dict size $changed] nets of new cells are routed again"
global_route -end_incremental
mtt_lap "legalization"

set eco_counts [list [dict size $changed] 0 0 0 0]
mtt_write_file $stage_dir/${eco_stage}_counts.tcl "set eco_counts {$eco_counts}\n"
source flow/eco_route.tcl

# the stage's own figures under the routing round's
set handle [open $stage_dir/${eco_stage}_summary.rpt a]
puts $handle [format "%-32s %d" "capacitance buffers" [llength $cap_lines]]
puts $handle [format "%-32s %d" "SLVT cells to RVT" $to_rvt]
puts $handle [format "%-32s %d" "SLVT cells to LVT" $to_lvt]
close $handle
