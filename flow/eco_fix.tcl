source flow/settings.tcl
source flow/layout_settings.tcl
source flow/lib.tcl
source flow/checks.tcl
source flow/macro_clocks.tcl
source flow/clock_trunk.tcl
set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)
set eco_stage $::env(ECO_STAGE)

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
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# port registers of the core clock
# as sign-off counts them: the registers on paths from the data inputs and to the data outputs, the
# clock, reset, scan and test ports left out
set core_registers [dict create]
foreach iterm [[[$block findBTerm $core_clock] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    foreach register [mtt_branch_registers $iterm] {
      dict set core_registers [[$register getInst] getName] 1
    }
  }
}
set excluded [list $core_clock $apb_clock scan_en test_mode rst_n apb_rst_n]
set inputs [lmap port [all_inputs] {
  set name [get_full_name $port]
  expr {$name in $excluded || [string match scan_in* $name] ? [continue] : $port}
}]
set outputs [lmap port [all_outputs] {expr {[string match scan_out* [get_full_name $port]] ? [continue] : $port}}]
set port_clock_pins [dict create]
foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] [get_fanin -to $outputs -flat -startpoints_only]] {
  set pin_name [get_full_name $pin]
  if {[string first / $pin_name] > 0} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]]
    if {$inst ne "NULL" && [dict exists $core_registers [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      dict set port_clock_pins [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]] [$inst findITerm CLK]
    }
  }
}
set port_mean [mtt_mean_arrival [dict values $port_clock_pins]]

# stronger clock gates above late port registers
# the late-port-register stage moves a register only to a leaf of its own gate nearby, and a gate
# whose registers are all late has no earlier leaf to offer (base outline, E55: the fill port's gate
# copy _65721__copy3, an ICGx1, with fill_data_row[58]_reg 50.4 ps after the port-register mean at SS
# against the limit of 50 ps and its other registers 41 to 46 ps after it). The gate above such a
# register and the one buffer that it drives take the next size, which moves every register below
# them earlier by the same amount. A buffer of its own for each late register, beside it or beside
# the driver above, loaded that driver's net and put the gate's other registers 7 to 11 ps later
# (trials of this stage on E55), and without the buffer below the gate they came 53 ps later. The
# resized cells keep their routed wires, so the arrivals after the change are timed on extracted
# parasitics. The limit leaves 5 ps to the sign-off window.
set late_limit 45.0
set clock_sizes {
  BUF {BUFx4 BUFx8 BUFx12 BUFx16f BUFx24}
  ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}
proc mtt_next_size {master} {
  global clock_sizes
  if {![regexp {^(BUF|ICG)(x[0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} $master -> kind size suffix]} {
    return ""
  }
  set sizes [dict get $clock_sizes $kind]
  set index [lsearch -exact $sizes $kind$size]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    return ""
  }
  return [lindex $sizes [expr {$index + 1}]]_$suffix
}
set lines [list [format "port-register mean %.1f ps over %d registers, slowest corner; limit %+.1f ps" $port_mean \
  [dict size $port_clock_pins] $late_limit]]
set changed_nets [dict create]
set late [dict create]
set gates [dict create]
dict for {name clock_pin} $port_clock_pins {
  set inst [$clock_pin getInst]
  set offset [expr {[mtt_late_arrival [mtt_sta_pin $inst CLK]] - $port_mean}]
  if {$offset <= $late_limit} {
    continue
  }
  dict set late $name [list $inst $offset]
  set net [$clock_pin getNet]
  set below ""
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {[mtt_is_clock_gate $driver]} {
      break
    }
    set below $driver
    set net [[$driver findITerm A] getNet]
    set driver ""
  }
  if {$driver eq "" || $below eq ""} {
    lappend lines [format "%-40s %+6.1f ps, no clock gate above it, left" $name $offset]
    continue
  }
  dict set gates [$driver getName] [list $driver $below]
}
set resized 0
dict for {gate_name cells} $gates {
  lassign $cells gate below
  set loads [lmap sink [[[$gate findITerm GCLK] getNet] getITerms] {expr {[$sink isInputSignal] ? $sink : [continue]}}]
  if {[llength $loads] > 1} {
    set cells [list $gate]
  }
  foreach cell $cells {
    set master [[$cell getMaster] getName]
    set next [mtt_next_size $master]
    if {$next eq ""} {
      continue
    }
    replace_cell [get_cells [regsub -all {\\(.)} [$cell getName] {\1}]] $next
    incr resized
    lappend lines [format "%-40s %s to %s" [$cell getName] $master $next]
    foreach iterm [$cell getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set changed_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
dict for {name entry} $late {
  lassign $entry inst offset
  lappend lines [format "%-40s %+6.1f ps, now %+6.1f ps" $name $offset \
    [expr {[mtt_late_arrival [mtt_sta_pin $inst CLK]] - $port_mean}]]
}
utl::info FLW 120 "[dict size $late] late port registers, $resized clock gates and buffers above them resized"

# hold
# repair_timing left three fill port registers of the final outline 6.2 ps short of hold at FF
# (second and third rounds), with 245 ps of setup slack on each of their paths. The misses that the
# repair leaves here get hold cells in front of their data pins, one at a time, where the setup slack
# covers the cells.
set hold_margin 8.0
set hold_setup_margin 40.0
set held_clock_buffers [mtt_hold_clock_buffers]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin 30 -verbose
set hold_cells_added 0
for {set pass 0} {$pass < 3} {incr pass} {
  set short [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max [expr {$hold_margin - 0.5}] -group_path_count 100 \
      -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    dict set short [get_full_name $pin] $pin
  }
  if {[dict size $short] == 0} {
    break
  }
  dict for {pin_name pin} $short {
    set hold_slack [get_property $pin slack_min]
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack < $hold_setup_margin} {
      lappend lines [format "%-40s hold %+6.1f ps, setup %+6.1f ps, left" $pin_name $hold_slack $setup_slack]
      continue
    }
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin_name]]
    if {$iterm eq "NULL"} {
      lappend lines [format "%-40s hold %+6.1f ps, not a cell pin, left" $pin_name $hold_slack]
      continue
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [list $pin] -location [list [mtt_um $x] [mtt_um $y]] \
      -buffer_name fix_hold_$hold_cells_added -net_name fix_hold_net_$hold_cells_added
    incr hold_cells_added
    lappend lines [format "%-40s hold %+6.1f ps, setup %+6.1f ps, hold cell fix_hold_%d" $pin_name $hold_slack \
      $setup_slack [expr {$hold_cells_added - 1}]]
  }
}
set_dont_use $hold_cells
mtt_free_clock_buffers $held_clock_buffers
mtt_write_file $stage_dir/${eco_stage}_changes.rpt "[join $lines \n]\n"
utl::info FLW 121 "$hold_cells_added hold cells added in front of data pins"
mtt_lap "changes"

# legalization of the new and changed cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# wires of the changed nets
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] 1
    }
  }
}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset changed_nets $name
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 80 "[dict size $changed_nets] nets of changed cells are routed again"
global_route -end_incremental
mtt_lap "legalization"

# with nothing changed every wire stands, and the extracted parasitics still hold
if {[dict size $changed_nets] == 0} {
  filler_placement $fill_cells
  global_connect
  mtt_save_stage $eco_stage
  mtt_report_stage $eco_stage [list [format "%-32s %d" "nets routed again" 0] \
    [format "%-32s %d" "clock cells resized" 0] [format "%-32s %d" "hold cells" 0]]
  exit 0
}

set eco_counts [list [dict size $changed_nets] 0 0 0 0]
mtt_write_file $stage_dir/${eco_stage}_counts.tcl "set eco_counts {$eco_counts}\n"
source flow/eco_route.tcl

# the stage's own figures under the routing round's
set handle [open $stage_dir/${eco_stage}_summary.rpt a]
puts $handle [format "%-32s %d" "clock cells resized" $resized]
puts $handle [format "%-32s %d" "hold cells" $hold_cells_added]
close $handle
