module mtt_scan
  import mtt_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic scan_enable,
  input  logic scan_needed,
  input  logic [DEAD_DEPTH-1:0] pair_valid,
  input  logic [DEAD_DEPTH-1:0][8:0] pair_slot,
  input  logic [DEAD_DEPTH-1:0][7:0] pair_generation,
  input  logic wrap_detected,
  input  logic blocking_start,
  input  logic [8:0] wrap_slot,

  output logic scan_request,
  input  logic scan_grant,
  input  logic [2:0] stage3_kind,
  input  logic [2:0] stage4_kind,
  input  logic [2:0] stage5_kind,
  output logic [7:0] scan_read_set,
  output logic [7:0] scan_write_set,
  output logic [PAGE_WAYS-1:0] scan_write_mask,
  input  logic [PAGE_WAYS*34-1:0] scan_tags,
  input  logic [7:0] fill_set,
  input  logic [2:0] fill_way,
  input  logic fill_write,

  output logic hold_lookups,
  output logic blocking_busy,
  output logic background_load,
  output logic background_write,
  output logic [1:0] writes_in_flight,
  output logic busy
);

  // checks start after the first reset, since the power-up state is arbitrary
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  localparam logic [8:0] BLOCKING_SLOTS = 9'd258;
  localparam logic [8:0] BLOCKING_LAST = 9'd257;

  typedef enum logic [1:0] {
    BLOCKING_IDLE,
    BLOCKING_PENDING,
    BLOCKING_REQUEST,
    BLOCKING_DRAIN
  } blocking_state_t;

  blocking_state_t blocking_state;
  logic [8:0] blocking_requests;
  logic [8:0] blocking_position;
  logic [8:0] wrapped_slot;

  logic [1:0] phase;
  logic request_blocking;
  logic grant_blocking;
  logic [5:0] scan_at;
  logic [5:0] blocking_at;

  logic [8:0] background_position;
  logic [7:0] pending_set;
  logic read_outstanding;
  logic [PAGE_WAYS-1:0] pending_mask;
  logic [PAGE_WAYS-1:0] fill_clear;

  logic background_go;
  logic background_request;
  logic blocking_request;
  logic background_stage3;
  logic blocking_stage3;
  logic background_stage5;
  logic blocking_stage5;
  logic fill_into_pending;

  page_tag_t [PAGE_WAYS-1:0] tag;
  logic [PAGE_WAYS-1:0] background_match;
  logic [PAGE_WAYS-1:0] blocking_match;
  logic [PAGE_WAYS-1:0] background_mask;

  assign background_go = scan_needed & scan_enable & (blocking_state == BLOCKING_IDLE) & ~wrap_detected;
  assign background_request = background_go & (phase == 2'd3);
  assign blocking_request = ((blocking_state == BLOCKING_PENDING) & blocking_start) | ((blocking_state == BLOCKING_REQUEST) & (blocking_requests != BLOCKING_SLOTS));

  assign background_stage3 = (stage3_kind == SLOT_SCAN) & ~blocking_at[3];
  assign blocking_stage3 = (stage3_kind == SLOT_SCAN) & blocking_at[3];
  assign background_stage5 = (stage5_kind == SLOT_SCAN) & ~blocking_at[5];
  assign blocking_stage5 = (stage5_kind == SLOT_SCAN) & blocking_at[5];
  assign fill_into_pending = (stage3_kind == SLOT_PFILL) & fill_write & (fill_set == pending_set);

  // requests, one cycle each, granted in the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= '0;
      scan_request <= 1'b0;
      request_blocking <= 1'b0;
      grant_blocking <= 1'b0;
      scan_at <= '0;
      blocking_at <= '0;
    end
    else begin
      phase <= phase + 2'd1;
      scan_request <= background_request | blocking_request;
      request_blocking <= blocking_request;
      grant_blocking <= scan_request & request_blocking;
      scan_at <= {scan_at[4:0], scan_grant};
      blocking_at <= {blocking_at[4:0], scan_grant & grant_blocking};
    end
  end

  // blocking scan of a wrapped slot
  always_ff @(posedge clk) begin
    if (reset) begin
      blocking_state <= BLOCKING_IDLE;
      hold_lookups <= 1'b0;
      blocking_requests <= '0;
      blocking_position <= '0;
    end
    else begin
      case (blocking_state)
        BLOCKING_IDLE: begin
          if (wrap_detected) begin
            hold_lookups <= 1'b1;
            blocking_state <= BLOCKING_PENDING;
          end
        end

        BLOCKING_PENDING: begin
          if (blocking_start) begin
            blocking_requests <= 9'd1;
            blocking_position <= '0;
            blocking_state <= BLOCKING_REQUEST;
          end
        end

        BLOCKING_REQUEST: begin
          if (blocking_requests == BLOCKING_SLOTS) begin
            hold_lookups <= 1'b0;
            blocking_state <= BLOCKING_DRAIN;
          end
          else begin
            blocking_requests <= blocking_requests + 9'd1;
          end
        end

        BLOCKING_DRAIN: begin
          if (blocking_stage3 & (blocking_position == BLOCKING_LAST))
            blocking_state <= BLOCKING_IDLE;
        end

        default: begin
          blocking_state <= BLOCKING_IDLE;
        end
      endcase

      if (blocking_stage3)
        blocking_position <= blocking_position + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (blocking_start)
      wrapped_slot <= wrap_slot;
  end

  // background pass position and the deferred reclaim write
  always_ff @(posedge clk) begin
    if (reset) begin
      background_position <= '0;
      pending_set <= '0;
      read_outstanding <= 1'b0;
      pending_mask <= '0;
      fill_clear <= '0;
    end
    else begin
      if (background_stage3) begin
        background_position <= {1'b0, background_position[7:0] + 8'd1};
        pending_set <= background_position[7:0];
        read_outstanding <= 1'b1;
        fill_clear <= '0;
      end
      else if (fill_into_pending) begin
        fill_clear[fill_way] <= 1'b1;
      end

      if (background_stage5)
        pending_mask <= background_match;
    end
  end

  // tag match against the dead pairs and the wrapped slot
  assign tag = scan_tags;

  always_comb begin
    for (int w = 0; w < PAGE_WAYS; w++) begin
      background_match[w] = 1'b0;
      for (int i = 0; i < DEAD_DEPTH; i++) begin
        if (pair_valid[i] & tag[w].valid & (tag[w].slot == pair_slot[i]) & (tag[w].generation == pair_generation[i]))
          background_match[w] = 1'b1;
      end
      blocking_match[w] = tag[w].valid & (tag[w].slot == wrapped_slot);
    end
  end

  assign background_mask = pending_mask & ~fill_clear;

  // stage 3 access, where the blocking write takes its mask straight from the
  // tags of two slots back, registered beside the macros
  always_comb begin
    if (blocking_at[3]) begin
      scan_read_set = blocking_position[7:0];
      scan_write_set = blocking_position[7:0] - 8'd2;
      scan_write_mask = (blocking_position >= 9'd2) ? blocking_match : '0;
    end
    else begin
      scan_read_set = background_position[7:0];
      scan_write_set = pending_set;
      scan_write_mask = read_outstanding ? background_mask : '0;
    end
  end

  // background slots asked for whose reclaim write has not reached stage 3
  always_ff @(posedge clk) begin
    if (reset)
      writes_in_flight <= '0;
    else if ((scan_request & ~request_blocking) & ~background_stage3)
      writes_in_flight <= writes_in_flight + 2'd1;
    else if (~(scan_request & ~request_blocking) & background_stage3)
      writes_in_flight <= writes_in_flight - 2'd1;
  end

  // a slot writes the set that the previous slot read, wherever the scan stopped
  assign background_load = background_stage5;
  assign background_write = background_stage3 & read_outstanding;
  assign blocking_busy = (blocking_state != BLOCKING_IDLE);
  assign busy = blocking_busy | scan_request | scan_grant | (|scan_at);

  // invariants
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !$past(scan_request) | scan_grant);
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !scan_grant | $past(scan_request));
  assert property (@(posedge clk) disable iff (reset || !reset_seen) ((stage3_kind == SLOT_SCAN) == scan_at[3]) & ((stage5_kind == SLOT_SCAN) == scan_at[5]));
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !(background_stage3 & (background_stage5 | ((stage4_kind == SLOT_SCAN) & ~blocking_at[4]))));
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !(blocking_stage3 & (blocking_position >= 9'd2)) | blocking_stage5);
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !(blocking_request & background_request));
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !wrap_detected | (blocking_state == BLOCKING_IDLE));

endmodule
