# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# functional mode
# hold scan_en low, as the application ties it, so that every flop takes its functional input
set_case_analysis 0 [get_ports scan_en]
# hold test_mode low with it, which leaves the clock gates to their functional enables
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] mtt_common.tcl]

set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]

# lookup request, west edge
set_port_budget $core_outside 450 [get_ports {lookup_valid lookup_data[*]}] [get_ports lookup_ready]

# response, east edge
set_port_budget $core_outside 400 [get_ports resp_ready] [get_ports {resp_valid resp_data[*]}]

# miss and fill, south edge
set_port_budget $core_outside 500 [get_ports miss_ready] [get_ports {miss_valid miss_data[*]}]
set_port_budget $core_outside 500 [get_ports {fill_valid fill_data[*]}] [get_ports fill_ready]

# host command and fence, north edge
set_port_budget $core_outside 550 [get_ports {cmd_valid cmd_data[*]}] [get_ports cmd_ready]
set_port_budget $core_outside 550 [get_ports fence_ready] [get_ports {fence_valid fence_data[*]}]

# register bank, south edge
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_port_budget $apb_outside 4000 $apb_inputs $apb_outputs

# test
set_port_budget $core_outside 500 [get_ports [list scan_en test_mode {*}$core_scan_in]] [get_ports $core_scan_out]
set_port_budget $apb_outside 500 [get_ports $apb_scan_in] [get_ports $apb_scan_out]
