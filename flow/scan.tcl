set scan_band_rows 5
set scan_first_stage_pattern {*.first_stage_reg*}
set scan_constraints [file normalize [file join [file dirname [info script]] .. constraints mtt_common.tcl]]

# the chain ports of each clock come from the constraints, read in a scratch interpreter that ignores the timing commands
proc mtt_scan_ports {} {
  global scan_constraints core_clock apb_clock
  set reader [interp create]
  $reader eval {
    proc unknown {args} {}
    rename source {}
    proc source {args} {}
  }
  set handle [open $scan_constraints]
  $reader eval [read $handle]
  close $handle
  set ports [dict create]
  foreach {clock prefix} [list $core_clock core $apb_clock apb] {
    dict set ports $clock [list [$reader eval set ${prefix}_scan_in] [$reader eval set ${prefix}_scan_out]]
  }
  interp delete $reader
  return $ports
}

# a clock net is followed back through clock gates and buffers to its port
proc mtt_scan_clock_root {net} {
  global mtt_scan_roots
  set name [$net getName]
  if {[info exists mtt_scan_roots($name)]} {
    return $mtt_scan_roots($name)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 50 "clock net $name has no driver"
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set root [mtt_scan_clock_root [[$driver findITerm CLK] getNet]]
    } elseif {[llength $inputs] == 1 && [string match BUF* $master]} {
      set root [mtt_scan_clock_root [[lindex $inputs 0] getNet]]
    } else {
      utl::error FLW 51 "clock net $name is driven by [$driver getName] ($master), which is neither a clock gate nor a buffer"
    }
  }
  set mtt_scan_roots($name) $root
  return $root
}

# a stripe of flops is ordered in a U, up its west half and down its east half, each half in bands
# that alternate direction, so that every link is short and both chain ends lie on the south side
proc mtt_scan_order {flops band} {
  set flops [lsort -real -index 1 $flops]
  set half [expr {([llength $flops] + 1) / 2}]
  set ordered {}
  foreach part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] direction {1 -1} {
    if {[llength $part] == 0} {
      continue
    }
    set ys [lsort -real [lmap flop $part {lindex $flop 2}]]
    set base [expr {$direction > 0 ? [lindex $ys 0] : [lindex $ys end]}]
    set keyed {}
    foreach flop $part {
      set row [expr {int($direction * ([lindex $flop 2] - $base) / $band)}]
      set x [lindex $flop 1]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

proc mtt_stitch_scan {report_dir} {
  global scan_chain_count scan_chains_by_clock scan_band_rows scan_first_stage_pattern row_height
  global scan_flop_cells tie_low tie_high buffer_cell mtt_scan_roots
  set started [clock milliseconds]
  set block [ord::get_db_block]
  array unset mtt_scan_roots
  set tie_cells [list [lindex $tie_low 0] [lindex $tie_high 0]]

  # chain ports
  set ports [mtt_scan_ports]
  set total 0
  foreach {clock count} $scan_chains_by_clock {
    if {![dict exists $ports $clock]} {
      utl::error FLW 52 "the constraints name no scan ports for clock $clock"
    }
    lassign [dict get $ports $clock] inputs outputs
    if {[llength $inputs] != $count || [llength $outputs] != $count} {
      utl::error FLW 52 "clock $clock has $count chains in the settings and [llength $inputs] scan ports in the constraints"
    }
    incr total $count
  }
  if {$total != $scan_chain_count} {
    utl::error FLW 52 "scan_chains_by_clock adds up to $total chains, scan_chain_count is $scan_chain_count"
  }

  # scan flops by clock
  # timing repair may have given a scan flop another drive or threshold voltage, so only the family counts
  set scan_masters [lsort -unique [lmap cell $scan_flop_cells {regsub {x[0-9]+(p[0-9]+)?_.*$} $cell {}}]]
  set domains [dict create]
  set flop_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[regsub {x[0-9]+(p[0-9]+)?_.*$} $master_name {}] ni $scan_masters} {
      continue
    }
    set tie [[$inst findITerm SI] getNet]
    set tie_driver ""
    if {$tie ne "NULL"} {
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          set tie_driver [[$iterm getInst] getMaster]
        }
      }
    }
    if {$tie_driver eq "" || [$tie_driver getName] ne [lindex $tie_low 0]} {
      utl::error FLW 53 "scan input of [$inst getName] is not tied low, so the block looks stitched already"
    }
    set clock [mtt_scan_clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $ports $clock]} {
      utl::error FLW 54 "[$inst getName] is clocked from $clock, which has no scan chains"
    }
    lassign [$inst getLocation] x y
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    dict lappend domains $clock [list $inst $x $y]
    incr flop_count
  }

  # chains
  # bands of five rows gave the shortest links on the base outline, against 22% more at fifteen rows
  set band [mtt_dbu [expr {$scan_band_rows * $row_height}]]
  set chains {}
  foreach {clock count} $scan_chains_by_clock {
    lassign [dict get $ports $clock] inputs outputs
    set flops [lsort -real -index 1 [dict get $domains $clock]]
    set size [expr {[llength $flops] / $count}]
    set extra [expr {[llength $flops] % $count}]
    set first 0
    for {set k 0} {$k < $count} {incr k} {
      set last [expr {$first + $size + ($k < $extra) - 1}]
      set ordered [lmap flop [mtt_scan_order [lrange $flops $first $last] $band] {lindex $flop 0}]
      set first [expr {$last + 1}]

      # a synchronizer's first stage would feed the scan output port, so a later flop ends the chain
      set end [expr {[llength $ordered] - 1}]
      while {$end >= 0 && [string match $scan_first_stage_pattern [[lindex $ordered $end] getName]]} {
        incr end -1
      }
      if {$end < 0} {
        utl::error FLW 55 "chain [lindex $inputs $k] holds only synchronizer first stages"
      }
      set ordered [concat [lreplace $ordered $end $end] [list [lindex $ordered $end]]]
      lappend chains [list $clock [lindex $inputs $k] [lindex $outputs $k] $ordered]
    }
  }

  # stitching
  set ties {}
  set removed 0
  set links 0
  set wire 0
  set reports {}
  foreach chain $chains {
    lassign $chain clock input output ordered

    set net [[$block findBTerm $input] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set net [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
    } elseif {[llength $loads] > 0} {
      utl::error FLW 56 "scan input port $input already has loads"
    }
    set chain_wire 0
    set previous ""
    foreach inst $ordered {
      set scan_in [$inst findITerm SI]
      lappend ties [$scan_in getNet]
      $scan_in disconnect
      $scan_in connect $net
      if {$previous ne ""} {
        lassign [$previous getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        set chain_wire [expr {$chain_wire + abs($x1 - $x0) + abs($y1 - $y0)}]
        incr links
      }
      set output_pin [$inst findITerm QN]
      set net [$output_pin getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $output_pin connect $net
      }
      set previous $inst
    }
    set wire [expr {$wire + $chain_wire}]

    # the scan output port may sit behind its port buffer, whose input is then the tied net
    set port_net [[$block findBTerm $output] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      utl::error FLW 57 "scan output port $output has no driver"
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {$driver_master in $tie_cells} {
      $driver disconnect
      odb::dbInst_destroy $driver_inst
      incr removed
      lassign $buffer_cell cell input_pin output_pin
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "${output}_scan_buffer"]
      $buffer setLocation {*}[$previous getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm $input_pin] connect $net
      [$buffer findITerm $output_pin] connect $port_net
    } elseif {[string match BUF* $driver_master]} {
      set buffer_input [$driver_inst getFirstInput]
      lappend ties [$buffer_input getNet]
      $buffer_input disconnect
      $buffer_input connect $net
    } else {
      utl::error FLW 57 "scan output port $output is driven by [$driver_inst getName] ($driver_master), not by a tie cell"
    }
    regexp {\[([0-9]+)\]} $input -> index
    lappend reports [list $index $clock $input $output [llength $ordered] [mtt_um $chain_wire] \
      [string map {\\ {}} [[lindex $ordered 0] getName]] [string map {\\ {}} [[lindex $ordered end] getName]]]
  }

  # ties left driving nothing
  # they are taken in name order: the handles' text holds memory addresses, and the order of destruction
  # decides which ids the resizer's later nets and cells reuse, so an address order made runs differ
  set tie_nets [dict create]
  foreach net $ties {
    if {$net ne "NULL"} {
      dict set tie_nets [$net getName] $net
    }
  }
  foreach name [lsort [dict keys $tie_nets]] {
    set net [dict get $tie_nets $name]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set drivers {}
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $tie_cells} {
        lappend drivers [$iterm getInst]
      } else {
        incr others
      }
    }
    if {$others == 0} {
      foreach inst $drivers {
        odb::dbInst_destroy $inst
        incr removed
      }
      odb::dbNet_destroy $net
    }
  }

  # repair_tie_fanout rebuilds the remaining ties where they stand and has the resizer forget the destroyed ones,
  # without which repair_design crashes on them after a timing-driven global placement in the same session
  foreach tie [list $tie_low $tie_high] {
    lassign $tie cell port
    set lib_cell [lindex [get_lib_cells $cell] 0]
    repair_tie_fanout -separation 1.0 [get_name [get_property $lib_cell library]]/$cell/$port
  }

  set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
  mtt_write_scan_chains $report_dir [lmap chain $chains {lrange $chain 0 2}] [lmap chain $chains {lindex $chain 3}] \
    [mtt_non_scan_flops] \
    [list [format "%-32s %d" "tie cells removed" $removed] [format "%-32s %.1f s" "stitching time" $seconds]]
  utl::info FLW 58 "stitched $flop_count scan flops into [llength $chains] chains in $seconds s, $removed tie cells removed"
}

# chain list and summary
# every scan flop has only an inverting output, so a chain of n flops inverts n times
proc mtt_write_scan_chains {report_dir heads orders excluded extra_lines} {
  set block [ord::get_db_block]
  set entries {}
  set lines [list [format "%-6s %-8s %-13s %-13s %7s %10s  %s" chain clock "scan in" "scan out" flops "links um" "first and last flop"]]
  set flop_count 0
  set links 0
  set wire 0
  foreach head $heads ordered $orders {
    lassign $head clock input output
    regexp {\[([0-9]+)\]} $input -> index
    set chain_wire 0
    set previous ""
    foreach inst $ordered {
      if {$previous ne ""} {
        lassign [$previous getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        set chain_wire [expr {$chain_wire + abs($x1 - $x0) + abs($y1 - $y0)}]
        incr links
      }
      set previous $inst
    }
    incr flop_count [llength $ordered]
    set wire [expr {$wire + $chain_wire}]
    set names [lmap inst $ordered {string map {\\ {}} [$inst getName]}]
    set flop_list [join [lmap name $names {format {"%s"} $name}] ",\n        "]
    lappend entries [format "    {\"index\": %d, \"clock\": \"%s\", \"scan_in\": \"%s\", \"scan_out\": \"%s\", \"length\": %d, \"inversions\": %d, \"link_length_um\": %.1f,\n      \"flops\": \[\n        %s\n      \]}" \
      $index $clock $input $output [llength $ordered] [llength $ordered] [mtt_um $chain_wire] $flop_list]
    lappend lines [format "%-6d %-8s %-13s %-13s %7d %10.1f  %s ... %s" $index $clock $input $output [llength $ordered] \
      [mtt_um $chain_wire] [lindex $names 0] [lindex $names end]]
  }
  set excluded_list [join [lmap name $excluded {format {"%s"} $name}] ", "]
  mtt_write_file $report_dir/scan_chains.json \
    "{\n  \"design\": \"[$block getName]\",\n  \"flop_output\": \"QN\",\n  \"non_scan_flops\": \[$excluded_list\],\n  \"chains\": \[\n[join $entries ",\n"]\n  \]\n}\n"
  lappend lines "" \
    [format "%-32s %d" "scan flops" $flop_count] \
    [format "%-32s %d" "flops left out (not scan cells)" [llength $excluded]] \
    [format "%-32s %.1f um" "scan links, Manhattan" [mtt_um $wire]] \
    [format "%-32s %.1f um" "mean link" [expr {[mtt_um $wire] / max(1, $links)}]] \
    {*}$extra_lines
  mtt_write_file $report_dir/scan_chains.rpt "[join $lines \n]\n"
}

proc mtt_non_scan_flops {} {
  global scan_flop_cells
  set scan_masters [lsort -unique [lmap cell $scan_flop_cells {regsub {x[0-9]+(p[0-9]+)?_.*$} $cell {}}]]
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[regsub {x[0-9]+(p[0-9]+)?_.*$} $master_name {}] ni $scan_masters && [$master isSequential] \
      && ![$master isBlock] && ![string match ICG* $master_name]} {
      lappend names [string map {\\ {}} [$inst getName]]
    }
  }
  return $names
}
