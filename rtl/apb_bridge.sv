// APB slave and core handshake

module apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_rst_n,
  output logic        req_q,
  output logic [9:0]  addr_q,
  output logic        write_q,
  output logic [31:0] wdata_q,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_err
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    START = 2'd1,
    WAIT  = 2'd2
  } state_t;

  state_t state_q;
  logic   ack_s;
  logic   core_live_s;

  // synchronize the acknowledge and the core reset
  sync_2ff u_sync_ack (
    .clk (apb_clk),
    .d   (core_ack),
    .q   (ack_s)
  );

  sync_2ff u_sync_core_reset (
    .clk (apb_clk),
    .d   (core_rst_n),
    .q   (core_live_s)
  );

  // hold the access for the core
  always_ff @(posedge apb_clk) begin
    if (state_q == IDLE && apb_psel && !apb_pready) begin
      addr_q  <= apb_paddr[11:2];
      write_q <= apb_pwrite;
      wdata_q <= apb_pwdata;
    end
  end

  // A new request waits until the acknowledge of the last one has fallen. An
  // access that meets a core reset ends with an error, and its request is
  // withdrawn at once because the core clock is stopped.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      state_q     <= IDLE;
      req_q       <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'h0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      case (state_q)
        IDLE: begin
          if (apb_psel && !apb_pready)
            state_q <= START;
        end
        START: begin
          if (!core_live_s) begin
            if (apb_penable) begin
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata  <= 32'h0;
              state_q     <= IDLE;
            end
          end else if (!ack_s) begin
            req_q   <= 1'b1;
            state_q <= WAIT;
          end
        end
        WAIT: begin
          if (!core_live_s) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= 32'h0;
            req_q       <= 1'b0;
            state_q     <= IDLE;
          end else if (ack_s) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= core_err;
            apb_prdata  <= core_rdata;
            req_q       <= 1'b0;
            state_q     <= IDLE;
          end
        end
        default: begin
          req_q   <= 1'b0;
          state_q <= IDLE;
        end
      endcase
    end
  end

endmodule
