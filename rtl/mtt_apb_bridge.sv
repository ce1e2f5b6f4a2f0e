module mtt_apb_bridge (
  input  logic apb_clk,
  input  logic apb_reset,
  input  logic core_reset_async,

  input  logic apb_sel,
  input  logic apb_enable,
  input  logic apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic apb_ready,
  output logic apb_slverr,

  output logic request,
  output logic [11:0] address,
  output logic write,
  output logic [31:0] write_data,
  input  logic acknowledge_async,
  input  logic [31:0] read_data,
  input  logic error
);

  // checks start after the first reset, since the power-up state is arbitrary
  logic reset_seen;

  always_ff @(posedge apb_clk) begin
    if (apb_reset)
      reset_seen <= 1'b1;
  end

  typedef enum logic [1:0] {
    BRIDGE_IDLE,
    BRIDGE_WAIT,
    BRIDGE_REQUEST,
    BRIDGE_RESPOND
  } bridge_state_t;

  bridge_state_t state;
  logic acknowledge;
  logic core_reset;
  logic start;
  logic abort;

  mtt_sync u_acknowledge_sync (
    .clk(apb_clk),
    .async_in(acknowledge_async),
    .sync_out(acknowledge)
  );

  mtt_sync u_core_reset_sync (
    .clk(apb_clk),
    .async_in(core_reset_async),
    .sync_out(core_reset)
  );

  // any select outside an access starts one, so that an access left open by
  // an APB reset is still answered
  assign start = (state == BRIDGE_IDLE) & apb_sel;
  assign abort = core_reset & ((state == BRIDGE_WAIT) | (state == BRIDGE_REQUEST) | start);

  always_ff @(posedge apb_clk) begin
    if (start) begin
      address <= apb_addr;
      write <= apb_write;
      write_data <= apb_wdata;
    end
  end

  // access state machine
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      state <= BRIDGE_IDLE;
      request <= 1'b0;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
    end
    else if (abort) begin
      request <= 1'b0;
      apb_ready <= 1'b1;
      apb_slverr <= 1'b1;
      apb_rdata <= '0;
      state <= BRIDGE_RESPOND;
    end
    else begin
      case (state)
        BRIDGE_IDLE: begin
          if (start)
            state <= BRIDGE_WAIT;
        end

        BRIDGE_WAIT: begin
          if (!acknowledge) begin
            request <= 1'b1;
            state <= BRIDGE_REQUEST;
          end
        end

        BRIDGE_REQUEST: begin
          if (acknowledge) begin
            request <= 1'b0;
            apb_ready <= 1'b1;
            apb_slverr <= error;
            apb_rdata <= read_data;
            state <= BRIDGE_RESPOND;
          end
        end

        BRIDGE_RESPOND: begin
          apb_ready <= 1'b0;
          apb_slverr <= 1'b0;
          state <= BRIDGE_IDLE;
        end

        default: begin
          state <= BRIDGE_IDLE;
        end
      endcase
    end
  end

  // invariants
  assert property (@(posedge apb_clk) disable iff (apb_reset || !reset_seen) !apb_ready | (state == BRIDGE_RESPOND));
  assert property (@(posedge apb_clk) disable iff (apb_reset || !reset_seen) !request | (state == BRIDGE_REQUEST));
  assert property (@(posedge apb_clk) disable iff (apb_reset || !reset_seen) !apb_ready | (apb_sel & apb_enable));

endmodule
