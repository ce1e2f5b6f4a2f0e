source flow/settings.tcl
source flow/layout_settings.tcl
source flow/lib.tcl
set_thread_count $::env(THREADS)
set view_dir $::env(STAGE_DIR)/views
set mode $::env(READ_BACK_MODE)
set report $view_dir/read_back_$mode.rpt
set lines {}

# kit and the block's abstract and timing models, one corner each
mtt_read_kit $corners
read_lef $view_dir/$design_name.lef
foreach corner $corners {
  read_liberty -corner $corner $view_dir/${design_name}_${mode}_$corner_tag($corner).lib
}

# abstract against the outline and the pin table
set master [[ord::get_db] findMaster $design_name]
if {$master eq "NULL"} {
  utl::error FLW 90 "$view_dir/$design_name.lef holds no macro $design_name"
}
lassign [mtt_outline $outline] die_width die_height
set width [mtt_um [$master getWidth]]
set height [mtt_um [$master getHeight]]
if {abs($width - $die_width) > 1e-3 || abs($height - $die_height) > 1e-3} {
  utl::error FLW 91 "the abstract is $width x $height um, the $outline die $die_width x $die_height um"
}
set handle [open $view_dir/${design_name}_pins.csv]
set table [lrange [split [string trim [read $handle]] \n] 1 end]
close $handle
set signal_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend signal_pins [$mterm getName]
  }
}
if {[lsort $signal_pins] ne [lsort [lmap row $table {lindex [split $row ,] 0}]]} {
  utl::error FLW 92 "the abstract's signal pins differ from the pin table"
}
lappend lines [format "%-44s %.3f x %.3f um, %d signal pins, as the pin table" "abstract" $width $height [llength $signal_pins]]

# wrapper: a register on every signal pin, on the pin's own clock
set buses [dict create]
foreach name $signal_pins {
  if {![regexp {^(.*)\[([0-9]+)\]$} $name -> bus index]} {
    set bus $name
    set index ""
  }
  dict lappend buses $bus $index
}
set clock_of_bus [dict create]
set ports {clk apb_clk}
set declarations {"  input clk;" "  input apb_clk;"}
set body {}
set connections {}
dict for {bus indices} $buses {
  if {$bus in {clk apb_clk}} {
    lappend connections ".$bus\($bus\)"
    continue
  }
  set direction [[$master findMTerm [expr {[lindex $indices 0] eq "" ? $bus : "$bus\[[lindex $indices 0]\]"}]] getIoType]
  set range ""
  if {[lindex $indices 0] ne ""} {
    set range "\[[tcl::mathfunc::max {*}$indices]:0\] "
  }
  lappend declarations "  wire ${range}w_$bus;"
  if {$direction eq "INPUT"} {
    lappend ports d_$bus
    lappend declarations "  input ${range}d_$bus;"
  } else {
    lappend ports q_$bus
    lappend declarations "  output ${range}q_$bus;"
  }
  lappend connections ".$bus\(w_$bus\)"
  foreach index $indices {
    set bit [expr {$index eq "" ? "" : "\[$index\]"}]
    set clock [expr {[string match apb_* $bus] || "$bus$bit" in {scan_in[15] scan_out[15]} ? "apb_clk" : "clk"}]
    set flop "[expr {$direction eq "INPUT" ? "launch" : "capture"}]_${bus}_[expr {$index eq "" ? 0 : $index}]"
    if {$direction eq "INPUT"} {
      lappend body "  DFFHQNx1_ASAP7_75t_R $flop (.CLK($clock), .D(d_$bus$bit), .QN(w_$bus$bit));"
    } else {
      lappend body "  DFFHQNx1_ASAP7_75t_R $flop (.CLK($clock), .D(w_$bus$bit), .QN(q_$bus$bit));"
    }
  }
}
set wrapper $view_dir/read_back_wrapper.v
mtt_write_file $wrapper "module ${design_name}_wrapper ([join $ports {, }]);\n[join $declarations \n]\n\
  $design_name u_block ([join $connections {, }]);\n[join $body \n]\nendmodule\n"
read_verilog $wrapper
link_design ${design_name}_wrapper

# outputs carry the specification's 5 fF, the wrapper register's pin included
# without it the register's pin alone (about 0.6 fF) loads them, and hold out of the block reads up to 23 ps short.
set register_pin_cap [tcl::mathfunc::max {*}[lmap pin [get_lib_pins -of_objects [get_lib_cells */DFFHQNx1_ASAP7_75t_R] \
  -filter "direction == input"] {get_property $pin capacitance}]]
foreach pin [get_pins u_block/* -filter "direction == output"] {
  set_load [expr {5.0 - $register_pin_cap}] [get_nets -of_objects $pin]
}

# placement of the block in a die with room for the wrapper
set margin 20.0
initialize_floorplan -site $site_name -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 1 1 [expr {$width + 2 * $margin - 1}] [expr {$height + 2 * $margin - 1}]]
set block_inst [[ord::get_db_block] findInst u_block]
$block_inst setLocation [mtt_dbu $margin] [mtt_dbu $margin]
$block_inst setPlacementStatus FIRM
set box [$block_inst getBBox]
lappend lines [format "%-44s (%.3f %.3f) to (%.3f %.3f) um" "block placed in the wrapper" \
  [mtt_um [$box xMin]] [mtt_um [$box yMin]] [mtt_um [$box xMax]] [mtt_um [$box yMax]]]

# clocks of the mode, ideal at the wrapper's registers
if {$mode eq "func"} {
  create_clock -name clk -period 1000 [get_ports clk]
  create_clock -name apb_clk -period 10000 [get_ports apb_clk]
  set_clock_groups -asynchronous -group clk -group apb_clk
} else {
  create_clock -name clk -period 5000 [get_ports clk]
  create_clock -name apb_clk -period 5000 [get_ports apb_clk]
  set_clock_groups -asynchronous -group clk -group apb_clk
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty 300 [get_clocks apb_clk]

# worst slack into and out of the block at each corner
# with ideal clocks the models leave out the block's insertion delay, as for a top tree balanced to it. With
# propagated clocks and no tree at the top, the wrapper's registers sit at the clock root.
set block_inputs [get_pins u_block/* -filter "direction == input"]
set block_outputs [get_pins u_block/* -filter "direction == output"]
foreach clocking {ideal propagated} {
  if {$clocking eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
  foreach corner $corners {
    foreach {side label} {max setup min hold} {
      foreach {way selector} [list into [list -to $block_inputs] out [list -from $block_outputs]] {
        utl::redirectStringBegin
        report_checks -path_delay $side -scenes $corner {*}$selector -group_path_count 100000 -format end
        set log [utl::redirectStringEnd]
        set slacks [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $log]
        set values [lmap {whole value} $slacks {set value}]
        if {[llength $values] == 0} {
          lappend lines [format "%-44s no path" "$clocking $corner $label $way the block"]
          continue
        }
        set worst [tcl::mathfunc::min {*}$values]
        set failing [llength [lmap value $values {expr {$value < 0 ? $value : [continue]}}]]
        lappend lines [format "%-44s %8.1f ps worst, %4d paths, %4d negative" "$clocking $corner $label $way the block" \
          $worst [llength $values] $failing]
        if {$failing > 0 && $failing <= 10} {
          foreach {whole endpoint slack} [regexp -all -inline -line {^(\S+)[ \t][^\n]*[ \t](-[0-9.]+) \(VIOLATED\)$} $log] {
            lappend lines [format "    %-40s %8.1f ps" $endpoint $slack]
          }
        }
      }
    }
  }
}
utl::redirectStringBegin
report_checks -path_delay max -scenes $setup_corner -from $block_outputs -format full_clock_expanded -digits 1
set worst_path [utl::redirectStringEnd]

mtt_write_file $report "mode $mode, outline $outline\n[join $lines \n]\n\nworst paths out of the block at $setup_corner, propagated clocks\n$worst_path"
puts [join $lines \n]
