// txsched shared types

package txsched_pkg;

  localparam int NUM_ENGINES = 4;
  localparam int NUM_SOURCES = 6;
  localparam int SRC_CALENDAR = 4;
  localparam int SRC_COMPLETER = 5;
  localparam int NUM_VC = 4;
  localparam int NUM_CLASS = 3;
  localparam int MAX_PAY_DW = 128;

  localparam logic [1:0] CLS_P = 2'd0;
  localparam logic [1:0] CLS_NP = 2'd1;
  localparam logic [1:0] CLS_CPL = 2'd2;

  typedef struct packed {
    logic [127:0] hdr;
    logic [1:0]   vc;
    logic [1:0]   cls;
    logic [7:0]   pay_dw;
    logic [9:0]   pat_off;
  } tlp_t;

  // data credits, 16-byte units
  function automatic logic [5:0] data_credits(input logic [7:0] pay_dw);
    data_credits = 6'((pay_dw + 8'd3) >> 2);
  endfunction

  // replay space: header plus payload, 16-byte units
  function automatic logic [5:0] replay_cost(input logic [7:0] pay_dw);
    replay_cost = 6'd1 + data_credits(pay_dw);
  endfunction

  function automatic logic [3:0] beat_count(input logic [7:0] pay_dw);
    beat_count = 4'((pay_dw + 8'd15) >> 4);
  endfunction

endpackage
