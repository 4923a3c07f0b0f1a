// Rate controller

module rate_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic ll_rate64,
  input  logic en64_q,
  input  logic en32_q,
  output logic rate_sel_q,
  output logic port_hold,
  output logic rate_ack_q
);

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    DRAIN  = 2'd1,
    SWITCH = 2'd2
  } state_t;

  logic       rate64_s;
  logic       run64_s;
  logic       run32_s;
  logic       settled_q;
  state_t     state_q;
  logic [1:0] drain_count_q;

  // synchronize the request and the branch enables
  sync_2ff u_sync_rate (
    .clk (clk),
    .d   (ll_rate64),
    .q   (rate64_s)
  );

  sync_2ff #(.WIDTH(2)) u_sync_run (
    .clk (clk),
    .d   ({en64_q, en32_q}),
    .q   ({run64_s, run32_s})
  );

  // report the running branch
  always_ff @(posedge clk) begin
    if (!rst_n)
      rate_ack_q <= 1'b0;
    else if (run64_s && !run32_s)
      rate_ack_q <= 1'b1;
    else if (run32_s && !run64_s)
      rate_ack_q <= 1'b0;
  end

  // Follow the request through reset and one cycle beyond it, because the
  // synchronizer output is stale for the first two edges after the clock
  // restarts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_sel_q    <= rate64_s;
      settled_q     <= 1'b0;
      state_q       <= IDLE;
      drain_count_q <= 2'd0;
      port_hold     <= 1'b0;
    end else if (!settled_q) begin
      rate_sel_q <= rate64_s;
      settled_q  <= 1'b1;
    end else begin
      case (state_q)
        IDLE: begin
          if (rate64_s != rate_sel_q) begin
            state_q       <= DRAIN;
            drain_count_q <= 2'd0;
            port_hold     <= 1'b1;
          end
        end
        DRAIN: begin
          drain_count_q <= drain_count_q + 2'd1;
          if (drain_count_q == 2'd3) begin
            rate_sel_q <= rate64_s;
            state_q    <= SWITCH;
          end
        end
        SWITCH: begin
          if (rate_ack_q == rate_sel_q) begin
            state_q   <= IDLE;
            port_hold <= 1'b0;
          end
        end
        default: begin
          state_q   <= IDLE;
          port_hold <= 1'b0;
        end
      endcase
    end
  end

endmodule
