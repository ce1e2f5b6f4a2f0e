# outline
# first estimates in um, fixed from the measured area at RTL freeze
set outline $::env(OUTLINE)
set core_width $::env(CORE_WIDTH)
set core_height(base) $::env(CORE_HEIGHT_BASE)
set core_height(final) $::env(CORE_HEIGHT_FINAL)
set core_margin 2.16
set macro_grid_x 0.054
set macro_grid_y 2.16

# macro placement
# offsets in um from the core's lower-left corner
set macro_halo 1.0
set region_origin {3.0 49.68}
set region_channel 12.0
set page_origin {50.0 49.68}
set page_channel 12.0
# the final outline gives up the north strip, and the response queue then left the band above the
# cluster for the east column and the last pair's channel, where it crowded the way select. The region
# and page macros therefore rise in the final outline, so that the south band gains the rows that the
# north band loses.
set macro_rise(base) 0.0
set macro_rise(final) 12.96
set page_pair_gaps {2.0 8.0 2.0}
# the payload regfiles sit at the west end of the south band, next to L0, which writes and reads
# them: in the middle of the band the pending table's horizontal wires had only M6 over them
set payload_origin {3.0 17.28}
set payload_channel 10.0

# pins
# each group spans the given range along its edge, in um from the core's lower-left corner
set pin_layer(west) M4
set pin_layer(east) M4
set pin_layer(south) M5
set pin_layer(north) M5
set pin_groups(west) {
  {{lookup_valid lookup_ready lookup_data} 50.0 134.0}
}
set pin_groups(east) {
  {{resp_valid resp_ready resp_data} 4.0 44.0}
}
set pin_groups(south) {
  {{apb_clk apb_rst_n apb_sel apb_enable apb_write apb_addr apb_wdata apb_rdata apb_ready apb_slverr rst_n} 4.0 44.0}
  {{scan_en test_mode scan_in scan_out} 46.0 62.0}
  {{miss_valid miss_ready miss_data} 64.0 108.0}
  {{clk} 113.5 113.5}
  {{fill_valid fill_ready fill_data} 118.0 176.0}
}
set pin_groups(north) {
  {{cmd_valid cmd_ready cmd_data} 10.0 170.0}
  {{fence_valid fence_ready fence_data} 172.0 217.0}
}
set pin_length 0.2

# power grid
set supply_net VDD
set ground_net VSS
set pdn_rail_width 0.018
set pdn_m5 {width 0.12 spacing 0.072 pitch 10.8 offset 2.7}
set pdn_macro_m5 {width 0.12 spacing 0.072 pitch 2.88 offset 0.72}
# wide M8 and M9 straps keep the 1.0 um spacing that the kit asks between wires over 1 um wide
set pdn_m8 {width 1.6 spacing 1.0 pitch 5.2 offset 1.0}
set pdn_m9 {width 1.6 spacing 1.0 pitch 5.2 offset 1.0}
set pdn_stack_rows 8
set pdn_cut_pitch_m5_m8 0.078
set pdn_cut_pitch_m8_m9 0.114

# supply bumps
# a checkerboard of VDD and VSS pads feeds the grid through the M9 straps of its net under each pad,
# offset so that the payload regfiles, the densest load, lie midway between a VDD and a VSS pad
set bump_layer M9
set bump_pitch 43.2
set bump_pad 16.0
set bump_offset {18.5 11.8}

# placement
# placement repairs and reports setup at the slow corner alone, which keeps its timing-driven passes short
set place_corners {ss}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_limit 30.0
set place_density 0.62
set place_pad 1
set place_setup_margin 10
# routed nets came out about 1.5 times slower than their estimate, and a few placement buffers with
# 30 or more loads then broke the 320 ps slew limit, so nets are built with a fifth in hand
set design_slew_margin 20
set place_repair_tns 100
set routability_driven 0
set congestion_iterations 10

# clock tree
# the tree is built and repaired against every corner, so that hold is fixed wherever it binds
set tree_corners {ss tt ff}
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set tree_setup_margin 10
set tree_repair_tns 100
set tree_repair_iterations 600
set tree_hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# macro clock pins lead their launching registers by 125 ps at SS. Routed base layouts kept only a
# third of the slow corner's lead at FF where a macro's clock wire was long (99 ps at SS, 31.5 at FF)
set macro_clock_lead 125
set macro_tap_allowance 35
set macro_tap_buffer BUFx12_ASAP7_75t_R
set macro_taps_per_net 3

# routing
set route_layer_adjustments {M2-M7 0.25}
set route_end_iteration 64
# the filler placer needs fillers of every threshold voltage in use
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# routing layers
set signal_layer_min M2
set signal_layer_max M7
set clock_layer_min M4
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_only_layers {M8 M9}

# parasitic estimate before routing
# fitted to the extracted base outline of the second pass, in kohm and fF per um of Steiner length.
# Routed signal nets came out 18% more capacitive than the kit's estimate and their delay about 1.5
# times as large, and the tree's leaf latencies 24 ps late on average with an M5 clock estimate.
set estimate_signal_rc {0.040 0.190}
set estimate_clock_rc {0.030 0.180}

# scan
set scan_chain_count 16
set scan_chains_by_clock {clk 15 apb_clk 1}

# floorplan check
# rows kept free above the highest macro halo for the command and fence registers
set macro_pin_clearance 5.0
set north_band_min(base) 11.5
set north_band_min(final) 11.5
set utilization_range(base) {0.40 0.60}
set utilization_range(final) {0.50 0.60}
