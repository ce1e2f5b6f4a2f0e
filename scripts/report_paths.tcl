source flow/settings.tcl
source flow/layout_settings.tcl
source flow/lib.tcl
set_thread_count 1

set corner $::env(PATHS_CORNER)
set report_file $::env(PATHS_REPORT)

mtt_read_kit [list $corner]
read_db $::env(PATHS_ODB)
set ::clock_tree_built 1
mtt_read_sdc constraints/mtt_func.sdc [file rootname $report_file]_sdc.log
mtt_set_rc
if {[info exists ::env(PATHS_SPEF)]} {
  read_spef $::env(PATHS_SPEF)
} else {
  estimate_parasitics -placement
}

# endpoint groups
# the protection records' registers, the clock gates in front of them, and the L0 plan registers that
# the record count now feeds
set groups {
  {"protection record registers" {u_pending.guard_*} data}
  {"clock gates of the protection records" {u_pending.guard_*} gate}
  {"L0 plan registers and lookup_ready" {fill_slot_grant_reg replay_grant_reg scan_grant_reg
    sequencer_read_grant_reg sequencer_write_grant_reg u_pipe.u_accept.plan_sweep_reg
    lookup_ready_q_reg} data}
}

proc mtt_gate_of {clock_pin} {
  set pin $clock_pin
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver ""
    foreach candidate [get_pins -of_objects $net -filter "direction == output"] {
      set driver $candidate
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return [get_pins [get_full_name $cell]/ENA]
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set pin [get_pins [get_full_name $cell]/A]
  }
}

set lines [list [format "%-42s %6s %10s  %s" group pins "worst ps" "worst endpoint"]]
foreach group $groups {
  lassign $group label patterns kind
  foreach pattern $patterns {
    if {[llength [get_cells -quiet $pattern]] == 0} {
      utl::error FLW 121 "$label: nothing matches $pattern"
    }
  }
  set cells [get_cells -quiet $patterns]
  set cells [lmap cell $cells {expr {[llength [get_pins -quiet [get_full_name $cell]/CLK]] > 0 ? $cell : [continue]}}]
  if {[llength $cells] == 0} {
    utl::error FLW 120 "no register matches $patterns"
  }
  set pins {}
  foreach cell $cells {
    if {$kind eq "data"} {
      lappend pins [get_pins [get_full_name $cell]/D]
    } else {
      set enable [mtt_gate_of [get_pins [get_full_name $cell]/CLK]]
      if {$enable ne "" && [lsearch -exact [lmap pin $pins {get_full_name $pin}] [get_full_name $enable]] < 0} {
        lappend pins $enable
      }
    }
  }
  set worst ""
  set worst_pin ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  if {$worst eq ""} {
    utl::error FLW 121 "no timed endpoint in the group $label"
  }
  lappend lines [format "%-42s %6d %10.1f  %s" $label [llength $pins] $worst $worst_pin]
}
mtt_write_file $report_file "[join $lines \n]\n"
puts [join $lines \n]
