lassign [mtt_outline base] base_width base_height
lassign [mtt_outline final] final_width final_height
set strip [expr {$base_height - $final_height}]
if {abs($base_width - $final_width) > 1e-6} {
  utl::error FLW 20 "the final outline must keep the base width"
}

# north pins move down by the strip, and every other pin keeps its place
set handle [open $::env(BASE_PINS) r]
set base_lines [split [string trim [read $handle]] \n]
close $handle

set lines {}
set moves [list "pin,x_um,base_y_um,final_y_um"]
foreach line $base_lines {
  if {![regexp {^place_pin -pin_name \{([^\}]+)\} .* -location \{([-0-9.]+) ([-0-9.]+)\}} $line -> name x y]} {
    utl::error FLW 21 "unexpected line in $::env(BASE_PINS): $line"
  }
  if {$y > $base_height - $core_margin} {
    set moved [format %.3f [expr {$y - $strip}]]
    regsub -- "-location \\{$x $y\\}" $line "-location {$x $moved}" line
    lappend moves "$name,$x,$y,$moved"
  }
  lappend lines $line
}

mtt_write_file $::env(STAGE_DIR)/pins.tcl "[join $lines \n]\n"
mtt_write_file $::env(STAGE_DIR)/north_pin_moves.csv "[join $moves \n]\n"
