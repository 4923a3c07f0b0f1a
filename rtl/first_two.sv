// First two set bits, lowest index first

module first_two (
  input  logic [127:0] bits,
  output logic [1:0]   found,
  output logic [6:0]   index [2]
);

  logic [1:0] level_v [8][128];
  logic [6:0] level_i [8][128][2];

  // pair up halves, the lower half first
  always_comb begin
    for (int n = 0; n < 128; n++) begin
      level_v[0][n] = {1'b0, bits[n]};
      level_i[0][n][0] = 7'(n);
      level_i[0][n][1] = 7'(n);
    end
    for (int l = 1; l < 8; l++) begin
      for (int n = 0; n < 128; n++) begin
        level_v[l][n] = '0;
        level_i[l][n][0] = '0;
        level_i[l][n][1] = '0;
      end
      for (int n = 0; n < (128 >> l); n++) begin
        logic [1:0] lv;
        logic [1:0] rv;
        lv = level_v[l - 1][2 * n];
        rv = level_v[l - 1][2 * n + 1];
        level_v[l][n][0] = lv[0] | rv[0];
        level_v[l][n][1] = lv[1] | (lv[0] & rv[0]) | (~lv[0] & rv[1]);
        level_i[l][n][0] = lv[0] ? level_i[l - 1][2 * n][0] : level_i[l - 1][2 * n + 1][0];
        if (lv[1]) begin
          level_i[l][n][1] = level_i[l - 1][2 * n][1];
        end else if (lv[0]) begin
          level_i[l][n][1] = level_i[l - 1][2 * n + 1][0];
        end else begin
          level_i[l][n][1] = level_i[l - 1][2 * n + 1][1];
        end
      end
    end
  end

  assign found = level_v[7][0];
  assign index = level_i[7][0];

endmodule
