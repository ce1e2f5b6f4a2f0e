module mtt
  import mtt_pkg::*;
#(
  parameter int PENDING_DEPTH = 48
) (
  input  logic clk,
  input  logic rst_n,

  input  logic lookup_valid,
  output logic lookup_ready,
  input  logic [127:0] lookup_data,

  output logic resp_valid,
  input  logic resp_ready,
  output logic [127:0] resp_data,

  output logic miss_valid,
  input  logic miss_ready,
  output logic [95:0] miss_data,

  input  logic fill_valid,
  output logic fill_ready,
  input  logic [127:0] fill_data,

  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [255:0] cmd_data,

  output logic fence_valid,
  input  logic fence_ready,
  output logic [63:0] fence_data,

  input  logic apb_clk,
  input  logic apb_rst_n,
  input  logic apb_sel,
  input  logic apb_enable,
  input  logic apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic apb_ready,
  output logic apb_slverr,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets and test controls
  logic reset;
  logic apb_reset;
  logic test_enable;

  mtt_reset_sync u_core_reset (
    .clk(clk),
    .reset_n_async(rst_n),
    .reset(reset)
  );

  mtt_reset_sync u_apb_reset (
    .clk(apb_clk),
    .reset_n_async(apb_rst_n),
    .reset(apb_reset)
  );

  assign test_enable = scan_en | test_mode;

  // chains are stitched after placement
  assign scan_out = '0;

  // slot schedule
  logic scan_request;
  logic scan_grant;
  logic hold_lookups;
  logic sequencer_read_request;
  logic sequencer_read_grant;
  logic sequencer_write_request;
  logic sequencer_write_grant;
  logic sequencer_write_entry_valid;
  logic [ENTRY_BITS-1:0] sequencer_write_entry;
  logic fill_slot_request;
  logic fill_slot_grant;
  logic [ENTRY_BITS-1:0] fill_slot_entry;
  logic replay_request;
  logic replay_grant;
  logic [127:0] replay_lookup;
  logic [ROW_BITS-1:0] replay_row;

  // slot stages 0 to 7
  logic [7:0][2:0] stage_kind;
  logic [7:0][7:0] stage_aux;
  logic [7:0] stage_aux_valid;

  // payload store writes
  logic payload_write;
  logic [ROW_BITS-1:0] payload_write_row;
  logic [127:0] payload_write_data;

  // region row access by the sequencer
  logic [7:0] sequencer_set;
  logic sequencer_write_way;
  logic [127:0] sequencer_write_row;
  logic sequencer_write_enable;
  logic [127:0] region_row_0;
  logic [127:0] region_row_1;

  // page row access by fills and scans
  logic [7:0] fill_set;
  logic [2:0] fill_way;
  logic [33:0] fill_tag_row;
  logic [63:0] fill_data_row;
  logic fill_write;
  logic [7:0] scan_read_set;
  logic [7:0] scan_write_set;
  logic [PAGE_WAYS-1:0] scan_write_mask;
  logic [PAGE_WAYS*34-1:0] scan_tags;

  // stale broadcast
  logic broadcast_valid;
  logic [7:0] broadcast_set;
  logic broadcast_way;
  logic broadcast_slot_valid;
  logic [31:0] broadcast_key;

  // translate stage events
  logic l6_miss_valid;
  logic l6_miss_kind;
  logic [31:0] l6_miss_key;
  logic [8:0] l6_miss_slot;
  logic [7:0] l6_miss_generation;
  logic [23:0] l6_miss_page;
  logic [2:0] l6_miss_victim;
  logic [ROW_BITS-1:0] l6_miss_row;
  logic l6_stale_valid;
  logic [ROW_BITS-1:0] l6_stale_row;

  // region fills
  logic region_fill_valid;
  logic region_fill_ready;
  logic [ENTRY_BITS-1:0] region_fill_entry;
  logic [31:0] region_fill_key;
  logic region_fill_not_present;
  logic [93:0] region_fill_fields;
  logic [ENTRY_BITS-1:0] stale_query_entry;
  logic stale_query_result;
  logic [1:0] protected_ways;
  logic region_fill_held;
  logic region_fill_refused;
  logic region_fill_written;
  logic region_fill_parked;
  logic [7:0] region_fill_parked_set;
  logic record_room;

  // fence accounting
  logic [4:0] responses_ahead;
  logic response_transfer;

  // registers and counters
  logic lookup_enable;
  logic scan_enable;
  logic parity_enable;
  logic block_ready;
  logic [6:0] entries_in_use;
  logic [2:0] dead_entries;
  logic count_bounds;
  logic count_rights;
  logic count_not_present;
  logic count_parity;
  logic count_stale_fill;
  logic count_stale_held_fill;

  // port outputs before the reset gate
  logic lookup_ready_q;
  logic resp_valid_q;
  logic miss_valid_q;
  logic fill_ready_q;
  logic cmd_ready_q;
  logic fence_valid_q;
  logic apb_ready_q;
  logic apb_slverr_q;

  mtt_lookup_pipe u_pipe (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .lookup_valid(lookup_valid),
    .lookup_ready(lookup_ready_q),
    .lookup_data(lookup_data),
    .resp_valid(resp_valid_q),
    .resp_ready(resp_ready & ~reset),
    .resp_data(resp_data),
    .scan_request(scan_request),
    .scan_grant(scan_grant),
    .hold_lookups(hold_lookups),
    .sequencer_read_request(sequencer_read_request),
    .sequencer_read_grant(sequencer_read_grant),
    .sequencer_write_request(sequencer_write_request),
    .sequencer_write_grant(sequencer_write_grant),
    .sequencer_write_entry_valid(sequencer_write_entry_valid),
    .sequencer_write_entry(sequencer_write_entry),
    .fill_slot_request(fill_slot_request),
    .fill_slot_grant(fill_slot_grant),
    .fill_slot_entry(fill_slot_entry),
    .replay_request(replay_request),
    .replay_grant(replay_grant),
    .replay_lookup(replay_lookup),
    .replay_row(replay_row),
    .stage_kind(stage_kind),
    .stage_aux(stage_aux),
    .stage_aux_valid(stage_aux_valid),
    .payload_write(payload_write),
    .payload_write_row(payload_write_row),
    .payload_write_data(payload_write_data),
    .sequencer_set(sequencer_set),
    .sequencer_write_way(sequencer_write_way),
    .sequencer_write_row(sequencer_write_row),
    .sequencer_write_enable(sequencer_write_enable),
    .region_row_0(region_row_0),
    .region_row_1(region_row_1),
    .fill_set(fill_set),
    .fill_way(fill_way),
    .fill_tag_row(fill_tag_row),
    .fill_data_row(fill_data_row),
    .fill_write(fill_write),
    .scan_read_set(scan_read_set),
    .scan_write_set(scan_write_set),
    .scan_write_mask(scan_write_mask),
    .scan_tags(scan_tags),
    .broadcast_valid(broadcast_valid),
    .broadcast_set(broadcast_set),
    .l6_miss_valid(l6_miss_valid),
    .l6_miss_kind(l6_miss_kind),
    .l6_miss_key(l6_miss_key),
    .l6_miss_slot(l6_miss_slot),
    .l6_miss_generation(l6_miss_generation),
    .l6_miss_page(l6_miss_page),
    .l6_miss_victim(l6_miss_victim),
    .l6_miss_row(l6_miss_row),
    .l6_stale_valid(l6_stale_valid),
    .l6_stale_row(l6_stale_row),
    .responses_ahead(responses_ahead),
    .response_transfer(response_transfer),
    .lookup_enable(lookup_enable),
    .parity_enable(parity_enable),
    .block_ready(block_ready),
    .count_bounds(count_bounds),
    .count_rights(count_rights),
    .count_not_present(count_not_present),
    .count_parity(count_parity)
  );

  mtt_pending #(
    .PENDING_DEPTH(PENDING_DEPTH)
  ) u_pending (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .block_ready(block_ready),
    .miss_valid(miss_valid_q),
    .miss_ready(miss_ready & ~reset),
    .miss_data(miss_data),
    .fill_valid(fill_valid & ~reset),
    .fill_ready(fill_ready_q),
    .fill_data(fill_data),
    .stage_kind(stage_kind),
    .stage_aux(stage_aux),
    .stage_aux_valid(stage_aux_valid),
    .l6_miss_valid(l6_miss_valid),
    .l6_miss_kind(l6_miss_kind),
    .l6_miss_key(l6_miss_key),
    .l6_miss_slot(l6_miss_slot),
    .l6_miss_generation(l6_miss_generation),
    .l6_miss_page(l6_miss_page),
    .l6_miss_victim(l6_miss_victim),
    .l6_miss_row(l6_miss_row),
    .l6_stale_valid(l6_stale_valid),
    .l6_stale_row(l6_stale_row),
    .broadcast_valid(broadcast_valid),
    .broadcast_set(broadcast_set),
    .broadcast_way(broadcast_way),
    .broadcast_slot_valid(broadcast_slot_valid),
    .broadcast_key(broadcast_key),
    .sequencer_set(sequencer_set),
    .sequencer_write_way(sequencer_write_way),
    .sequencer_write_enable(sequencer_write_enable),
    .fill_slot_request(fill_slot_request),
    .fill_slot_grant(fill_slot_grant),
    .fill_slot_entry(fill_slot_entry),
    .fill_set(fill_set),
    .fill_way(fill_way),
    .fill_tag_row(fill_tag_row),
    .fill_data_row(fill_data_row),
    .fill_write(fill_write),
    .replay_request(replay_request),
    .replay_grant(replay_grant),
    .replay_lookup(replay_lookup),
    .replay_row(replay_row),
    .payload_write(payload_write),
    .payload_write_row(payload_write_row),
    .payload_write_data(payload_write_data),
    .region_fill_valid(region_fill_valid),
    .region_fill_ready(region_fill_ready),
    .region_fill_entry(region_fill_entry),
    .region_fill_key(region_fill_key),
    .region_fill_not_present(region_fill_not_present),
    .region_fill_fields(region_fill_fields),
    .stale_query_entry(stale_query_entry),
    .stale_query_result(stale_query_result),
    .protected_ways(protected_ways),
    .region_fill_held(region_fill_held),
    .region_fill_refused(region_fill_refused),
    .region_fill_written(region_fill_written),
    .region_fill_parked(region_fill_parked),
    .region_fill_parked_set(region_fill_parked_set),
    .record_room(record_room),
    .count_stale_fill(count_stale_fill),
    .entries_in_use(entries_in_use)
  );

  mtt_control u_control (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .block_ready(block_ready),
    .cmd_valid(cmd_valid & ~reset),
    .cmd_ready(cmd_ready_q),
    .cmd_data(cmd_data),
    .fence_valid(fence_valid_q),
    .fence_ready(fence_ready & ~reset),
    .fence_data(fence_data),
    .scan_request(scan_request),
    .scan_grant(scan_grant),
    .hold_lookups(hold_lookups),
    .sequencer_read_request(sequencer_read_request),
    .sequencer_read_grant(sequencer_read_grant),
    .sequencer_write_request(sequencer_write_request),
    .sequencer_write_grant(sequencer_write_grant),
    .sequencer_write_entry_valid(sequencer_write_entry_valid),
    .sequencer_write_entry(sequencer_write_entry),
    .sequencer_set(sequencer_set),
    .sequencer_write_way(sequencer_write_way),
    .sequencer_write_row(sequencer_write_row),
    .sequencer_write_enable(sequencer_write_enable),
    .region_row_0(region_row_0),
    .region_row_1(region_row_1),
    .stage_kind(stage_kind),
    .stage_aux(stage_aux),
    .stage_aux_valid(stage_aux_valid),
    .scan_read_set(scan_read_set),
    .scan_write_set(scan_write_set),
    .scan_write_mask(scan_write_mask),
    .scan_tags(scan_tags),
    .fill_set(fill_set),
    .fill_way(fill_way),
    .fill_write(fill_write),
    .region_fill_valid(region_fill_valid),
    .region_fill_ready(region_fill_ready),
    .region_fill_entry(region_fill_entry),
    .region_fill_key(region_fill_key),
    .region_fill_not_present(region_fill_not_present),
    .region_fill_fields(region_fill_fields),
    .stale_query_entry(stale_query_entry),
    .stale_query_result(stale_query_result),
    .protected_ways(protected_ways),
    .record_room(record_room),
    .region_fill_held(region_fill_held),
    .region_fill_refused(region_fill_refused),
    .region_fill_written(region_fill_written),
    .region_fill_parked(region_fill_parked),
    .region_fill_parked_set(region_fill_parked_set),
    .count_stale_held_fill(count_stale_held_fill),
    .broadcast_valid(broadcast_valid),
    .broadcast_set(broadcast_set),
    .broadcast_way(broadcast_way),
    .broadcast_slot_valid(broadcast_slot_valid),
    .broadcast_key(broadcast_key),
    .responses_ahead(responses_ahead),
    .response_transfer(response_transfer),
    .scan_enable(scan_enable),
    .dead_entries(dead_entries)
  );

  // register bank: core half and APB half
  logic register_request;
  logic [11:0] register_address;
  logic register_write;
  logic [31:0] register_write_data;
  logic register_acknowledge;
  logic [31:0] register_read_data;
  logic register_error;

  mtt_register_bank #(
    .PENDING_DEPTH(PENDING_DEPTH)
  ) u_registers (
    .clk(clk),
    .reset(reset),
    .request_async(register_request),
    .address(register_address),
    .write(register_write),
    .write_data(register_write_data),
    .acknowledge(register_acknowledge),
    .read_data(register_read_data),
    .error(register_error),
    .block_ready(block_ready),
    .entries_in_use(entries_in_use),
    .dead_entries(dead_entries),
    .count_bounds(count_bounds),
    .count_rights(count_rights),
    .count_not_present(count_not_present),
    .count_parity(count_parity),
    .count_stale_fill(count_stale_fill),
    .count_stale_held_fill(count_stale_held_fill),
    .lookup_enable(lookup_enable),
    .scan_enable(scan_enable),
    .parity_enable(parity_enable)
  );

  mtt_apb_bridge u_apb (
    .apb_clk(apb_clk),
    .apb_reset(apb_reset),
    .core_reset_async(reset),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready_q),
    .apb_slverr(apb_slverr_q),
    .request(register_request),
    .address(register_address),
    .write(register_write),
    .write_data(register_write_data),
    .acknowledge_async(register_acknowledge),
    .read_data(register_read_data),
    .error(register_error)
  );

  // valid and ready outputs fall as soon as a reset asserts
  assign lookup_ready = lookup_ready_q & ~reset;
  assign resp_valid = resp_valid_q & ~reset;
  assign miss_valid = miss_valid_q & ~reset;
  assign fill_ready = fill_ready_q & ~reset;
  assign cmd_ready = cmd_ready_q & ~reset;
  assign fence_valid = fence_valid_q & ~reset;
  assign apb_ready = apb_ready_q & ~apb_reset;
  assign apb_slverr = apb_slverr_q & ~apb_reset;

endmodule
