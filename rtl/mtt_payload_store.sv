module mtt_payload_store
  import mtt_pkg::*;
(
  input  logic clk,
  input  logic macro_clk,
  input  logic reset,

  input  logic write_enable,
  input  logic [ROW_BITS-1:0] write_row,
  input  logic [127:0] write_data,

  input  logic read_enable,
  input  logic [ROW_BITS-1:0] read_row,
  output logic [127:0] read_data
);

  // checks start after the first reset, since the power-up state is arbitrary
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  // the write is registered here, so that the unit gate sees it one cycle ahead
  logic write_valid;
  logic [ROW_BITS-1:0] write_row_q;
  logic [127:0] write_data_q;

  always_ff @(posedge clk) begin
    if (reset)
      write_valid <= 1'b0;
    else
      write_valid <= write_enable;
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      write_row_q <= write_row;
      write_data_q <= write_data;
    end
  end

  // half 0 holds lookup bits 63:0, half 1 bits 127:64
  for (genvar h = 0; h < 2; h++) begin : g_half
    mtt_payload_ram u_ram (
      .clk(macro_clk),
      .write_enable(write_valid),
      .write_row(write_row_q),
      .write_data(write_data_q[64*h +: 64]),
      .read_enable(read_enable),
      .read_row(read_row),
      .read_data(read_data[64*h +: 64])
    );
  end

  // a row is never read in the cycle it is written
  always @(posedge clk) begin
    if (reset_seen && !reset)
      assert (!(write_valid && read_enable && write_row_q == read_row));
  end

endmodule
