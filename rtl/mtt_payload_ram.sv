module mtt_payload_ram (
  input  logic clk,
  input  logic write_enable,
  input  logic [5:0] write_row,
  input  logic [63:0] write_data,
  input  logic read_enable,
  input  logic [5:0] read_row,
  output logic [63:0] read_data
);

  fakeregfile_64x64 u_macro (
    .rclk(clk),
    .wclk(clk),
    .raddr_in(read_row),
    .waddr_in(write_row),
    .ren_in(read_enable),
    .wen_in(write_enable),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rdata_out(read_data)
  );

endmodule
