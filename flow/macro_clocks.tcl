# the tree builder balances the macro clock pins with the registers, but the macros' 50 ps of input
# hold wants them early. Each macro clock pin is moved to a tap buffer of its own, fed from the lowest
# net of its branch that is early enough, and never from above the branch's clock gate.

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

proc mtt_early_macro_clocks {report_file lead allowance buffer taps_per_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set lines [list [format "%-48s %-5s %8s %8s %8s %8s  %s" macro pin launch before target after "tap"]]
  set index 0
  set moved 0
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
      set row [format "%-48s %-5s %8.1f %8.1f %8.1f" [$macro getName] $pin_name $launch $before $target]
      if {$before <= $target} {
        lappend lines "$row        -  kept, early enough"
        continue
      }

      # the lowest net that is early enough, or else the earliest one, if a tap there gains
      set chosen ""
      set best ""
      set level 0
      foreach entry [mtt_clock_branch $iterm] {
        incr level
        lassign $entry net arrival
        if {$arrival eq "" || ([dict exists $taps_on [$net getName]] && [dict get $taps_on [$net getName]] >= $taps_per_net)} {
          continue
        }
        set expected [expr {$arrival + $allowance}]
        if {$best eq "" || $expected < $best} {
          set best $expected
          set chosen $net
        }
        if {$expected <= $target} {
          break
        }
      }
      if {$chosen eq "" || $best >= $before} {
        lappend lines "$row        -  kept, no earlier net in its branch"
        continue
      }

      # the tap stays only if the pin comes out earlier
      set old_net [$iterm getNet]
      lassign [$iterm getAvgXY] found x y
      set tap [odb::dbInst_create $block $master "macro_clock_tap_$index"]
      set tap_net [odb::dbNet_create $block "macro_clock_tap_$index"]
      $tap_net setSigType CLOCK
      incr index
      $tap setLocation $x $y
      $tap setPlacementStatus PLACED
      $iterm disconnect
      [$tap findITerm A] connect $chosen
      [$tap findITerm Y] connect $tap_net
      $iterm connect $tap_net
      estimate_parasitics -placement
      set after [mtt_late_arrival [mtt_sta_pin $macro $pin_name]]
      if {$after eq "" || $after > $before - 5.0} {
        $iterm disconnect
        $iterm connect $old_net
        odb::dbInst_destroy $tap
        odb::dbNet_destroy $tap_net
        estimate_parasitics -placement
        lappend lines "$row [format %8.1f $after]  removed again, tap on [$chosen getName] gained nothing"
        continue
      }
      dict incr taps_on [$chosen getName]
      incr moved
      lappend lines "$row [format %8.1f $after]  on [$chosen getName], [format %.1f [expr {$launch - $after}]] ps early"
    }
  }
  mtt_write_file $report_file "[join $lines \n]\n"
  utl::info FLW 71 "$moved macro clock pins moved to tap buffers"
}
