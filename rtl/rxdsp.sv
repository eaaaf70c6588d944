// Noise-predictive PAM3 receive DSP with echo cancellation and register port.
module rxdsp
  import rxdsp_pkg::*;
#(
  parameter int DENSE_TAPS = 64
) (
  input  logic        clk_sym,
  input  logic        rst_sym_n,
  input  logic [9:0]  adc_data,
  input  logic [1:0]  tx_sym,
  output logic [1:0]  rx_sym,
  output logic        rx_valid,
  output logic [11:0] ted_err,
  output logic        ted_valid,
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic [11:0] reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,          // read once the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  assign scan_out = 8'd0;

  // RESETS

  logic sym_rst_n;
  logic reg_rst_n;

  rxdsp_reset_sync u_sym_reset (
    .clk(clk_sym),
    .rst_n_in(rst_sym_n),
    .test_mode(test_mode),
    .rst_n_out(sym_rst_n)
  );

  rxdsp_reset_sync u_reg_reset (
    .clk(clk_reg),
    .rst_n_in(rst_reg_n),
    .test_mode(test_mode),
    .rst_n_out(reg_rst_n)
  );

  // REGISTER PORT AND CONFIGURATION

  logic [11:0]      cfg_addr;
  logic [15:0]      cfg_wdata;
  logic             cfg_wr;
  logic             cfg_rd;
  logic [15:0]      ffe_rdata;
  logic [15:0]      dense_rdata;
  logic [3:0][15:0] window_rdata;
  logic [15:0]      adapt_rdata;
  logic [3:0]       win_reloading;
  logic             sym_wrapped;
  logic             ffe_en;
  logic             dense_en;
  logic             win_en;
  logic             target_en;
  logic             pred_en;
  logic [3:0]       slide_en;
  logic [3:0]       ffe_step;
  logic [3:0]       dense_step;
  logic [3:0]       win_step;
  logic [3:0]       target_step;
  logic [3:0]       pred_step;
  logic [2:0]       ffe_dec;
  logic [2:0]       dense_dec;
  logic [2:0]       win_dec;
  logic [2:0]       target_dec;
  logic [2:0]       pred_dec;
  logic [11:0]      slide_margin;
  logic [7:0]       slide_hold;

  rxdsp_regs #(
    .DENSE_TAPS(DENSE_TAPS)
  ) u_regs (
    .clk(clk_sym),
    .rst_n(sym_rst_n),
    .clk_reg(clk_reg),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_wr(reg_wr),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_wr(cfg_wr),
    .cfg_rd(cfg_rd),
    .ffe_rdata(ffe_rdata),
    .dense_rdata(dense_rdata),
    .window_rdata(window_rdata),
    .adapt_rdata(adapt_rdata),
    .win_reloading(win_reloading),
    .sym_wrapped(sym_wrapped),
    .ffe_en(ffe_en),
    .dense_en(dense_en),
    .win_en(win_en),
    .target_en(target_en),
    .pred_en(pred_en),
    .slide_en(slide_en),
    .ffe_step(ffe_step),
    .dense_step(dense_step),
    .win_step(win_step),
    .target_step(target_step),
    .pred_step(pred_step),
    .ffe_dec(ffe_dec),
    .dense_dec(dense_dec),
    .win_dec(win_dec),
    .target_dec(target_dec),
    .pred_dec(pred_dec),
    .slide_margin(slide_margin),
    .slide_hold(slide_hold)
  );

  // ERROR BROADCAST

  logic [1:0]  err_sgn;
  logic [1:0]  xsgn;
  logic [1:0]  tsym;
  logic        upd_ffe;
  logic        upd_dense;
  logic        upd_win;
  logic [11:0] unused_upd_index;
  logic [11:0] sym_index;

  // FFE

  logic [9:0]         x_q;
  logic signed [17:0] y;

  rxdsp_ffe u_ffe (
    .clk(clk_sym),
    .rst_n(sym_rst_n),
    .scan_en(scan_en),
    .adc_data(adc_data),
    .x_q(x_q),
    .y(y),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_wr(cfg_wr),
    .cfg_rd(cfg_rd),
    .cfg_rdata(ffe_rdata),
    .ffe_step(ffe_step),
    .err_sgn(err_sgn),
    .xsgn(xsgn),
    .upd_ffe(upd_ffe)
  );

  // ECHO CANCELLERS

  logic [1:0]                t_q;
  logic signed [21:0]        ed;
  logic [3:0][16:0]          ew;

  rxdsp_echo_dense #(
    .DENSE_TAPS(DENSE_TAPS)
  ) u_dense (
    .clk(clk_sym),
    .rst_n(sym_rst_n),
    .scan_en(scan_en),
    .tx_sym(tx_sym),
    .t_q(t_q),
    .ed(ed),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_wr(cfg_wr),
    .cfg_rd(cfg_rd),
    .cfg_rdata(dense_rdata),
    .dense_step(dense_step),
    .err_sgn(err_sgn),
    .tsym(tsym),
    .upd_dense(upd_dense)
  );

  for (genvar w = 0; w < 4; w++) begin : u_window
    rxdsp_echo_window #(
      .WINDOW(w)
    ) u_echo (
      .clk(clk_sym),
      .rst_n(sym_rst_n),
      .scan_en(scan_en),
      .t_q(t_q),
      .sym_index(sym_index),
      .ew(ew[w]),
      .reloading(win_reloading[w]),
      .cfg_addr(cfg_addr),
      .cfg_wdata(cfg_wdata),
      .cfg_wr(cfg_wr),
      .cfg_rd(cfg_rd),
      .cfg_rdata(window_rdata[w]),
      .win_step(win_step),
      .slide_en(slide_en[w]),
      .slide_margin(slide_margin),
      .slide_hold(slide_hold),
      .err_sgn(err_sgn),
      .upd_win(upd_win)
    );
  end

  // SUM NODE

  logic [11:0] z;

  rxdsp_sum u_sum (
    .clk(clk_sym),
    .rst_n(sym_rst_n),
    .y(y),
    .ed(ed),
    .ew0(ew[0]),
    .ew1(ew[1]),
    .ew2(ew[2]),
    .ew3(ew[3]),
    .z(z)
  );

  // DETECTOR AND TRACEBACK

  logic [9:0]       g1;
  logic [9:0]       g2;
  logic [27*5-1:0]  p1_flat;
  logic [27*5-1:0]  p2_flat;
  logic [17:0]      surv_dec;
  logic [3:0]       best_state;
  logic [1:0]       best_dec;

  rxdsp_detector u_detector (
    .clk(clk_sym),
    .rst_n(sym_rst_n),
    .z(z),
    .g1(g1),
    .g2(g2),
    .p1_flat(p1_flat),
    .p2_flat(p2_flat),
    .surv_dec(surv_dec),
    .best_state(best_state),
    .best_dec(best_dec)
  );

  rxdsp_traceback u_traceback (
    .clk(clk_sym),
    .rst_n(sym_rst_n),
    .surv_dec(surv_dec),
    .best_state(best_state),
    .rx_sym(rx_sym),
    .rx_valid(rx_valid)
  );

  // TIMING ERROR

  rxdsp_ted u_ted (
    .clk(clk_sym),
    .rst_n(sym_rst_n),
    .z(z),
    .best_state(best_state),
    .best_dec(best_dec),
    .g1(g1),
    .g2(g2),
    .ted_err(ted_err),
    .ted_valid(ted_valid)
  );

  // ADAPTATION

  rxdsp_adapt u_adapt (
    .clk(clk_sym),
    .rst_n(sym_rst_n),
    .scan_en(scan_en),
    .x_q(x_q),
    .t_q(t_q),
    .z(z),
    .rx_sym(rx_sym),
    .rx_valid(rx_valid),
    .ffe_en(ffe_en),
    .dense_en(dense_en),
    .win_en(win_en),
    .target_en(target_en),
    .pred_en(pred_en),
    .target_step(target_step),
    .pred_step(pred_step),
    .ffe_dec(ffe_dec),
    .dense_dec(dense_dec),
    .win_dec(win_dec),
    .target_dec(target_dec),
    .pred_dec(pred_dec),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_wr(cfg_wr),
    .cfg_rdata(adapt_rdata),
    .g1(g1),
    .g2(g2),
    .p1_flat(p1_flat),
    .p2_flat(p2_flat),
    .sym_wrapped(sym_wrapped),
    .sym_index(sym_index),
    .err_sgn(err_sgn),
    .xsgn(xsgn),
    .tsym(tsym),
    .upd_ffe(upd_ffe),
    .upd_dense(upd_dense),
    .upd_win(upd_win),
    .upd_index(unused_upd_index)
  );

endmodule
