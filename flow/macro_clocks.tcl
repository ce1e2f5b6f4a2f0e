# the tree builder balances the macro clock pins with the registers, but the macros' 50 ps of input
# hold wants them early. Each macro clock pin may move to a tap buffer of its own, fed from a net of
# its branch that is early enough, never from above the branch's clock gate.

proc mtt_sta_pin {inst pin} {
  return [sta::find_pin "[regsub -all {\\(.)} [$inst getName] {\1}]/$pin"]
}

proc mtt_late_arrival {pin} {
  if {$pin eq "" || $pin eq "NULL"} {
    return ""
  }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc mtt_is_macro_clock {iterm} {
  return [expr {[[$iterm getMTerm] getName] in {clk rclk wclk}}]
}

# earliest clock arrival of the registers that launch into a macro's inputs, found by walking back
# through the logic in front of each input pin
proc mtt_macro_launch {macro} {
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && ![mtt_is_macro_clock $iterm] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set seen [dict create]
  set earliest ""
  set count 0
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        set value [mtt_late_arrival [mtt_sta_pin $inst CLK]]
        if {$value ne ""} {
          incr count
          if {$earliest eq "" || $value < $earliest} {
            set earliest $value
          }
        }
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [list $count $earliest]
}

# the nets above a clock pin up to its clock gate or port, each with the arrival at its driver
proc mtt_clock_branch {iterm} {
  set branch {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      lappend branch [list $net ""]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend branch [list $net [mtt_late_arrival [mtt_sta_pin $inst [[$driver getMTerm] getName]]]]
    if {![string match BUF* $master]} {
      break
    }
    set net [[$inst getFirstInput] getNet]
  }
  return $branch
}

# worst setup slack at a macro's data and control inputs
proc mtt_macro_input_slack {macro} {
  set worst ""
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [mtt_is_macro_clock $iterm] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set value [get_property [mtt_sta_pin $macro [[$iterm getMTerm] getName]] slack_max]
    if {[string is double -strict $value] && abs($value) < 1e6 && ($worst eq "" || $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

# a tap stands just outside the macro's halo, level with the pin, so that legalization leaves it there
proc mtt_tap_location {macro iterm} {
  global macro_halo
  set box [$macro getBBox]
  lassign [$iterm getAvgXY] found x y
  set clearance [mtt_dbu [expr {$macro_halo + 1.0}]]
  if {$x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - $clearance}]
  } else {
    set x [expr {[$box xMax] + $clearance}]
  }
  return [list $x $y]
}

# the taps are chosen after setup repair, and one stays only if the pin comes out earlier and every
# input of its macro still meets setup
proc mtt_early_macro_clocks {report_file lead allowance buffer taps_per_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set lines [list [format "%-48s %-5s %8s %8s %8s %8s %8s  %s" macro pin launch before target after "input ps" "tap"]]
  set index 0
  set moved 0
  set removed 0
  set taps_on [dict create]
  foreach macro [mtt_all_macros] {
    lassign [mtt_macro_launch $macro] count launch
    foreach iterm [$macro getITerms] {
      if {![mtt_is_macro_clock $iterm] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin_name [[$iterm getMTerm] getName]
      set before [mtt_late_arrival [mtt_sta_pin $macro $pin_name]]
      if {$launch eq "" || $before eq ""} {
        utl::error FLW 70 "[$macro getName]/$pin_name: no clock arrival at the pin or at its $count launching registers"
      }
      set target [expr {$launch - $lead}]
      set input_slack [mtt_macro_input_slack $macro]
      set row [format "%-48s %-5s %8.1f %8.1f %8.1f" [$macro getName] $pin_name $launch $before $target]
      if {$before <= $target} {
        lappend lines "$row        -        -  kept, early enough"
        continue
      }
      if {$input_slack eq "" || $input_slack <= 0} {
        lappend lines "$row        - [format %8.1f $input_slack]  kept, its inputs miss setup already"
        continue
      }

      # candidates from the lowest net that is early enough down towards the pin
      set candidates {}
      foreach entry [mtt_clock_branch $iterm] {
        lassign $entry net arrival
        if {$arrival eq "" || ([dict exists $taps_on [$net getName]] && [dict get $taps_on [$net getName]] >= $taps_per_net)} {
          continue
        }
        if {$arrival + $allowance >= $before} {
          continue
        }
        set candidates [linsert $candidates 0 $net]
        if {$arrival + $allowance <= $target} {
          break
        }
      }
      if {[llength $candidates] == 0} {
        lappend lines "$row        - [format %8.1f $input_slack]  kept, no earlier net in its branch"
        continue
      }

      set old_net [$iterm getNet]
      set kept ""
      foreach chosen [lrange $candidates 0 1] {
        while {[$block findInst "macro_clock_tap_$index"] ne "NULL" || [$block findNet "macro_clock_tap_$index"] ne "NULL"} {
          incr index
        }
        set tap [odb::dbInst_create $block $master "macro_clock_tap_$index"]
        set tap_net [odb::dbNet_create $block "macro_clock_tap_$index"]
        $tap_net setSigType CLOCK
        incr index
        $tap setLocation {*}[mtt_tap_location $macro $iterm]
        $tap setPlacementStatus PLACED
        $iterm disconnect
        [$tap findITerm A] connect $chosen
        [$tap findITerm Y] connect $tap_net
        $iterm connect $tap_net
        estimate_parasitics -placement
        set after [mtt_late_arrival [mtt_sta_pin $macro $pin_name]]
        set slack_after [mtt_macro_input_slack $macro]
        if {$after ne "" && $after <= $before - 5.0 && $slack_after ne "" && $slack_after >= 0} {
          set kept $chosen
          break
        }
        $iterm disconnect
        $iterm connect $old_net
        odb::dbInst_destroy $tap
        odb::dbNet_destroy $tap_net
        estimate_parasitics -placement
      }
      if {$kept eq ""} {
        lappend lines "$row        - [format %8.1f $input_slack]  kept, no tap gained while its inputs met setup"
        continue
      }
      dict incr taps_on [$kept getName]
      incr removed [mtt_remove_unloaded_buffers [$old_net getName]]
      incr moved
      lappend lines "$row [format %8.1f $after] [format %8.1f $slack_after]  on [$kept getName], [format %.1f [expr {$launch - $after}]] ps early"
    }
  }
  mtt_write_file $report_file "[join $lines \n]\n"
  utl::info FLW 71 "$moved macro clock pins moved to tap buffers, $removed buffers of their old branches removed"
}
