module mtt_fence
  import mtt_pkg::*;
(
  input  logic clk,
  input  logic engine_clk,
  input  logic reset,

  input  logic command_broadcast,
  input  logic command_without_slot,
  input  logic [4:0] responses_ahead,
  input  logic response_transfer,
  input  logic blocking_busy,
  input  fence_t fence_word,

  output logic fence_valid,
  input  logic fence_ready,
  output logic [63:0] fence_data,
  output logic fence_transfer,
  output logic waiting
);

  // checks start after the first reset, since the power-up state is arbitrary
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  // responses still ahead of the command's write
  logic [4:0] count;
  logic present;

  assign present = waiting & (count == 5'd0) & ~blocking_busy;
  assign fence_transfer = fence_valid & fence_ready;

  always_ff @(posedge engine_clk) begin
    if (reset) begin
      waiting <= 1'b0;
      count <= '0;
    end
    else if (command_broadcast) begin
      waiting <= 1'b1;
      count <= responses_ahead - {4'd0, response_transfer};
    end
    else if (command_without_slot) begin
      waiting <= 1'b1;
      count <= '0;
    end
    else begin
      if (present)
        waiting <= 1'b0;
      if ((count != 5'd0) & response_transfer)
        count <= count - 5'd1;
    end
  end

  // fence port register
  always_ff @(posedge clk) begin
    if (reset)
      fence_valid <= 1'b0;
    else if (present)
      fence_valid <= 1'b1;
    else if (fence_ready)
      fence_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset)
      fence_data <= '0;
    else if (present)
      fence_data <= fence_word;
  end

  // invariants
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !(fence_valid & ~$past(fence_valid)) | (($past(count) == 5'd0) & ~$past(blocking_busy)));
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !present | ~fence_valid);
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !command_broadcast | (responses_ahead >= {4'd0, response_transfer}));
  assert property (@(posedge clk) disable iff (reset || !reset_seen) !(command_broadcast & command_without_slot));

endmodule
