// Shared widths, addresses and reset values of the receive DSP.
package rxdsp_pkg;

  // PAM3 CODES
  localparam logic [1:0] SYM_ZERO = 2'b00;
  localparam logic [1:0] SYM_POS = 2'b01;
  localparam logic [1:0] SYM_NEG = 2'b11;

  // DATAPATH WIDTHS
  localparam int X_WIDTH = 10;
  localparam int Z_WIDTH = 12;
  localparam int Y_WIDTH = 18;
  localparam int ED_WIDTH = 22;
  localparam int EW_WIDTH = 17;
  localparam int COEF_WIDTH = 16;
  localparam int TED_WIDTH = 12;

  // USED COEFFICIENT WIDTHS
  localparam int FFE_USED = 12;
  localparam int ECHO_USED = 12;
  localparam int TARGET_USED = 10;
  localparam int PRED_USED = 5;

  // REGISTER MAP
  localparam logic [11:0] ADDR_FFE_TAP = 12'h000;
  localparam logic [11:0] ADDR_WIN_TAP = 12'h200;
  localparam logic [11:0] ADDR_WIN_OFFSET = 12'h240;
  localparam logic [11:0] ADDR_TARGET_G1 = 12'h280;
  localparam logic [11:0] ADDR_TARGET_G2 = 12'h281;
  localparam logic [11:0] ADDR_PRED = 12'h300;
  localparam logic [11:0] ADDR_DENSE_TAP = 12'h400;
  localparam logic [11:0] ADDR_ADAPT_CTRL = 12'h700;
  localparam logic [11:0] ADDR_FFE_CFG = 12'h701;
  localparam logic [11:0] ADDR_DENSE_CFG = 12'h702;
  localparam logic [11:0] ADDR_WIN_CFG = 12'h703;
  localparam logic [11:0] ADDR_TARGET_CFG = 12'h704;
  localparam logic [11:0] ADDR_PRED_CFG = 12'h705;
  localparam logic [11:0] ADDR_SLIDE_MARGIN = 12'h706;
  localparam logic [11:0] ADDR_SLIDE_HOLD = 12'h707;
  localparam logic [11:0] ADDR_ID = 12'h7F0;
  localparam logic [11:0] ADDR_DENSE_COUNT = 12'h7F1;
  localparam logic [11:0] ADDR_STATUS = 12'h7F2;

  // RESET VALUES
  localparam logic [15:0] FFE_MAIN_RESET = 16'h2000;
  localparam int FFE_MAIN_TAP = 3;
  localparam int FFE_HELD_TAP = 2;
  localparam logic [15:0] ADAPT_CTRL_RESET = 16'h001F;
  localparam logic [15:0] FFE_CFG_RESET = 16'h0002;
  localparam logic [15:0] DENSE_CFG_RESET = 16'h0001;
  localparam logic [15:0] WIN_CFG_RESET = 16'h0001;
  localparam logic [15:0] TARGET_CFG_RESET = 16'h0006;
  localparam logic [15:0] PRED_CFG_RESET = 16'h0008;
  localparam logic [11:0] SLIDE_MARGIN_RESET = 12'd16;
  localparam logic [7:0] SLIDE_HOLD_RESET = 8'd64;
  localparam logic [15:0] ID_VALUE = 16'h5152;

  // WINDOW OFFSETS
  localparam int OFFSET_MIN = 16;
  localparam int OFFSET_MAX = 3980;
  localparam int RELOAD_EDGES = 16;
  localparam int RELOAD_HOLD_EDGES = 128;

  // PIPELINE TIMING
  localparam int DECISION_EDGE = 77;
  localparam int UPDATE_EDGE = 81;

  function automatic logic [11:0] window_offset_reset(input int window);
    return 12'(512 * (window + 1));
  endfunction

  // Code 10 is no symbol and is taken as 0.
  function automatic logic [1:0] pam3_clean(input logic [1:0] code);
    return (code == 2'b10) ? SYM_ZERO : code;
  endfunction

endpackage
