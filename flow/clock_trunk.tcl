# trunk
# the core is halved this many times, across its longer side first, and each last part gets one tap.
# Only the nodes at the listed depths get a buffer, since at SS a buffer costs about 45 ps and a trunk
# wire of 100 um about 15: the third split is wired straight from its parent. The trunk and the cells
# at its taps are LVT, which takes about a fifth off the tree's insertion delay for the leakage of
# some 300 cells.
set trunk_splits 4
set trunk_buffered_depths {0 1 2 4}
set trunk_buffer BUFx24_ASAP7_75t_L
set trunk_tap_buffer BUFx12_ASAP7_75t_L
set trunk_max_segment 160.0
set trunk_clearance 1.5
set tap_load_limit 12

# gate copies and stand-in buffers at the taps
# a leaf gate is split by spread only into groups of at least the minimum, which keeps single
# registers off gates of their own
set leaf_copy_sink_limit 40
set leaf_copy_spread 40.0
set leaf_copy_min_sinks 8
set unit_copy_sink_limit 20
set unit_copy_cell ICGx2_ASAP7_75t_L
set macro_gate_cell ICGx2_ASAP7_75t_L
set macro_clock_buffer BUFx12_ASAP7_75t_L
set tap_buffer BUFx12_ASAP7_75t_L
set stand_in_buffer BUFx4_ASAP7_75t_L

# local trees
set local_cluster_size 24
set local_cluster_diameter 40

# branch balance
set branch_target_percentile 90
set leaf_target_percentile 50
set branch_delay_buffer BUFx4_ASAP7_75t_R
set branch_delay_step 30.0

# a trunk buffer stands at its point unless a macro covers it, and is then moved to the nearest free
# point beside that macro, since the buffers must land in rows
proc mtt_trunk_free_point {x y} {
  global macro_halo trunk_clearance
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [mtt_dbu [expr {$macro_halo + $trunk_clearance}]]
  set boxes {}
  foreach macro [mtt_all_macros] {
    set box [$macro getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set candidates [list [list $x $y]]
  for {set round 0} {$round < 4} {incr round} {
    set next {}
    foreach point $candidates {
      lassign $point px py
      set px [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, $px))}]
      set py [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, $py))}]
      set covered ""
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} {
          set covered $box
          break
        }
      }
      if {$covered eq ""} {
        return [list $px $py]
      }
      lassign $covered x0 y0 x1 y1
      lappend next [list $x0 $py] [list $x1 $py] [list $px $y0] [list $px $y1]
    }
    set candidates [lsort -integer -index 2 [lmap point $next {
      lassign $point px py
      list $px $py [expr {abs($px - $x) + abs($py - $y)}]
    }]]
  }
  utl::error FLW 90 "no free point for a clock trunk buffer near [mtt_um $x] [mtt_um $y]"
}

proc mtt_trunk_buffer {name input_net x y {cell ""}} {
  global trunk_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [expr {$cell eq "" ? $trunk_buffer : $cell}]]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  lassign [mtt_trunk_free_point $x $y] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $net
}

# a straight run longer than the segment limit gets repeaters at even steps
proc mtt_trunk_run {name input_net from to {cell ""}} {
  global trunk_max_segment
  lassign $from x0 y0
  lassign $to x1 y1
  set length [mtt_um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  set steps [expr {max(1, int(ceil($length / $trunk_max_segment)))}]
  set net $input_net
  for {set step 1} {$step < $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
    set y [expr {$y0 + ($y1 - $y0) * $step / $steps}]
    set net [mtt_trunk_buffer ${name}_repeater$step $net $x $y]
  }
  return [mtt_trunk_buffer $name $net $x1 $y1 $cell]
}

# one node of the tree: a region that is either halved again or given a tap
proc mtt_trunk_node {name input_net box depth from} {
  global mtt_trunk_taps trunk_splits trunk_buffered_depths trunk_tap_buffer
  lassign $box x0 y0 x1 y1
  set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  set net $input_net
  set point $from
  if {$depth in $trunk_buffered_depths} {
    set net [mtt_trunk_run $name $input_net $from $centre [expr {$depth == $trunk_splits ? $trunk_tap_buffer : ""}]]
    set point $centre
  }
  if {$depth == $trunk_splits} {
    lappend mtt_trunk_taps [list $net $box $centre]
    return
  }
  if {$x1 - $x0 >= $y1 - $y0} {
    set middle [expr {($x0 + $x1) / 2}]
    set halves [list [list $x0 $y0 $middle $y1] [list $middle $y0 $x1 $y1]]
  } else {
    set middle [expr {($y0 + $y1) / 2}]
    set halves [list [list $x0 $y0 $x1 $middle] [list $x0 $middle $x1 $y1]]
  }
  foreach half $halves side {0 1} {
    mtt_trunk_node ${name}_$side $net $half [expr {$depth + 1}] $point
  }
}

# clock pin, trunk root beside it, and an H-tree from the core's centre
proc mtt_build_trunk {clock_port} {
  global mtt_trunk_taps
  set block [ord::get_db_block]
  set bterm [$block findBTerm $clock_port]
  set port_net [$bterm getNet]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {max([$core yMin], min([$core yMax], ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
  set mtt_trunk_taps {}
  set root_net [mtt_trunk_buffer clock_trunk_root $port_net $pin_x $pin_y]
  set box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  mtt_trunk_node clock_trunk $root_net $box 0 [list $pin_x $pin_y]
  utl::info FLW 91 "clock trunk from $clock_port at [mtt_um $pin_x] um with [llength $mtt_trunk_taps] taps"
  return $mtt_trunk_taps
}

proc mtt_tap_of {taps x y} {
  set best ""
  set best_distance ""
  foreach tap $taps {
    lassign $tap net box
    lassign $box x0 y0 x1 y1
    set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  return $best
}

# a tap's cells stand at its point, or beside the macro that covers it
proc mtt_place_at_tap {inst tap} {
  set master [$inst getMaster]
  lassign [lindex $tap 2] x y
  lassign [mtt_trunk_free_point $x $y] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc mtt_is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc mtt_stand_in {name cell driver_net sinks tap} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $driver_net
  [$inst findITerm Y] connect $net
  if {$tap ne ""} {
    mtt_place_at_tap $inst $tap
  }
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
  return $net
}

# a copy of a clock gate takes the given sinks, and its clock input is left open
proc mtt_gate_copy {gate index sinks cell} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "[$gate getName]_copy$index"]
  foreach pin {ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_copy$index"]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
  return $copy
}

# sinks of the clock port move to the taps of their regions. Each unit gate gets copies at every tap
# that has sinks of it, one for each group of at most the given count, so that a copy's own tree
# stays small. Every register then sits two gate levels below its tap, where a missing gate is
# replaced by a buffer: the ungated sinks of a tap hang on a buffer in place of the unit gate, and
# registers without a leaf gate on one more. Each macro gets a copy of its unit gate of its own
# beside its clock pin, with a buffer to drive the pin, so that it leads its launching registers by
# about a leaf gate and its tree.
proc mtt_attach_to_trunk {clock_port taps limit report_file} {
  global tap_buffer stand_in_buffer macro_gate_cell macro_clock_buffer unit_copy_cell
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock_port] getNet]
  set lines {}
  set unit_gates {}
  set free [dict create]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clock_trunk* [$inst getName]]} {
      continue
    }
    if {[mtt_is_clock_gate $inst] && [string match *u_icg [$inst getName]]} {
      lappend unit_gates $inst
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend free [lsearch -exact $taps [mtt_tap_of $taps $x $y]] $iterm
  }
  set gates 0
  set registers 0
  set stand_ins 0
  dict for {index sinks} $free {
    set tap [lindex $taps $index]
    set gate_pins [lmap sink $sinks {expr {[mtt_is_clock_gate [$sink getInst]] ? $sink : [continue]}}]
    set register_pins [lmap sink $sinks {expr {[mtt_is_clock_gate [$sink getInst]] ? [continue] : $sink}}]
    foreach group [mtt_sink_groups $gate_pins $limit] {
      if {[llength $group] > 0} {
        mtt_stand_in clock_tap_$stand_ins $tap_buffer [lindex $tap 0] $group $tap
        incr stand_ins
      }
    }
    foreach group [mtt_sink_groups $register_pins $limit] {
      if {[llength $group] > 0} {
        set net [mtt_stand_in clock_tap_$stand_ins $tap_buffer [lindex $tap 0] {} $tap]
        incr stand_ins
        mtt_stand_in clock_tap_$stand_ins $stand_in_buffer $net $group $tap
        incr stand_ins
      }
    }
    incr gates [llength $gate_pins]
    incr registers [llength $register_pins]
  }
  lappend lines [format "%-44s %5d leaf gates and %d registers on %d taps" $clock_port $gates $registers [dict size $free]]

  foreach gate $unit_gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set by_tap [dict create]
    set macro_pins [dict create]
    foreach iterm [$gated_net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] isBlock]} {
        dict lappend macro_pins [$iterm getInst] $iterm
        continue
      }
      lassign [$iterm getAvgXY] found x y
      dict lappend by_tap [lsearch -exact $taps [mtt_tap_of $taps $x $y]] $iterm
    }
    set index 1
    dict for {macro pins} $macro_pins {
      lassign [[lindex $pins 0] getAvgXY] found x y
      set tap [mtt_tap_of $taps $x $y]
      set copy [mtt_gate_copy $gate $index $pins $macro_gate_cell]
      [$copy findITerm CLK] connect [lindex $tap 0]
      $copy setLocation {*}[mtt_tap_location $macro [lindex $pins 0]]
      $copy setPlacementStatus PLACED
      set driver [mtt_stand_in clock_tap_$stand_ins $macro_clock_buffer [[$copy findITerm GCLK] getNet] $pins {}]
      lassign [mtt_tap_location $macro [lindex $pins 0]] x y
      set buffer [[$driver getFirstOutput] getInst]
      $buffer setLocation $x [expr {$y + [[$copy getMaster] getHeight]}]
      $buffer setPlacementStatus PLACED
      incr stand_ins
      incr index
    }
    set macro_copies [dict size $macro_pins]
    set first 1
    dict for {tap_index sinks} $by_tap {
      set tap [lindex $taps $tap_index]
      foreach group [mtt_sink_groups $sinks $limit] {
        if {$first} {
          set copy $gate
          $copy swapMaster [[ord::get_db] findMaster $unit_copy_cell]
          [$copy findITerm CLK] disconnect
          set first 0
        } else {
          set copy [mtt_gate_copy $gate $index $group $unit_copy_cell]
          incr index
        }
        set net [[$copy findITerm GCLK] getNet]
        [$copy findITerm CLK] connect [lindex $tap 0]
        mtt_place_at_tap $copy $tap
        set register_pins {}
        foreach sink $group {
          set inst [$sink getInst]
          if {![mtt_is_clock_gate $inst] && ![[$inst getMaster] isBlock]} {
            lappend register_pins $sink
          }
        }
        if {[llength $register_pins] > 0} {
          mtt_stand_in clock_tap_$stand_ins $stand_in_buffer $net $register_pins $tap
          incr stand_ins
        }
      }
    }
    lappend lines [format "%-44s %5d copies at %d taps, %d of them at macros" [$gate getName] $index \
      [dict size $by_tap] $macro_copies]
  }
  mtt_write_file $report_file "[join $lines \n]\n"
}

# a tap with more loads than the limit gets more tap buffers beside the first, each with its own
# group of loads, and the new tap nets join the list
proc mtt_share_taps {taps limit} {
  global trunk_tap_buffer
  set all_taps $taps
  set added 0
  foreach tap $taps {
    set net [lindex $tap 0]
    set driver [[$net getFirstOutput] getInst]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set groups [mtt_sink_groups $loads $limit]
    foreach group [lrange $groups 1 end] {
      set name "[$driver getName]_$added"
      set new_net [mtt_stand_in $name $trunk_tap_buffer [[$driver findITerm A] getNet] $group $tap]
      lappend all_taps [lreplace $tap 0 0 $new_net]
      incr added
    }
  }
  utl::info FLW 94 "$added tap buffers added beside the [llength $taps] taps"
  return $all_taps
}

proc mtt_is_register {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master isSequential] && ![mtt_is_clock_gate $inst]}]
}

# the tree builder gets every net below the taps that has clock pins other than macros', and the
# other clocks' nets, but never the trunk's own nets
proc mtt_local_clock_nets {taps other_roots} {
  set names {}
  set nets $other_roots
  foreach tap $taps {
    foreach iterm [[lindex $tap 0] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend nets [[[$iterm getInst] getFirstOutput] getNet]
      }
    }
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      incr sinks
      if {![mtt_is_register $iterm]} {
        lappend nets [[[$iterm getInst] getFirstOutput] getNet]
      }
    }
    if {$sinks > 0} {
      lappend names [$net getName]
    }
  }
  return [lsort -unique $names]
}

# registers below a branch of a tap, found through buffers and gates
proc mtt_branch_registers {iterm} {
  set registers {}
  set nets [list [[[$iterm getInst] getFirstOutput] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set inst [$sink getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential] && ![mtt_is_clock_gate $inst]} {
        lappend registers $sink
      } elseif {[$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $registers
}

proc mtt_mean_arrival {iterms} {
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set value [mtt_late_arrival [mtt_sta_pin [$iterm getInst] [[$iterm getMTerm] getName]]]
    if {$value ne ""} {
      set total [expr {$total + $value}]
      incr count
    }
  }
  return [expr {$count == 0 ? "" : $total / $count}]
}

# a chain of delay buffers from the given net, returning the net at its end
proc mtt_delay_chain {net levels cell location} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  lassign $location x y
  set index 0
  for {set level 0} {$level < $levels} {incr level} {
    while {[$block findInst clock_delay_$index] ne "NULL" || [$block findNet clock_delay_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master clock_delay_$index]
    set delayed [odb::dbNet_create $block clock_delay_$index]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $delayed
  }
  return $net
}

# the branches of the taps differ by whole buffer levels of their own trees, so a branch whose
# registers are early on the mean gets delay buffers, up to the given percentile of the branch means.
# The buffers go behind the branch's first cell, its unit gate copy, and not in front of it, so that
# they stop with the gate. In front of the gates they ran in idle, where they took 0.37 of the 2.52 mW
# that E20 drew.
proc mtt_balance_taps {taps percentile cell step report_file} {
  set branches {}
  foreach tap $taps {
    foreach iterm [[lindex $tap 0] getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set registers [mtt_branch_registers $iterm]
      set mean [mtt_mean_arrival $registers]
      if {$mean ne ""} {
        lappend branches [list $iterm $mean [llength $registers]]
      }
    }
  }
  set means [lsort -real [lmap branch $branches {lindex $branch 1}]]
  set target [lindex $means [expr {int($percentile / 100.0 * ([llength $means] - 1))}]]
  set lines [list [format "%d branches, mean arrivals %.1f to %.1f ps, target %.1f ps" [llength $means] \
    [lindex $means 0] [lindex $means end] $target]]
  set added 0
  foreach branch [lsort -real -index 1 $branches] {
    lassign $branch iterm mean count
    set levels [expr {int(($target - $mean) / $step + 0.5)}]
    if {$levels <= 0} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && ![mtt_is_clock_gate $inst]} {
      utl::error FLW 96 "register [$inst getName] on a tap net, where a gate or a stand-in buffer belongs"
    }
    set net [[$inst getFirstOutput] getNet]
    set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    set delayed [mtt_delay_chain $net $levels $cell [$inst getLocation]]
    foreach load $loads {
      $load disconnect
      $load connect $delayed
    }
    incr added $levels
    lappend lines [format "%-48s %4d registers %7.1f ps %2d buffers" [$inst getName] $count $mean $levels]
  }
  mtt_write_file $report_file "[join $lines \n]\n"
  utl::info FLW 92 "$added delay buffers behind the first cells of tap branches, up to [format %.1f $target] ps"
}

# the tree builder leaves a net with a single register bare, and its register then comes about two
# buffer levels early. Every leaf gate of the core clock, or stand-in buffer in place of one, whose
# registers are early on the median gets delay buffers between its output and its loads, one for
# each step of the gap.
proc mtt_balance_leaf_gates {clock_port percentile cell step report_file} {
  global stand_in_buffer
  set means {}
  set gates {}
  set leaf_gates {}
  set nets [list [[[ord::get_db_block] findBTerm $clock_port] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [mtt_is_register $iterm]} {
        continue
      }
      set master [[$inst getMaster] getName]
      set stand_in [expr {[string match clock_tap_* [$inst getName]] && $master eq $stand_in_buffer}]
      if {$stand_in || ([mtt_is_clock_gate $inst] && ![regexp {u_icg(_copy\d+)?$} [$inst getName]])} {
        lappend leaf_gates $inst
      } elseif {[$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  foreach inst $leaf_gates {
    set registers [mtt_branch_registers [$inst getFirstOutput]]
    set mean [mtt_mean_arrival $registers]
    if {$mean ne ""} {
      lappend gates [list $inst $mean [llength $registers]]
      lappend means $mean
    }
  }
  set means [lsort -real $means]
  set target [lindex $means [expr {int($percentile / 100.0 * ([llength $means] - 1))}]]
  set lines [list [format "%d leaf gates and stand-ins, mean arrivals %.1f to %.1f ps, target %.1f ps" \
    [llength $means] [lindex $means 0] [lindex $means end] $target]]
  set added 0
  foreach gate [lsort -real -index 1 $gates] {
    lassign $gate inst mean count
    set levels [expr {int(($target - $mean) / $step + 0.5)}]
    if {$levels <= 0} {
      continue
    }
    set net [[$inst getFirstOutput] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set delayed [mtt_delay_chain $net $levels $cell [$inst getLocation]]
    foreach load $loads {
      $load disconnect
      $load connect $delayed
    }
    incr added $levels
    lappend lines [format "%-48s %4d registers %7.1f ps %2d buffers" [$inst getName] $count $mean $levels]
  }
  mtt_write_file $report_file "[join $lines \n]\n"
  utl::info FLW 95 "$added delay buffers behind leaf gates and stand-ins, up to [format %.1f $target] ps"
}
