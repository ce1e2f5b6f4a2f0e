module mtt_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  // asserts at once, releases on the second edge after the pin rises
  logic [1:0] stages;

  always_ff @(posedge clk or negedge reset_n_async) begin
    if (!reset_n_async)
      stages <= 2'b11;
    else
      stages <= {stages[0], 1'b0};
  end

  assign reset = stages[1];

endmodule
