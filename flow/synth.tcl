yosys -import
source flow/settings.tcl

set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

# libraries
set logic_libs {}
foreach vt $logic_vts {
  foreach {group release} $kit_lib_groups {
    if {$group ne "SEQ"} {
      lappend logic_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${release}.lib*]
    }
  }
}
set seq_lib [glob $lib_dir/asap7sc7p5t_SEQ_${primary_vt}_SS_nldm_[dict get $kit_lib_groups SEQ].lib]
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# macros and cells as black boxes
foreach master $macro_masters {
  read_liberty -lib $macro_lib($master)
}
read_liberty -lib $seq_lib
foreach lib $logic_libs {
  read_liberty -lib $lib
}

# design
set slang_args [list --top $design_name -D SYNTHESIS --compat=vcs --ignore-assertions]
foreach master [concat $macro_masters $clock_gate_module] {
  lappend slang_args --blackboxed-module $master
}
if {$::env(PENDING_DEPTH) ne ""} {
  lappend slang_args -G PENDING_DEPTH=$::env(PENDING_DEPTH)
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design_name

# unit clock gates
techmap -map flow/clock_gate_map.v
hierarchy -check -top $design_name

# generic synthesis
synth -flatten -top $design_name -run :fine -noabc -extra-map $adder_map
synth -top $design_name -run fine:check -noabc -extra-map $adder_map
chformal -remove
delete t:\$print
opt_clean -purge

# register names
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge

# leaf clock gates
set unit_gates [tee -q -s result.string select -list t:$icg_cell]

# the pending table's entry state and list pointers load from the one-cycle match, so their enables
# become selects on the data input and they stay behind the table's unit gate alone
set loop_state {entry_valid entry_stale entry_sent entry_taken free_valid free_index queue_filled queue_head
  queue_tail overflow_valid overflow_head overflow_tail link_valid_a link_row_a link_next_a}
set loop_patterns {}
foreach name $loop_state {
  lappend loop_patterns c:u_pending.u_table.${name}* c:u_pending.${name}*
}
select -set loop_flops {*}$loop_patterns
dffunmap -ce-only @loop_flops

# clockgate leaves registers with a synchronous reset ungated, which kept the register bank's counters and
# the fence word clocked in idle, so their reset goes into the data path and opens the gate with the enable.
# dffunmap -srst-only would drop the enable as well. Only these registers are mapped, since the reset and
# enable of others, such as the row free list, come from the port handshakes, which must reach no gate
# enable but the response port register's. The counters are found by their module, since their flops take
# the names of the bank's count wires.
select -set bank_counters c:u_registers.* a:src=*mtt_fault_counter.sv* %i
select -set idle_wide @bank_counters c:fence_data*
techmap -map flow/sync_reset_map.v @idle_wide
techmap
opt_merge
opt_clean

# clockgate can only tie the test enable, so the new gates take the unit gates' test enable afterwards
clockgate -pos $icg_cell ENA:CLK:GCLK -tie_lo SE
set leaf_gates {}
foreach gate [tee -q -s result.string select -list t:$icg_cell] {
  if {[lsearch -exact $unit_gates $gate] < 0} {
    lappend leaf_gates [lindex [split $gate /] end]
  }
}
set test_enable scan_en
if {[llength $unit_gates] > 0} {
  set nets [tee -q -s result.string select -list [lindex $unit_gates 0] %ci1:+$icg_cell\[SE\] w:* %i]
  if {[llength $nets] == 1} {
    set test_enable [lindex [split [lindex $nets 0] /] end]
  }
}
yosys cd $design_name
foreach gate $leaf_gates {
  yosys connect -nomap -port $gate SE $test_enable
}
yosys cd ..

# flops
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# logic mapping
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver_cell"
puts $handle "set_load $abc_load_ff"
close $handle
set lib_args {}
foreach lib $logic_libs {
  lappend lib_args -liberty $lib
}
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $constraint_file -D $clock_period_ps

# scan flops
# plain flops become their scan twins, with SE on scan_en and SI low until the chains are stitched
yosys cd $design_name
foreach plain $flop_cells {
  foreach flop [tee -q -s result.string select -list t:$plain] {
    set name [lindex [split $flop /] end]
    yosys connect -nomap -port $name SE scan_en
    yosys connect -nomap -port $name SI 1'b0
  }
}
yosys cd ..
foreach plain $flop_cells scan $scan_flop_cells {
  chtype -map $plain $scan
}

# cleanup
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
tee -o $out_dir/check.txt check
check -assert -mapped

# reports
tee -q -o $out_dir/stat.txt stat {*}$lib_args -liberty $seq_lib
set all_cells [tee -q -s result.string select -list t:*]
set flop_count 0
foreach pattern [concat $scan_flop_cells $flop_cells $async_flop_cell] {
  incr flop_count [llength [tee -q -s result.string select -list t:$pattern]]
}
set handle [open $out_dir/cell_count.txt w]
puts $handle [format "%-28s %8d" "cells" [llength $all_cells]]
foreach vt [list $primary_vt {*}[lsearch -all -inline -not -exact $logic_vts $primary_vt]] {
  set count [llength [tee -q -s result.string select -list t:*_ASAP7_75t_$vt_suffix($vt)]]
  puts $handle [format "%-28s %8d  %5.1f%%" "cells $vt" $count [expr {100.0 * $count / max(1, [llength $all_cells])}]]
}
foreach master $macro_masters {
  puts $handle [format "%-28s %8d" "macros $master" [llength [tee -q -s result.string select -list t:$master]]]
}
puts $handle [format "%-28s %8d" "flops" $flop_count]
foreach pattern [concat $scan_flop_cells $async_flop_cell $flop_cells] {
  puts $handle [format "%-28s %8d" "  $pattern" [llength [tee -q -s result.string select -list t:$pattern]]]
}
puts $handle [format "%-28s %8d" "clock gates" [llength [tee -q -s result.string select -list t:$icg_cell]]]
puts $handle [format "%-28s %8d" "  unit gates" [llength $unit_gates]]
puts $handle [format "%-28s %8d" "  leaf gates" [llength $leaf_gates]]
close $handle

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design_name.v
