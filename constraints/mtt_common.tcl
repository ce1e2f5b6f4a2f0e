# clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# clock uncertainty
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 300 [get_clocks apb_clk]

# clock crossings
# bound each crossing to one core period, since the clocks are asynchronous and every crossing is a two-flop synchronizer or data held behind one
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# no hold check on a crossing, whose capture time its synchronizer sets
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
# the same bound from the register bank into the core, for the handshake and its held write data
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# no hold check into the core either, for the same reason
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# resets
# the asynchronous reset pins get a zero input delay so that check_setup sees a clock on them, and set_max_delay below is what bounds them
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock apb_clk [get_ports apb_rst_n]
# bound the asynchronous core reset to one core period, since it reaches only the reset synchronizer that retimes its release on clk
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# no removal check on the raw core reset, whose release the synchronizer retimes
set_false_path -hold -from [get_ports rst_n]
# the same bound on the asynchronous register-bank reset, which reaches only its own reset synchronizer on apb_clk
set_max_delay 1000 -ignore_clock_latency -from [get_ports apb_rst_n]
# no removal check on the raw register-bank reset either
set_false_path -hold -from [get_ports apb_rst_n]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# memory macros
# derate the macros by 10% at every corner, because the kit gives them only a typical view
foreach macro {fakeram_256x128 fakeram7_256x34 fakeram_256x64 fakeregfile_64x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# port budgets
source /opt/signoff/sdc.tcl

proc set_port_budget {outside budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

# chain 15 is the one scan chain on apb_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set apb_scan_in {scan_in[15]}
set apb_scan_out {scan_out[15]}
