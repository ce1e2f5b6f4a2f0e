source flow/settings.tcl
source flow/layout_settings.tcl
source flow/lib.tcl
set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)
set view_dir $stage_dir/views
set view $::env(VIEW)
file mkdir $view_dir

# one corner a session, since a model written with several corners loaded gets the slow corner's delays
set corner $setup_corner
if {$view eq "model"} {
  foreach name $corners {
    if {$corner_tag($name) eq $::env(VIEW_CORNER)} {
      set corner $name
    }
  }
  if {$corner_tag($corner) ne $::env(VIEW_CORNER)} {
    utl::error FLW 70 "no corner is tagged $::env(VIEW_CORNER)"
  }
}
set ::clock_tree_built 1
mtt_read_kit [list $corner]
read_db $stage_dir/6_final.odb

# timing model of one mode at one corner
# the clock ports are read without their driving cell, because write_timing_model adds its delay to every
# arc and the integrator's own clock tree drives these pins
if {$view eq "model"} {
  set mode $::env(VIEW_MODE)
  rename set_driving_cell mtt_set_driving_cell
  proc set_driving_cell {args} {
    set clock_ports [list $::core_clock $::apb_clock]
    set ports [lmap port [lindex $args end] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
    mtt_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
  mtt_read_sdc constraints/${design_name}_$mode.sdc $view_dir/sdc_${mode}_$corner.log
  rename set_driving_cell {}
  rename mtt_set_driving_cell set_driving_cell

  # OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, which would leave
  # every gated register out of the shift model. The scan enable is therefore held at the scan flops' own
  # pins, and the gates' test enable is left free.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports $test_inputs]
    set scan_enables {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_enables [sta::find_pin "[regsub -all {\\(.)} [$inst getName] {\1}]/SE"]
      }
    }
    set_case_analysis 1 $scan_enables
  }
  mtt_set_rc
  read_spef $stage_dir/6_final.spef
  write_timing_model -library_name ${design_name}_${mode}_$corner_tag($corner) -cell_name $design_name \
    $view_dir/${design_name}_${mode}_$corner_tag($corner).lib
}

# constraints of one mode, as signed off
if {$view eq "sdc"} {
  set mode $::env(VIEW_MODE)
  mtt_read_sdc constraints/${design_name}_$mode.sdc $view_dir/sdc_$mode.log
  write_sdc -no_timestamp $view_dir/${design_name}_$mode.sdc.unsorted

  # write_sdc lists the derates of library cells in no fixed order from one session to the next, so they
  # are sorted in place to give the same view from the same database
  set channel [open $view_dir/${design_name}_$mode.sdc.unsorted]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set derate_pattern {^set_timing_derate .*get_lib_cells}
  set derates [lsort [lsearch -all -inline -regexp $lines $derate_pattern]]
  set first [lsearch -regexp $lines $derate_pattern]
  set others [lsearch -all -inline -not -regexp $lines $derate_pattern]
  if {$first >= 0} {
    set lines [concat [lrange $others 0 $first-1] $derates [lrange $others $first end]]
  }
  mtt_write_file $view_dir/${design_name}_$mode.sdc "[join $lines \n]\n"
  file delete $view_dir/${design_name}_$mode.sdc.unsorted
}

# abstract and netlist
# fillers and taps carry no logic, and leaving them out takes the netlist from 30 to 6 MB
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
  write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $view_dir/$design_name.v
}

# pin placement, from the database
if {$view eq "abstract"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set distances [list [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
          [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]
        set edge [lindex [lsort -real -index 1 $distances] 0 0]
        set along [expr {$edge in {west east} ? $y : $x}]
        lappend rows [list $edge $along [format "%s,%s,%s,%.3f,%.3f,%.3f,%.3f" [$bterm getName] $edge \
          [[$box getTechLayer] getName] [expr {$x / $units}] [expr {$y / $units}] [expr {[$box getDX] / $units}] \
          [expr {[$box getDY] / $units}]]]
      }
    }
  }
  set lines [list "pin,edge,layer,x_um,y_um,width_um,height_um"]
  foreach edge {west south east north} {
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
      lappend lines [lindex $row 2]
    }
  }
  mtt_write_file $view_dir/${design_name}_pins.csv "[join $lines \n]\n"
}
