module mtt_replay
  import mtt_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic list_valid,
  input  logic [ROW_BITS-1:0] list_head,
  output logic list_pop,

  output logic replay_request,
  input  logic replay_grant,
  output logic [ROW_BITS-1:0] replay_row,

  output logic read_enable,
  output logic [ROW_BITS-1:0] read_row,
  output logic busy
);

  // checks start after the first reset, since the power-up state is arbitrary
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  // the payload macro output holds the staged row until the next read
  logic staged;

  assign list_pop = list_valid & (~staged | replay_grant);
  assign read_enable = list_pop;
  assign read_row = list_head;

  // a request during a grant asks for the row after the granted one
  assign replay_request = (staged & ~replay_grant) | list_valid;
  assign busy = staged;

  always_ff @(posedge clk) begin
    if (reset)
      staged <= 1'b0;
    else if (list_pop)
      staged <= 1'b1;
    else if (replay_grant)
      staged <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (list_pop)
      replay_row <= list_head;
  end

  always @(posedge clk) begin
    if (reset_seen && !reset)
      assert (!replay_grant || staged);
  end

endmodule
