// Sixteen-tap feed-forward equalizer on the ADC sample, with sign-sign LMS on its taps.
module rxdsp_ffe
  import rxdsp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [X_WIDTH-1:0]         adc_data,
  output logic [X_WIDTH-1:0]         x_q,
  output logic signed [Y_WIDTH-1:0]  y,

  input  logic [11:0]                cfg_addr,
  input  logic [15:0]                cfg_wdata,
  input  logic                       cfg_wr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                       cfg_rd,    // reads are combinational, so the strobe is not needed
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]                cfg_rdata,

  input  logic [3:0]                 ffe_step,
  input  logic [1:0]                 err_sgn,
  input  logic [1:0]                 xsgn,
  input  logic                       upd_ffe
);

  localparam int TAPS = 16;
  localparam int PRODUCT_WIDTH = FFE_USED + X_WIDTH;
  localparam int PAIR_WIDTH = PRODUCT_WIDTH + 1;
  localparam int HALF_WIDTH = PRODUCT_WIDTH + 3;
  localparam int TOTAL_WIDTH = PRODUCT_WIDTH + 4;

  // SAMPLE LINE
  logic signed [X_WIDTH-1:0] sample [TAPS];    // x(k-i) after edge k

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < TAPS; i++)
        sample[i] <= '0;
    end else begin
      sample[0] <= adc_data;
      for (int i = 1; i < TAPS; i++)
        sample[i] <= sample[i-1];
    end
  end

  assign x_q = sample[0];

  // UPDATE BROADCAST
  logic [1:0] err_q;
  logic       update_q;
  logic [1:0] xsgn_line [TAPS];                 // sgn(x(m-i)) after edge m+80

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_q <= '0;
      update_q <= 1'b0;
      for (int i = 0; i < TAPS; i++)
        xsgn_line[i] <= '0;
    end else begin
      err_q <= err_sgn;
      update_q <= upd_ffe;
      xsgn_line[0] <= xsgn;
      for (int i = 1; i < TAPS; i++)
        xsgn_line[i] <= xsgn_line[i-1];
    end
  end

  // REGISTER ACCESS
  logic group_selected;
  logic group_write;

  assign group_selected = cfg_addr[11:4] == ADDR_FFE_TAP[11:4];
  assign group_write = cfg_wr && group_selected;

  // CLOCK GATE
  // The gate is also open while reset is asserted. The registers behind it then see a clock
  // edge in reset, which two-state simulation needs when the reset input starts low.
  logic gclk;

  rxdsp_clock_gate u_gate (
    .clk         (clk),
    .enable      (update_q || group_write || !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // TAP UPDATE
  // The step is a single bit, so the update is an up/down count from that bit: the carry
  // ripples up through ones (or borrows through zeros) and flips what it passes.
  function automatic logic [COEF_WIDTH-1:0] lms_step(
    input logic [COEF_WIDTH-1:0] value,
    input logic [COEF_WIDTH-1:0] step,
    input logic                  apply,
    input logic                  down
  );
    logic [COEF_WIDTH-1:0] propagate;
    logic [COEF_WIDTH-1:0] carry;
    propagate = value ^ {COEF_WIDTH{down}};
    carry[0] = apply && step[0];
    for (int b = 1; b < COEF_WIDTH; b++)
      carry[b] = (apply && step[b]) || (carry[b-1] && propagate[b-1]);
    if (carry[COEF_WIDTH-1] && !propagate[COEF_WIDTH-1])
      return {down, {(COEF_WIDTH-1){!down}}};
    return value ^ carry;
  endfunction

  logic [COEF_WIDTH-1:0] coef [TAPS];
  logic [COEF_WIDTH-1:0] step_bit;

  assign step_bit = COEF_WIDTH'(1) << ffe_step;

  // The FFE step is subtracted, so a tap moves down when the error and the sample sign agree.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < TAPS; i++)
        coef[i] <= (i == FFE_MAIN_TAP) ? FFE_MAIN_RESET : '0;
    end else begin
      for (int i = 0; i < TAPS; i++) begin
        if (group_write && cfg_addr[3:0] == 4'(i))
          coef[i] <= cfg_wdata;
        else if (i != FFE_HELD_TAP)
          coef[i] <= lms_step(coef[i], step_bit, update_q && err_q[0] && xsgn_line[i][0],
                              !(err_q[1] ^ xsgn_line[i][1]));
      end
    end
  end

  assign cfg_rdata = group_selected ? coef[cfg_addr[3:0]] : '0;

  // PRODUCTS AND PAIR SUMS
  logic signed [FFE_USED-1:0]      used [TAPS];
  logic signed [PRODUCT_WIDTH-1:0] product [TAPS];
  logic signed [PAIR_WIDTH-1:0]    pair [TAPS/2];

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      used[i] = coef[i][COEF_WIDTH-1 -: FFE_USED];
      product[i] = used[i] * sample[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < TAPS/2; p++)
        pair[p] <= '0;
    end else begin
      for (int p = 0; p < TAPS/2; p++)
        pair[p] <= PAIR_WIDTH'(product[2*p]) + PAIR_WIDTH'(product[2*p+1]);
    end
  end

  // HALF SUMS
  logic signed [HALF_WIDTH-1:0] half [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half[0] <= '0;
      half[1] <= '0;
    end else begin
      for (int h = 0; h < 2; h++)
        half[h] <= HALF_WIDTH'(pair[4*h]) + HALF_WIDTH'(pair[4*h+1])
                 + HALF_WIDTH'(pair[4*h+2]) + HALF_WIDTH'(pair[4*h+3]);
    end
  end

  // FINAL SUM AND SCALE
  logic signed [TOTAL_WIDTH-1:0] total;

  assign total = TOTAL_WIDTH'(half[0]) + TOTAL_WIDTH'(half[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      y <= '0;
    else
      y <= Y_WIDTH'(total >>> 8);
  end

endmodule
