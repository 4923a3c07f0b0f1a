// Script and pattern load port

module script_load (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         sl_valid,
  input  logic [10:0]  sl_addr,
  input  logic [255:0] sl_data,
  output logic         sl_ready_int,
  input  logic         port_hold,
  output logic [3:0]   sw_valid,
  output logic [6:0]   sw_index,
  output logic [255:0] sw_data,
  input  logic [3:0]   sw_ready,
  output logic         pw_valid,
  output logic [8:0]   pw_beat,
  output logic [255:0] pw_data,
  input  logic         pw_ready,
  output logic         ev_load_err
);

  logic         ready_q;
  logic         accept;
  logic         in_valid;
  logic [10:0]  in_addr;
  logic [255:0] in_data;
  logic         in_script;
  logic         in_pattern;
  logic         in_reserved;
  logic         in_done;
  logic         in_valid_next;

  logic         script_second;
  logic         script_granted;

  logic         mid_valid;
  logic [8:0]   mid_beat;
  logic [255:0] mid_data;
  logic         mid_load;
  logic         out_load;

  logic         unused_scan_en;

  assign unused_scan_en = scan_en;

  // input register at the west edge
  assign sl_ready_int = ready_q & ~port_hold;
  assign accept = sl_valid & sl_ready_int;

  always_ff @(posedge clk) begin
    if (accept) begin
      in_addr <= sl_addr;
      in_data <= sl_data;
    end
  end

  // decode the target
  assign in_script = in_valid & (in_addr[10:9] == 2'b00);
  assign in_pattern = in_valid & (in_addr[10:9] == 2'b01);
  assign in_reserved = in_valid & in_addr[10];

  // script beats: word 0 in the grant cycle, word 1 from the held register next cycle
  for (genvar i = 0; i < 4; i++) begin : g_sw
    assign sw_valid[i] = in_script & ~script_second & (in_addr[8:7] == 2'(i));
  end

  assign sw_index = in_addr[6:0];
  assign sw_data = in_data;
  assign script_granted = |(sw_valid & sw_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      script_second <= 1'b0;
    end else begin
      script_second <= script_granted;
    end
  end

  // pattern beats travel east in two stages
  assign out_load = mid_valid & (~pw_valid | pw_ready);
  assign mid_load = in_pattern & (~mid_valid | out_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_valid <= 1'b0;
      pw_valid <= 1'b0;
    end else begin
      if (mid_load) begin
        mid_valid <= 1'b1;
      end else if (out_load) begin
        mid_valid <= 1'b0;
      end
      if (out_load) begin
        pw_valid <= 1'b1;
      end else if (pw_ready) begin
        pw_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mid_load) begin
      mid_beat <= in_addr[8:0];
      mid_data <= in_data;
    end
    if (out_load) begin
      pw_beat <= mid_beat;
      pw_data <= mid_data;
    end
  end

  // release the input register
  assign in_done = script_second | mid_load | in_reserved;
  assign in_valid_next = (in_valid & ~in_done) | accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      ready_q <= 1'b0;
      ev_load_err <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
      ready_q <= ~in_valid_next;
      ev_load_err <= in_reserved;
    end
  end

  // check the two-cycle script write
  always_ff @(posedge clk) begin
    if (rst_n && script_second) begin
      assert (in_valid && in_addr[10:9] == 2'b00)
      else $error("script word 1 without a held beat");
    end
  end

endmodule
