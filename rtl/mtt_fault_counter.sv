module mtt_fault_counter (
  input  logic clk,
  input  logic reset,
  input  logic event_pulse,
  input  logic clear,
  output logic [31:0] count
);

  // a clear keeps the event of its own cycle, so that no fault is lost
  always_ff @(posedge clk) begin
    if (reset)
      count <= '0;
    else if (clear)
      count <= {31'd0, event_pulse};
    else if (event_pulse & ~&count)
      count <= count + 32'd1;
  end

endmodule
