// Packer: pattern reads, alignment and output

module packer
  import txsched_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [1:0]   pick_valid,
  input  logic [127:0] pick_hdr0,
  input  logic [127:0] pick_hdr1,
  input  logic         pick_pay_valid,
  input  logic [7:0]   pick_pay_dw,
  input  logic [9:0]   pick_pat_off,
  output logic         out_stall,
  output logic         lane_free,

  input  logic         pw_valid,
  input  logic [8:0]   pw_beat,
  input  logic [255:0] pw_data,
  output logic         pw_ready,

  output logic         ll_tx_valid_int,
  output logic [1:0]   ll_tx_hdr_valid,
  output logic [127:0] ll_tx_hdr0,
  output logic [127:0] ll_tx_hdr1,
  output logic         ll_tx_data_valid,
  output logic [511:0] ll_tx_data,
  output logic         ll_tx_data_last,
  input  logic         ll_tx_ready,

  output logic [1:0]   ev_hdr_sent,
  output logic         ev_beat_sent,
  output logic         ev_pat_stall
);

  // Read pipeline per beat: issue (bank address at the macro pins), memory
  // output, row register, rotator into the beat register, output register.

  // tLP queue of the bank address generators

  logic       a_valid_q [2];
  logic [7:0] a_addr_q [2][4];
  logic [1:0] a_rot_q [2];
  logic [3:0] a_beats_q [2];
  logic [3:0] a_last_dw_q [2];
  logic       a_fresh_q [2];

  logic       take;
  logic [7:0] new_addr [4];
  logic [3:0] new_beats;
  logic [3:0] new_last_dw;

  assign take = pick_valid[0] && pick_pay_valid;
  assign new_beats = beat_count(pick_pay_dw);
  assign new_last_dw = pick_pay_dw[3:0] - 4'd1;

  // first beat: banks below the start chunk read the next row
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      new_addr[b] = pick_pat_off[9:2] + 8'(2'(b) < pick_pat_off[1:0]);
    end
  end

  // pipeline control

  logic       m_valid_q;
  logic       m_ok_q;
  logic [7:0] m_addr_q [4];
  logic [1:0] m_rot_q;
  logic       m_last_q;
  logic [3:0] m_last_dw_q;

  logic       w_valid_q;
  logic [1:0] w_rot_q;
  logic       w_last_q;
  logic [3:0] w_last_dw_q;

  logic       b_valid_q;
  logic       b_last_q;

  logic       out_full;
  logic       b_push;
  logic       b_free;
  logic       w_move;
  logic       w_free;
  logic       m_move;
  logic       m_free;
  logic       hold;
  logic       pipe_full;
  logic       issue;
  logic       reread;
  logic       write;
  logic       free_write;
  logic       steal;
  logic       steal_ok;
  logic       a_pop;

  logic       arm1_q;
  logic       arm2_q;
  logic       arm3_q;
  logic       arm_set;
  logic [3:0] throttle_q;

  // The beat register waits only while the output holds three transfers.
  // A header enters only when at most one was held in the cycle before, so
  // the two never contend for the last entry, and the pipeline never waits
  // in the two cycles after a pick.
  assign b_push = b_valid_q && !out_full;
  assign b_free = !b_valid_q || !out_full;
  assign w_move = w_valid_q && b_free;
  assign w_free = !w_valid_q || b_free;
  assign m_move = m_valid_q && m_ok_q && w_free;
  assign m_free = !m_valid_q || m_move;
  assign hold = m_valid_q && !m_move;

  // Pattern writes: free when no read wants the banks, otherwise scheduled
  // three cycles ahead. The lane flag drops two cycles before a scheduled
  // write, so the write never delays the first beat of a picked TLP. A stall
  // can still leave such a beat waiting, and the write then waits with the
  // lane flag low until the beat has issued, or until the stall fills the
  // pipeline.
  // While the output holds three transfers and the beat, row and memory
  // stages are all held, a write takes the banks at once, whatever reads
  // wait. The held row is read again in the next cycle, one cycle later than
  // it could have moved, but the five transfers ahead of it still leave one
  // at a time, so no beat leaves in a later cycle. A beat accepted on sl
  // thus never waits for ll_tx_ready.
  assign pipe_full = m_valid_q && w_valid_q && b_valid_q && out_full;
  assign free_write = pw_valid && !arm1_q && !arm2_q && !arm3_q && ((!a_valid_q[0] && !hold) || pipe_full);
  assign steal_ok = pipe_full || (!hold && !(a_valid_q[0] && a_fresh_q[0]) && !a_valid_q[1]);
  assign steal = arm3_q && steal_ok;
  assign write = free_write || steal;
  assign arm_set = pw_valid && !arm1_q && !arm2_q && !arm3_q && !free_write && throttle_q == 4'd15;
  assign issue = a_valid_q[0] && m_free && !write;
  assign reread = hold && !write;
  assign a_pop = issue && a_beats_q[0] == 4'd1;
  assign pw_ready = write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm1_q <= 1'b0;
      arm2_q <= 1'b0;
      arm3_q <= 1'b0;
      throttle_q <= 4'd15;
      ev_pat_stall <= 1'b0;
    end else begin
      arm1_q <= arm_set;
      arm2_q <= arm1_q;
      arm3_q <= arm2_q || (arm3_q && !steal);
      if (arm_set) begin
        throttle_q <= 4'd0;
      end else if (throttle_q != 4'd15) begin
        throttle_q <= throttle_q + 4'd1;
      end
      ev_pat_stall <= steal && !pipe_full;
    end
  end

  // TLP queue update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid_q[0] <= 1'b0;
      a_valid_q[1] <= 1'b0;
    end else begin
      if (a_pop) begin
        a_valid_q[0] <= a_valid_q[1] || take;
        a_valid_q[1] <= a_valid_q[1] && take;
      end else begin
        a_valid_q[0] <= a_valid_q[0] || take;
        a_valid_q[1] <= a_valid_q[1] || (a_valid_q[0] && take);
      end
    end
  end

  always_ff @(posedge clk) begin
    // entry 0
    if (a_pop && a_valid_q[1]) begin
      a_fresh_q[0] <= a_fresh_q[1];
      a_addr_q[0] <= a_addr_q[1];
      a_rot_q[0] <= a_rot_q[1];
      a_beats_q[0] <= a_beats_q[1];
      a_last_dw_q[0] <= a_last_dw_q[1];
    end else if ((a_pop || !a_valid_q[0]) && take) begin
      a_fresh_q[0] <= 1'b1;
      a_addr_q[0] <= new_addr;
      a_rot_q[0] <= pick_pat_off[1:0];
      a_beats_q[0] <= new_beats;
      a_last_dw_q[0] <= new_last_dw;
    end else if (issue) begin
      a_fresh_q[0] <= 1'b0;
      for (int b = 0; b < 4; b++) begin
        a_addr_q[0][b] <= a_addr_q[0][b] + 8'd1;
      end
      a_beats_q[0] <= a_beats_q[0] - 4'd1;
    end
    // entry 1
    if (take && (a_pop ? a_valid_q[1] : a_valid_q[0])) begin
      a_fresh_q[1] <= 1'b1;
      a_addr_q[1] <= new_addr;
      a_rot_q[1] <= pick_pat_off[1:0];
      a_beats_q[1] <= new_beats;
      a_last_dw_q[1] <= new_last_dw;
    end
  end

  // memory output stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid_q <= 1'b0;
      m_ok_q <= 1'b0;
    end else begin
      m_valid_q <= issue || hold;
      m_ok_q <= issue || reread;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      m_addr_q <= a_addr_q[0];
      m_rot_q <= a_rot_q[0];
      m_last_q <= a_beats_q[0] == 4'd1;
      m_last_dw_q <= (a_beats_q[0] == 4'd1) ? a_last_dw_q[0] : 4'd15;
    end
  end

  // row register stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid_q <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      w_valid_q <= m_move || (w_valid_q && !w_move);
      b_valid_q <= w_move || (b_valid_q && !b_push);
    end
  end

  always_ff @(posedge clk) begin
    if (m_move) begin
      w_rot_q <= m_rot_q;
      w_last_q <= m_last_q;
      w_last_dw_q <= m_last_dw_q;
    end
    if (w_move) begin
      b_last_q <= w_last_q;
    end
  end

  // data lane flag

  // A payload TLP picked in the next cycle must issue its first beat two
  // cycles after that. Its predecessors have those two issue slots, less a
  // scheduled write in either, and a payload TLP picked this cycle, unseen
  // here, may take one of them. The window adds the rule for multi-beat
  // picks. Neither slot can wait on the output, because a pick needs at most
  // one held transfer and the beat register waits only at three.
  logic [4:0] remaining;
  logic [4:0] remaining_next;
  logic [5:0] lane_load;

  assign remaining = (a_valid_q[0] ? 5'(a_beats_q[0]) : 5'd0) + (a_valid_q[1] ? 5'(a_beats_q[1]) : 5'd0);
  assign remaining_next = remaining - 5'(issue) + (take ? 5'(new_beats) : 5'd0);
  assign lane_load = 6'(remaining_next) + 6'(lane_free) + 6'(arm1_q) + 6'(arm2_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_free <= 1'b0;
    end else begin
      lane_free <= !arm_set && !(arm3_q && !steal) && lane_load <= 6'd2;
    end
  end

  // datapath

  logic [511:0] row;
  logic [511:0] beat;

  pattern_store u_store (
    .clk        (clk),
    .scan_en    (scan_en),
    .issue      (issue),
    .reread     (reread),
    .issue_addr (a_addr_q[0]),
    .hold_addr  (m_addr_q),
    .write      (write),
    .write_odd  (pw_beat[0]),
    .write_row  (pw_beat[8:1]),
    .write_data (pw_data),
    .row_load   (m_move),
    .row        (row)
  );

  chunk_rotator u_rotator (
    .clk     (clk),
    .scan_en (scan_en),
    .row     (row),
    .rot     (w_rot_q),
    .last_dw (w_last_dw_q),
    .load    (w_move),
    .beat    (beat)
  );

  output_stage u_output (
    .clk              (clk),
    .rst_n            (rst_n),
    .hdr_valid        (pick_valid),
    .hdr0             (pick_hdr0),
    .hdr1             (pick_hdr1),
    .beat_valid       (b_push),
    .beat             (beat),
    .beat_last        (b_last_q),
    .stall_q          (out_stall),
    .full_q           (out_full),
    .ll_tx_valid      (ll_tx_valid_int),
    .ll_tx_hdr_valid  (ll_tx_hdr_valid),
    .ll_tx_hdr0       (ll_tx_hdr0),
    .ll_tx_hdr1       (ll_tx_hdr1),
    .ll_tx_data_valid (ll_tx_data_valid),
    .ll_tx_data       (ll_tx_data),
    .ll_tx_data_last  (ll_tx_data_last),
    .ll_tx_ready      (ll_tx_ready),
    .ev_hdr_sent      (ev_hdr_sent),
    .ev_beat_sent     (ev_beat_sent)
  );

  // checks

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(take && a_valid_q[1] && !a_pop)) else $error("bank address queue overflow");
      assert (!steal || pw_valid) else $error("pattern write dropped its valid while scheduled");
      assert (!(take && pick_pay_dw == 8'd0)) else $error("payload pick with zero length");
    end
  end

endmodule
