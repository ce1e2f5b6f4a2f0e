# a step to another leaf net counts as this much longer, in dbu (20 um)
set scan_leaf_penalty 27000

proc mtt_scan_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# the input pins reached from a net through buffers, and the buffers passed on the way
proc mtt_scan_reach {net} {
  set pins {}
  set buffers {}
  set ports {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[mtt_scan_is_buffer $inst]} {
        lappend buffers $inst
        lappend nets [[$inst getFirstOutput] getNet]
      } else {
        lappend pins $iterm
      }
    }
  }
  return [list $pins $buffers $ports]
}

# after the tree is built, each chain keeps its flops but visits them one clock leaf net at a time, so
# that most links join two flops of one leaf buffer, whose clocks differ too little to need hold cells
proc mtt_reorder_scan {report_dir} {
  global scan_leaf_penalty
  set started [clock milliseconds]
  set block [ord::get_db_block]
  set ports [mtt_scan_ports]

  # chains as stitched, traced from each scan input through buffers and flops
  set heads {}
  set orders {}
  set old_orders {}
  set removed 0
  foreach clock [dict keys $ports] {
    lassign [dict get $ports $clock] inputs outputs
    foreach input $inputs output $outputs {
      set head_net [[$block findBTerm $input] getNet]
      set net $head_net
      set flops {}
      set first_pin ""
      while 1 {
        lassign [mtt_scan_reach $net] pins buffers reached
        set scan_pins [lmap pin $pins {expr {[[$pin getMTerm] getName] eq "SI" ? $pin : [continue]}}]
        if {[llength $scan_pins] == 0} {
          break
        }
        if {[llength $scan_pins] > 1} {
          utl::error FLW 60 "net [$net getName] in chain $input reaches [llength $scan_pins] scan inputs"
        }
        set flop [[lindex $scan_pins 0] getInst]
        if {$first_pin eq ""} {
          set first_pin [lindex $scan_pins 0]
        }
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
      }
      if {$output ni $reached} {
        utl::error FLW 61 "chain $input ends after [llength $flops] flops at net [$net getName], which does not reach $output"
      }
      lappend heads [list $clock $input $output]
      lappend old_orders $flops
      lappend orders [list $first_pin $flops]
    }
  }

  # new order
  set new_orders {}
  foreach head $heads entry $orders {
    lassign $head clock input output
    lassign $entry first_pin flops
    if {[llength $flops] < 4} {
      lappend new_orders $flops
      continue
    }
    # the first and last flops stay where they are, since placement repaired their links to the scan
    # ports, and the last one's buffered path to its port may also serve its functional loads
    set head [lindex $flops 0]
    set tail [lindex $flops end]
    set groups [dict create]
    foreach flop [lrange $flops 1 end-1] {
      dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    # each step goes to the nearest flop left, and then stays in that flop's leaf net until it is done
    set leaf_of [dict create]
    dict for {name members} $groups {
      foreach flop $members {
        dict set leaf_of $flop $name
      }
    }
    set ordered [list $head]
    lassign [$head getLocation] last_x last_y
    set left [lrange $flops 1 end-1]
    set current ""
    while {[llength $left] > 0} {
      set best ""
      set best_distance ""
      set index 0
      foreach flop $left {
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
        if {$current ne "" && [dict get $leaf_of $flop] ne $current} {
          set distance [expr {$distance + $scan_leaf_penalty}]
        }
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set flop [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend ordered $flop
      set current [dict get $leaf_of $flop]
      lassign [$flop getLocation] last_x last_y
    }

    lappend ordered $tail
    if {[lsort [lmap flop $ordered {$flop getName}]] ne [lsort [lmap flop $flops {$flop getName}]]} {
      utl::error FLW 62 "chain $input lost or gained flops in the new order"
    }
    lappend new_orders $ordered
  }

  # rewiring
  # the scan inputs are taken off first, and buffers that then drive nothing are removed
  foreach head $heads entry $orders ordered $new_orders {
    lassign $head clock input output
    lassign $entry first_pin flops
    set head_net [$first_pin getNet]
    set old_nets {}
    foreach flop $flops {
      set pin [$flop findITerm SI]
      lappend old_nets [[$pin getNet] getName]
      $pin disconnect
    }
    set net $head_net
    foreach flop $ordered {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
    }
    foreach name [lsort -unique $old_nets] {
      incr removed [mtt_remove_unloaded_buffers $name]
    }
  }

  set links_before 0
  set links_after 0
  foreach old $old_orders new $new_orders {
    foreach flops [list $old $new] counter {links_before links_after} {
      set previous ""
      foreach flop $flops {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} {
          incr $counter
        }
        set previous $leaf
      }
    }
  }
  set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
  mtt_write_scan_chains $report_dir $heads $new_orders [mtt_non_scan_flops] \
    [list [format "%-32s %d" "links across leaf nets, before" $links_before] \
      [format "%-32s %d" "links across leaf nets, after" $links_after] \
      [format "%-32s %d" "link buffers removed" $removed] \
      [format "%-32s %.1f s" "reordering time" $seconds]]
  utl::info FLW 64 "scan chains reordered by clock leaf net in $seconds s: $links_before links across leaf nets before, $links_after after"
}
