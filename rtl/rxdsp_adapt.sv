// Decision-directed error, error-sign broadcast and target and predictor adaptation.
module rxdsp_adapt
  import rxdsp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [9:0]       x_q,
  input  logic [1:0]       t_q,
  input  logic [11:0]      z,
  input  logic [1:0]       rx_sym,
  input  logic             rx_valid,
  input  logic             ffe_en,
  input  logic             dense_en,
  input  logic             win_en,
  input  logic             target_en,
  input  logic             pred_en,
  input  logic [3:0]       target_step,
  input  logic [3:0]       pred_step,
  input  logic [2:0]       ffe_dec,
  input  logic [2:0]       dense_dec,
  input  logic [2:0]       win_dec,
  input  logic [2:0]       target_dec,
  input  logic [2:0]       pred_dec,
  input  logic [11:0]      cfg_addr,
  input  logic [15:0]      cfg_wdata,
  input  logic             cfg_wr,
  output logic [15:0]      cfg_rdata,
  output logic [9:0]       g1,
  output logic [9:0]       g2,
  output logic [27*5-1:0]  p1_flat,
  output logic [27*5-1:0]  p2_flat,
  output logic             sym_wrapped,
  output logic [11:0]      sym_index,
  output logic [1:0]       err_sgn,
  output logic [1:0]       xsgn,
  output logic [1:0]       tsym,
  output logic             upd_ffe,
  output logic             upd_dense,
  output logic             upd_win,
  output logic [11:0]      upd_index
);

  localparam int BRANCHES = 27;
  localparam int GROUPS = 4;
  localparam int DELAY_WRITE_EDGE = 6;                 // z(k) is written at edge k + 6
  localparam int DELAY_READ_EDGE = DECISION_EDGE - 1;  // and read one edge before ahat(k) arrives
  localparam int BROADCAST_EDGE = UPDATE_EDGE - 2;

  // PAM3 ARITHMETIC

  function automatic logic [1:0] sign_code(input logic negative, input logic zero);
    return zero ? SYM_ZERO : (negative ? SYM_NEG : SYM_POS);
  endfunction

  function automatic logic [1:0] sign_product(input logic [1:0] a, input logic [1:0] b);
    return {a[0] & b[0] & (a[1] ^ b[1]), a[0] & b[0]};
  endfunction

  function automatic logic [1:0] code_index(input logic [1:0] code);
    return code[0] ? (code[1] ? 2'd2 : 2'd1) : 2'd0;
  endfunction

  function automatic logic signed [12:0] scale13(input logic signed [12:0] value, input logic [1:0] code);
    return code[0] ? (code[1] ? -value : value) : 13'sd0;
  endfunction

  function automatic logic signed [9:0] scale10(input logic signed [9:0] value, input logic [1:0] code);
    return code[0] ? (code[1] ? -value : value) : 10'sd0;
  endfunction

  function automatic logic decimation_due(input logic [6:0] index, input logic [2:0] dec);
    logic [6:0] mask;
    mask = (7'd1 << dec) - 7'd1;
    return (index & mask) == 7'd0;
  endfunction

  function automatic logic signed [17:0] step_delta(input logic [1:0] direction, input logic [3:0] step);
    logic signed [17:0] mu;
    mu = 18'sd1 <<< step;
    return direction[0] ? (direction[1] ? -mu : mu) : 18'sd0;
  endfunction

  function automatic logic [15:0] saturate_add(input logic [15:0] value, input logic signed [17:0] delta);
    logic signed [17:0] sum;
    sum = 18'(signed'(value)) + delta;
    if (sum > 18'sd32767) begin
      return 16'h7FFF;
    end else if (sum < -18'sd32768) begin
      return 16'h8000;
    end
    return sum[15:0];
  endfunction

  // INDEX COUNTERS

  logic [7:0]  read_address;
  logic [11:0] error_index;             // m during the cycle before edge m + 79
  logic        delay_filled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_index <= 12'd0;
      sym_wrapped <= 1'b0;
      read_address <= 8'(DELAY_WRITE_EDGE - DELAY_READ_EDGE);
      error_index <= 12'(-BROADCAST_EDGE);
      delay_filled <= 1'b0;
    end else begin
      sym_index <= sym_index + 12'd1;
      read_address <= read_address + 8'd1;
      error_index <= error_index + 12'd1;
      if (sym_index == 12'd4095) begin
        sym_wrapped <= 1'b1;
      end
      if (sym_index == 12'(DELAY_READ_EDGE)) begin
        delay_filled <= 1'b1;
      end
    end
  end

  // DELAY LINE WRITE

  logic [4:0][1:0] sample_sign_delay;
  logic [4:0][1:0] tx_symbol_delay;
  logic [31:0]     delay_wdata;
  logic [15:0]     delay_rdata;
  logic [15:0]     delay_unused_rdata;
  logic [31:0]     delay_unused_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_sign_delay <= '0;
      tx_symbol_delay <= '0;
    end else begin
      sample_sign_delay <= {sample_sign_delay[3:0], sign_code(x_q[9], x_q == 10'd0)};
      tx_symbol_delay <= {tx_symbol_delay[3:0], t_q};
    end
  end

  assign delay_wdata = {16'd0, tx_symbol_delay[4], sample_sign_delay[4], z};

  rxdsp_sram_256x32 u_delay (
    .clk(clk),
    .p0_cs(1'b1),
    .p0_we(1'b1),
    .p0_addr(sym_index[7:0]),
    .p0_wdata(delay_wdata),
    .p0_rdata(delay_unused_port),
    .p1_cs(1'b1),
    .p1_addr(read_address),
    .p1_rdata({delay_unused_rdata, delay_rdata})
  );

  // DELAY LINE READ
  // Until index 0 comes round, a read returns a word from before the reset,
  // which is replaced by 0.

  logic [11:0]     delay_z;
  logic [1:0]      delay_sample_sign;
  logic [1:0]      delay_tx_symbol;
  logic [1:0][7:0] detector_z_history;
  logic [3:0][1:0] ahat_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_z <= 12'd0;
      delay_sample_sign <= SYM_ZERO;
      delay_tx_symbol <= SYM_ZERO;
      detector_z_history <= '0;
      ahat_history <= '0;
    end else begin
      delay_z <= delay_filled ? delay_rdata[11:0] : 12'd0;
      delay_sample_sign <= delay_filled ? delay_rdata[13:12] : SYM_ZERO;
      delay_tx_symbol <= delay_filled ? delay_rdata[15:14] : SYM_ZERO;
      detector_z_history <= {detector_z_history[0], delay_z[11:4]};
      ahat_history <= {ahat_history[2:0], rx_sym};
    end
  end

  // COEFFICIENT STORAGE

  logic [15:0] target_coef1;
  logic [15:0] target_coef2;
  // Indexed by a 5-bit branch, so the five unused slots read as 0.
  logic [15:0] pred_coef1 [32];
  logic [15:0] pred_coef2 [32];

  assign g1 = target_coef1[15:6];
  assign g2 = target_coef2[15:6];

  for (genvar b = 0; b < BRANCHES; b++) begin : gen_used
    assign p1_flat[5*b +: 5] = pred_coef1[b][15:11];
    assign p2_flat[5*b +: 5] = pred_coef2[b][15:11];
  end

  // ERROR STAGE
  // All coefficients are taken as held after edge m + 77.

  logic [1:0]         ahat0;
  logic [1:0]         ahat1;
  logic [1:0]         ahat2;
  logic [1:0]         ahat3;
  logic [1:0]         ahat4;
  logic signed [5:0]  gd1;
  logic signed [5:0]  gd2;
  logic signed [12:0] error_value;
  logic signed [9:0]  noise0;
  logic signed [9:0]  noise1;
  logic signed [9:0]  noise2;
  logic [4:0]         branch;

  assign ahat0 = rx_sym;
  assign ahat1 = ahat_history[0];
  assign ahat2 = ahat_history[1];
  assign ahat3 = ahat_history[2];
  assign ahat4 = ahat_history[3];
  assign gd1 = signed'(target_coef1[15:10]);
  assign gd2 = signed'(target_coef2[15:10]);

  assign error_value = 13'(signed'(delay_z))
                     - scale13(13'sd256, ahat0)
                     - scale13(13'(signed'(g1)), ahat1)
                     - scale13(13'(signed'(g2)), ahat2);

  assign noise0 = 10'(signed'(delay_z[11:4]))
                - scale10(10'sd16, ahat0)
                - scale10(10'(gd1), ahat1)
                - scale10(10'(gd2), ahat2);

  assign noise1 = 10'(signed'(detector_z_history[0]))
                - scale10(10'sd16, ahat1)
                - scale10(10'(gd1), ahat2)
                - scale10(10'(gd2), ahat3);

  assign noise2 = 10'(signed'(detector_z_history[1]))
                - scale10(10'sd16, ahat2)
                - scale10(10'(gd1), ahat3)
                - scale10(10'(gd2), ahat4);

  assign branch = 5'd9 * 5'(code_index(ahat0)) + 5'd3 * 5'(code_index(ahat1)) + 5'(code_index(ahat2));

  logic [1:0]        error_ef_sign;
  logic [1:0]        error_ahat1;
  logic [1:0]        error_ahat2;
  logic [1:0]        error_sample_sign;
  logic [1:0]        error_tx_symbol;
  logic              error_valid;
  logic signed [9:0] error_noise0;
  logic signed [9:0] error_noise1;
  logic signed [9:0] error_noise2;
  logic signed [4:0] error_pred1;
  logic signed [4:0] error_pred2;
  logic [4:0]        error_branch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_ef_sign <= SYM_ZERO;
      error_ahat1 <= SYM_ZERO;
      error_ahat2 <= SYM_ZERO;
      error_sample_sign <= SYM_ZERO;
      error_tx_symbol <= SYM_ZERO;
      error_valid <= 1'b0;
      error_noise0 <= 10'sd0;
      error_noise1 <= 10'sd0;
      error_noise2 <= 10'sd0;
      error_pred1 <= 5'sd0;
      error_pred2 <= 5'sd0;
      error_branch <= 5'd0;
    end else begin
      error_ef_sign <= sign_code(error_value < 0, error_value == 0);
      error_ahat1 <= ahat1;
      error_ahat2 <= ahat2;
      error_sample_sign <= delay_sample_sign;
      error_tx_symbol <= delay_tx_symbol;
      error_valid <= rx_valid;
      error_noise0 <= noise0;
      error_noise1 <= noise1;
      error_noise2 <= noise2;
      error_pred1 <= signed'(pred_coef1[branch][15:11]);
      error_pred2 <= signed'(pred_coef2[branch][15:11]);
      error_branch <= branch;
    end
  end

  // BROADCAST STAGE

  logic [1:0]         broadcast_target_direction1;
  logic [1:0]         broadcast_target_direction2;
  logic               broadcast_target_due;
  logic               broadcast_pred_due;
  logic [4:0]         broadcast_branch;
  logic signed [12:0] broadcast_product1;
  logic signed [12:0] broadcast_product2;
  logic signed [9:0]  broadcast_noise0;
  logic [1:0]         broadcast_noise1_sign;
  logic [1:0]         broadcast_noise2_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_sgn <= SYM_ZERO;
      xsgn <= SYM_ZERO;
      tsym <= SYM_ZERO;
      upd_ffe <= 1'b0;
      upd_dense <= 1'b0;
      upd_win <= 1'b0;
      upd_index <= 12'd0;
      broadcast_target_direction1 <= SYM_ZERO;
      broadcast_target_direction2 <= SYM_ZERO;
      broadcast_target_due <= 1'b0;
      broadcast_pred_due <= 1'b0;
      broadcast_branch <= 5'd0;
      broadcast_product1 <= 13'sd0;
      broadcast_product2 <= 13'sd0;
      broadcast_noise0 <= 10'sd0;
      broadcast_noise1_sign <= SYM_ZERO;
      broadcast_noise2_sign <= SYM_ZERO;
    end else begin
      err_sgn <= error_ef_sign;
      xsgn <= error_sample_sign;
      tsym <= error_tx_symbol;
      upd_ffe <= error_valid & ffe_en & decimation_due(error_index[6:0], ffe_dec);
      upd_dense <= error_valid & dense_en & decimation_due(error_index[6:0], dense_dec);
      upd_win <= error_valid & win_en & decimation_due(error_index[6:0], win_dec);
      upd_index <= error_index;
      broadcast_target_direction1 <= sign_product(error_ef_sign, error_ahat1);
      broadcast_target_direction2 <= sign_product(error_ef_sign, error_ahat2);
      broadcast_target_due <= error_valid & target_en & decimation_due(error_index[6:0], target_dec);
      broadcast_pred_due <= error_valid & pred_en & decimation_due(error_index[6:0], pred_dec);
      broadcast_branch <= error_branch;
      broadcast_product1 <= 13'(error_pred1) * 13'(error_noise1);
      broadcast_product2 <= 13'(error_pred2) * 13'(error_noise2);
      broadcast_noise0 <= error_noise0;
      broadcast_noise1_sign <= sign_code(error_noise1 < 0, error_noise1 == 0);
      broadcast_noise2_sign <= sign_code(error_noise2 < 0, error_noise2 == 0);
    end
  end

  // REGISTER PORT DECODE

  logic       pred_space;
  logic [4:0] write_branch;
  logic       write_target1;
  logic       write_target2;
  logic       write_pred1_forward;
  logic       write_pred2_forward;
  logic [1:0] write_group;
  logic [GROUPS-1:0] group_write;

  assign pred_space = cfg_addr[11:6] == ADDR_PRED[11:6] && cfg_addr[5:0] < 6'(2 * BRANCHES);
  assign write_branch = cfg_addr[5:1];
  assign write_target1 = cfg_wr && cfg_addr == ADDR_TARGET_G1;
  assign write_target2 = cfg_wr && cfg_addr == ADDR_TARGET_G2;
  assign write_pred1_forward = cfg_wr && pred_space && !cfg_addr[0] && write_branch == broadcast_branch;
  assign write_pred2_forward = cfg_wr && pred_space && cfg_addr[0] && write_branch == broadcast_branch;

  // Registers are counted G1, G2, then P1 and P2 of each branch, 16 to a gate.
  assign write_group = 2'((cfg_addr[5:0] + 6'd2) >> 4);

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group_write
    if (g == 0) begin : gen_with_target
      assign group_write[g] = write_target1 || write_target2 || (cfg_wr && pred_space && write_group == 2'(g));
    end else begin : gen_pred_only
      assign group_write[g] = cfg_wr && pred_space && write_group == 2'(g);
    end
  end

  always_comb begin
    cfg_rdata = 16'd0;
    if (cfg_addr == ADDR_TARGET_G1) begin
      cfg_rdata = target_coef1;
    end else if (cfg_addr == ADDR_TARGET_G2) begin
      cfg_rdata = target_coef2;
    end else if (pred_space) begin
      cfg_rdata = cfg_addr[0] ? pred_coef2[write_branch] : pred_coef1[write_branch];
    end
  end

  // GROUP STAGE
  // The selected predictor pair is the value after edge m + 80, so the update
  // of index m - 1 and a register write at that edge are forwarded.

  logic [1:0]         group_target_direction1;
  logic [1:0]         group_target_direction2;
  logic               group_target_due;
  logic [1:0]         group_pred_direction1;
  logic [1:0]         group_pred_direction2;
  logic               group_pred_due;
  logic [4:0]         group_branch;
  logic [15:0]        group_pred_select1;
  logic [15:0]        group_pred_select2;
  logic [GROUPS-1:0]  gate_due;
  logic signed [14:0] residual;
  logic [1:0]         residual_sign;
  logic [15:0]        pred_next1;
  logic [15:0]        pred_next2;
  logic [15:0]        pred_forward1;
  logic [15:0]        pred_forward2;
  logic [1:0]         broadcast_branch_group;

  assign residual = 15'(broadcast_noise0) * 15'sd16 - 15'(broadcast_product1) - 15'(broadcast_product2);
  assign residual_sign = sign_code(residual < 0, residual == 0);

  assign pred_next1 = saturate_add(group_pred_select1, step_delta(group_pred_direction1, pred_step));
  assign pred_next2 = saturate_add(group_pred_select2, step_delta(group_pred_direction2, pred_step));

  always_comb begin
    if (write_pred1_forward) begin
      pred_forward1 = cfg_wdata;
    end else if (group_pred_due && group_branch == broadcast_branch) begin
      pred_forward1 = pred_next1;
    end else begin
      pred_forward1 = pred_coef1[broadcast_branch];
    end
  end

  always_comb begin
    if (write_pred2_forward) begin
      pred_forward2 = cfg_wdata;
    end else if (group_pred_due && group_branch == broadcast_branch) begin
      pred_forward2 = pred_next2;
    end else begin
      pred_forward2 = pred_coef2[broadcast_branch];
    end
  end

  assign broadcast_branch_group = 2'((6'd2 * 6'(broadcast_branch) + 6'd2) >> 4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_target_direction1 <= SYM_ZERO;
      group_target_direction2 <= SYM_ZERO;
      group_target_due <= 1'b0;
      group_pred_direction1 <= SYM_ZERO;
      group_pred_direction2 <= SYM_ZERO;
      group_pred_due <= 1'b0;
      group_branch <= 5'd0;
      group_pred_select1 <= 16'd0;
      group_pred_select2 <= 16'd0;
      gate_due <= '0;
    end else begin
      group_target_direction1 <= broadcast_target_direction1;
      group_target_direction2 <= broadcast_target_direction2;
      group_target_due <= broadcast_target_due;
      group_pred_direction1 <= sign_product(residual_sign, broadcast_noise1_sign);
      group_pred_direction2 <= sign_product(residual_sign, broadcast_noise2_sign);
      group_pred_due <= broadcast_pred_due;
      group_branch <= broadcast_branch;
      group_pred_select1 <= pred_forward1;
      group_pred_select2 <= pred_forward2;
      for (int g = 0; g < GROUPS; g++) begin
        gate_due[g] <= (g == 0 && broadcast_target_due) || (broadcast_pred_due && broadcast_branch_group == 2'(g));
      end
    end
  end

  // CLOCK GATES
  // Each gate is also open while reset is asserted, so that the registers behind it see a clock
  // edge in reset, which two-state simulation needs when the reset input starts low.

  logic [GROUPS-1:0] group_clock;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_gate
    rxdsp_clock_gate u_gate (
      .clk(clk),
      .enable(gate_due[g] || group_write[g] || !rst_n),
      .test_enable(scan_en),
      .gclk(group_clock[g])
    );
  end

  // TARGET UPDATE

  always_ff @(posedge group_clock[0] or negedge rst_n) begin
    if (!rst_n) begin
      target_coef1 <= 16'd0;
      target_coef2 <= 16'd0;
    end else begin
      if (write_target1) begin
        target_coef1 <= cfg_wdata;
      end else if (group_target_due) begin
        target_coef1 <= saturate_add(target_coef1, step_delta(group_target_direction1, target_step));
      end
      if (write_target2) begin
        target_coef2 <= cfg_wdata;
      end else if (group_target_due) begin
        target_coef2 <= saturate_add(target_coef2, step_delta(group_target_direction2, target_step));
      end
    end
  end

  // PREDICTOR UPDATE

  for (genvar b = 0; b < BRANCHES; b++) begin : gen_pred
    localparam int GROUP = (2 * b + 2) / 16;

    logic [15:0] coef1;
    logic [15:0] coef2;
    logic        write1;
    logic        write2;
    logic        update;

    assign write1 = cfg_wr && pred_space && !cfg_addr[0] && write_branch == 5'(b);
    assign write2 = cfg_wr && pred_space && cfg_addr[0] && write_branch == 5'(b);
    assign update = group_pred_due && group_branch == 5'(b);

    always_ff @(posedge group_clock[GROUP] or negedge rst_n) begin
      if (!rst_n) begin
        coef1 <= 16'd0;
        coef2 <= 16'd0;
      end else begin
        if (write1) begin
          coef1 <= cfg_wdata;
        end else if (update) begin
          coef1 <= pred_next1;
        end
        if (write2) begin
          coef2 <= cfg_wdata;
        end else if (update) begin
          coef2 <= pred_next2;
        end
      end
    end

    assign pred_coef1[b] = coef1;
    assign pred_coef2[b] = coef2;
  end

  for (genvar b = BRANCHES; b < 32; b++) begin : gen_unused_slot
    assign pred_coef1[b] = 16'd0;
    assign pred_coef2[b] = 16'd0;
  end

endmodule
