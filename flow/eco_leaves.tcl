source flow/settings.tcl
source flow/layout_settings.tcl
source flow/lib.tcl
source flow/checks.tcl
source flow/clock_gates.tcl
source flow/macro_clocks.tcl
source flow/clock_trunk.tcl
set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)
set eco_stage $::env(ECO_STAGE)

# port registers on earlier clock leaves, final outline
# the tree stage splits a leaf gate by location only into groups of at least eight registers, so the
# fill port's gate left a copy whose 19 registers spread from y 20 to y 102 um, and its tree put them
# 53 to 67 ps after the register mean on the extracted layout of the first round (E39), where sign-off
# allows 50. After the first round, each port register that lies later than the limit below is moved
# to the nearest leaf net of another copy of its own gate, which has the same enable and so the same
# function, where that net's driver is earlier by the gain below and drives fewer loads than the limit,
# counted as the moves go. The two rounds that follow repair setup, hold and clock slew on the
# extracted result.
set leaf_move_limit 40.0
set leaf_move_gain 15.0
set leaf_move_distance 45.0
set leaf_move_loads 16

# parasitics ahead of constraints, as in the repair rounds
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
remove_fillers
global_route -start_incremental

# register mean and port registers
# port registers are those on paths from the data inputs and to the data outputs; the clock, reset,
# scan and test ports are left out, as the clock-tree check leaves them out
set register_pins {}
foreach iterm [[[$block findBTerm $core_clock] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend register_pins {*}[mtt_branch_registers $iterm]
  }
}
set register_mean [mtt_mean_arrival $register_pins]
set excluded [list $core_clock $apb_clock scan_en test_mode rst_n apb_rst_n]
set inputs [lmap port [all_inputs] {
  set name [get_full_name $port]
  expr {$name in $excluded || [string match scan_in* $name] ? [continue] : $port}
}]
set outputs [lmap port [all_outputs] {expr {[string match scan_out* [get_full_name $port]] ? [continue] : $port}}]
set port_registers [dict create]
foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] [get_fanin -to $outputs -flat -startpoints_only]] {
  set pin_name [get_full_name $pin]
  if {[string first / $pin_name] > 0} {
    dict set port_registers [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]] 1
  }
}

# the clock gate above a clock net, through buffers
proc mtt_gate_above {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[mtt_is_clock_gate $inst]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# copies of a gate share their enables, which repairs may have buffered since, so each enable is traced
# back through buffers to the net of the logic that drives it
proc mtt_source_net {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc mtt_gate_key {gate} {
  return [list [mtt_source_net [[$gate findITerm ENA] getNet]] [mtt_source_net [[$gate findITerm SE] getNet]]]
}

# leaf nets below each gate, by the gate's enable and test enable
set leaves_of [dict create]
foreach inst [$block getInsts] {
  if {![mtt_is_clock_gate $inst] || [regexp {u_icg(_copy\d+)?$} [$inst getName]]} {
    continue
  }
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set registers 0
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      if {[mtt_is_register $sink]} {
        incr registers
      } elseif {[[$sink getInst] getFirstOutput] ne "NULL" && [[[$sink getInst] getFirstOutput] getNet] ne "NULL"} {
        lappend nets [[[$sink getInst] getFirstOutput] getNet]
      }
    }
    if {$registers > 0} {
      dict lappend leaves_of [mtt_gate_key $inst] $net
    }
  }
}

# moves
set lines [list [format "register mean %.1f ps over %d registers, slowest corner; limit %+.1f ps" $register_mean \
  [llength $register_pins] $leaf_move_limit]]
set moved_nets [dict create]
set moves 0
set late 0
foreach name [lsort [dict keys $port_registers]] {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set arrival [mtt_late_arrival [mtt_sta_pin $inst CLK]]
  if {$arrival eq "" || $arrival - $register_mean <= $leaf_move_limit} {
    continue
  }
  incr late
  set net [$clock_pin getNet]
  set gate [mtt_gate_above $net]
  if {$gate eq ""} {
    lappend lines [format "%-40s %+6.1f ps, no clock gate above it, left" $name [expr {$arrival - $register_mean}]]
    continue
  }
  lassign [$clock_pin getAvgXY] found x y
  set best ""
  set best_distance ""
  foreach leaf [dict get $leaves_of [mtt_gate_key $gate]] {
    if {[$leaf getName] eq [$net getName]} {
      continue
    }
    set driver [$leaf getFirstOutput]
    set driver_arrival [mtt_late_arrival [mtt_sta_pin [$driver getInst] [[$driver getMTerm] getName]]]
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [mtt_um [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    set loads [llength [lmap sink [$leaf getITerms] {expr {[$sink isInputSignal] ? $sink : [continue]}}]]
    if {$driver_arrival eq "" || $driver_arrival > $arrival - $leaf_move_gain || $distance > $leaf_move_distance
        || $loads >= $leaf_move_loads} {
      continue
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
      set best_arrival $driver_arrival
    }
  }
  if {$best eq ""} {
    lappend lines [format "%-40s %+6.1f ps, no earlier leaf within %.0f um, left" $name \
      [expr {$arrival - $register_mean}] $leaf_move_distance]
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $best
  dict set moved_nets [$net getName] 1
  dict set moved_nets [$best getName] 1
  incr moves
  lappend lines [format "%-40s %+6.1f ps, from %s to %s (driver %+6.1f ps, %.1f um, %d loads)" $name \
    [expr {$arrival - $register_mean}] [$net getName] [$best getName] [expr {$best_arrival - $register_mean}] \
    $best_distance [expr {[llength [$best getITerms]] - 1}]]
}
mtt_write_file $stage_dir/${eco_stage}_moved_registers.rpt "[join $lines \n]\n"
utl::info FLW 96 "$moves of $late late port registers moved to earlier clock leaves"

# buffers left without loads, and the wires of the changed clock nets
# a buffer that lost every register is taken out, and the net above it is routed again
set removed 0
foreach name [dict keys $moved_nets] {
  set chain {}
  set net [$block findNet $name]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    lappend chain [$net getName]
  }
  set count [mtt_remove_unloaded_buffers $name]
  incr removed $count
  if {$count > 0} {
    dict unset moved_nets $name
    foreach upstream $chain {
      if {[$block findNet $upstream] ne "NULL"} {
        dict set moved_nets $upstream 1
        break
      }
    }
  }
}
foreach name [dict keys $moved_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset moved_nets $name
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 97 "$removed clock buffers left without loads taken out"
global_route -end_incremental
mtt_lap "moves"

# routing, with the figures of the stage report
set eco_counts [list [dict size $moved_nets] 0 0 0 0]
mtt_write_file $stage_dir/${eco_stage}_counts.tcl "set eco_counts {$eco_counts}\n"
source flow/eco_route.tcl
