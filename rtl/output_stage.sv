// Output register and skid

module output_stage (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   hdr_valid,
  input  logic [127:0] hdr0,
  input  logic [127:0] hdr1,
  input  logic         beat_valid,
  input  logic [511:0] beat,
  input  logic         beat_last,
  output logic         stall_q,
  output logic         full_q,

  output logic         ll_tx_valid,
  output logic [1:0]   ll_tx_hdr_valid,
  output logic [127:0] ll_tx_hdr0,
  output logic [127:0] ll_tx_hdr1,
  output logic         ll_tx_data_valid,
  output logic [511:0] ll_tx_data,
  output logic         ll_tx_data_last,
  input  logic         ll_tx_ready,

  output logic [1:0]   ev_hdr_sent,
  output logic         ev_beat_sent
);

  // Entry 0 drives the port and entries 1 and 2 form the skid. Only the
  // entry selects and the stall register see ll_tx_ready.
  typedef struct packed {
    logic [1:0]   hv;
    logic [127:0] h0;
    logic [127:0] h1;
    logic         dv;
    logic [511:0] d;
    logic         last;
  } xfer_t;

  xfer_t      in_xfer;
  xfer_t      e0_q;
  xfer_t      e1_q;
  xfer_t      e2_q;
  logic [2:0] v_q;
  logic       push;
  logic       pop;
  logic [2:0] v_next;

  assign in_xfer.hv = hdr_valid;
  assign in_xfer.h0 = hdr0;
  assign in_xfer.h1 = hdr1;
  assign in_xfer.dv = beat_valid;
  assign in_xfer.d = beat;
  assign in_xfer.last = beat_valid && beat_last;

  assign push = hdr_valid != 2'b00 || beat_valid;
  assign pop = v_q[0] && ll_tx_ready;

  always_comb begin
    if (pop) begin
      v_next[0] = v_q[1] || push;
      v_next[1] = v_q[2] || (v_q[1] && push);
      v_next[2] = v_q[2] && push;
    end else begin
      v_next[0] = v_q[0] || push;
      v_next[1] = v_q[1] || (v_q[0] && push);
      v_next[2] = v_q[2] || (v_q[1] && push);
    end
  end

  // control fields of entry 0 are reset so the port is clean after reset
  xfer_t e0_next;

  always_comb begin
    if (pop) begin
      e0_next = v_q[1] ? e1_q : in_xfer;
    end else begin
      e0_next = v_q[0] ? e0_q : in_xfer;
    end
  end

  always_ff @(posedge clk) begin
    e0_q <= e0_next;
    if (!rst_n) begin
      e0_q.hv <= '0;
      e0_q.dv <= 1'b0;
      e0_q.last <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      e1_q <= v_q[2] ? e2_q : in_xfer;
    end else if (!v_q[1]) begin
      e1_q <= in_xfer;
    end
    if (pop || !v_q[2]) begin
      e2_q <= in_xfer;
    end
  end

  // Stall the window while two or more entries are held, because a header
  // picked before the stall was seen still needs the third entry. The beat
  // pipeline stops only while all three are held. Stopping it earlier lets
  // the port run dry while a beat waits, and the beat then falls behind its
  // header.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v_q <= '0;
      stall_q <= 1'b0;
      full_q <= 1'b0;
    end else begin
      v_q <= v_next;
      stall_q <= v_next[1];
      full_q <= v_next[2];
    end
  end

  assign ll_tx_valid = v_q[0];
  assign ll_tx_hdr_valid = e0_q.hv;
  assign ll_tx_hdr0 = e0_q.h0;
  assign ll_tx_hdr1 = e0_q.h1;
  assign ll_tx_data_valid = e0_q.dv;
  assign ll_tx_data = e0_q.d;
  assign ll_tx_data_last = e0_q.last;

  // transfer events, registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_hdr_sent <= '0;
      ev_beat_sent <= 1'b0;
    end else begin
      ev_hdr_sent <= pop ? 2'(e0_q.hv[0]) + 2'(e0_q.hv[1]) : 2'd0;
      ev_beat_sent <= pop && e0_q.dv;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(v_q[2] && !pop && push)) else $error("output skid overflow");
      assert (v_q[0] || (e0_q.hv == 2'b00 && !e0_q.dv)) else $error("output entry 0 flags set while empty");
      assert (e0_q.hv != 2'b10) else $error("header slot 1 without slot 0");
    end
  end

endmodule
