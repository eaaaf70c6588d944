// Dense echo canceller on the transmit symbols, with a three-stage adder tree.
module rxdsp_echo_dense
  import rxdsp_pkg::*;
#(
  parameter int DENSE_TAPS = 128
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [1:0]                 tx_sym,
  output logic [1:0]                 t_q,
  output logic signed [ED_WIDTH-1:0] ed,

  input  logic [11:0]                cfg_addr,
  input  logic [15:0]                cfg_wdata,
  input  logic                       cfg_wr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                       cfg_rd,    // reads are combinational, so the strobe is not needed
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]                cfg_rdata,

  input  logic [3:0]                 dense_step,
  input  logic [1:0]                 err_sgn,
  input  logic [1:0]                 tsym,
  input  logic                       upd_dense
);

  localparam int GROUPS = DENSE_TAPS / 16;
  localparam int QUADS = (GROUPS + 3) / 4;

  // SYMBOL LINES
  logic [2*DENSE_TAPS-1:0] symbols;          // t(k-j) after edge k at [2j+1:2j]
  logic [2*DENSE_TAPS-1:0] update_symbols;   // t(m-j) after edge m+80

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbols <= '0;
      update_symbols <= '0;
    end else begin
      symbols <= {symbols[2*DENSE_TAPS-3:0], pam3_clean(tx_sym)};
      update_symbols <= {update_symbols[2*DENSE_TAPS-3:0], tsym};
    end
  end

  assign t_q = symbols[1:0];

  // STEP SIZE
  logic [COEF_WIDTH-1:0] step_bit;

  assign step_bit = COEF_WIDTH'(1) << dense_step;

  // TAP GROUPS
  logic [15:0]        group_read [GROUPS];
  logic signed [16:0] partial [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    rxdsp_echo_dense_group #(
      .GROUP (g)
    ) u_group (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .symbols        (symbols[32*g +: 32]),
      .update_symbols (update_symbols[32*g +: 32]),
      .err_sgn        (err_sgn),
      .upd_dense      (upd_dense),
      .step_bit       (step_bit),
      .cfg_addr       (cfg_addr),
      .cfg_wdata      (cfg_wdata),
      .cfg_wr         (cfg_wr),
      .read_data      (group_read[g]),
      .partial        (partial[g])
    );
  end

  always_comb begin
    cfg_rdata = '0;
    for (int g = 0; g < GROUPS; g++)
      cfg_rdata = cfg_rdata | group_read[g];
  end

  // SECOND ADDER STAGE
  logic signed [18:0] quad [QUADS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < QUADS; q++)
        quad[q] <= '0;
    end else begin
      for (int q = 0; q < QUADS; q++) begin
        logic signed [18:0] sum;
        sum = '0;
        for (int g = 4*q; g < 4*q+4 && g < GROUPS; g++)
          sum = sum + 19'(partial[g]);
        quad[q] <= sum;
      end
    end
  end

  // FINAL ADDER STAGE
  logic signed [ED_WIDTH-1:0] total;

  always_comb begin
    total = '0;
    for (int q = 0; q < QUADS; q++)
      total = total + ED_WIDTH'(quad[q]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ed <= '0;
    else
      ed <= total;
  end

endmodule
