# clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]

# scan shift mode
# hold scan_en high, as it stays for the whole shift
set_case_analysis 1 [get_ports scan_en]
# hold test_mode high, which opens every clock gate through its test enable
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] mtt_common.tcl]

set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]

# core clock ports, 40% of the shift period
set core_inputs [get_ports [list lookup_valid {lookup_data[*]} resp_ready miss_ready fill_valid {fill_data[*]} \
    cmd_valid {cmd_data[*]} fence_ready scan_en test_mode {*}$core_scan_in]]
set core_outputs [get_ports [list lookup_ready resp_valid {resp_data[*]} miss_valid {miss_data[*]} fill_ready \
    cmd_ready fence_valid {fence_data[*]} {*}$core_scan_out]]
set_port_budget $core_outside 2000 $core_inputs $core_outputs

# register bank and its scan chain, 40% of the shift period
set apb_inputs [get_ports [list apb_sel apb_enable apb_write {apb_addr[*]} {apb_wdata[*]} {*}$apb_scan_in]]
set apb_outputs [get_ports [list {apb_rdata[*]} apb_ready apb_slverr {*}$apb_scan_out]]
set_port_budget $apb_outside 2000 $apb_inputs $apb_outputs
