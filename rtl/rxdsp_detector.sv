// Nine-state noise-predictive Viterbi detector up to the aligned survivor decisions.
module rxdsp_detector
  import rxdsp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [Z_WIDTH-1:0]          z,
  input  logic [TARGET_USED-1:0]      g1,
  input  logic [TARGET_USED-1:0]      g2,
  input  logic [27*PRED_USED-1:0]     p1_flat,
  input  logic [27*PRED_USED-1:0]     p2_flat,
  output logic [17:0]                 surv_dec,
  output logic [3:0]                  best_state,
  output logic [1:0]                  best_dec
);

  // REDUCED PRECISION INPUTS

  logic signed [7:0] zd_now;
  logic signed [7:0] zd_last;
  logic signed [7:0] zd_before;
  logic signed [5:0] gd1;
  logic signed [5:0] gd2;

  assign zd_now = z[Z_WIDTH-1:4];
  assign gd1 = g1[TARGET_USED-1:4];
  assign gd2 = g2[TARGET_USED-1:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zd_last <= '0;
      zd_before <= '0;
    end else begin
      zd_last <= zd_now;
      zd_before <= zd_last;
    end
  end

  // START OF THE TRELLIS

  // The trellis starts at time 0 with all path metrics 0. Metrics of earlier times are forced
  // to 0, so that the add-compare-select keeps its reset state until then.
  localparam logic [3:0] METRIC_EDGE = 4'd8;   // metrics of time n registered at edge n + 8

  logic [3:0] start_count;
  logic before_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      start_count <= '0;
    else if (before_start)
      start_count <= start_count + 4'd1;
  end

  assign before_start = (start_count != METRIC_EDGE);

  // BRANCH METRICS

  logic [26:0][2:0][11:0] metric;
  logic [8:0][1:0] decision;
  logic [8:0][15:0] path_metric;

  for (genvar branch = 0; branch < 27; branch++) begin : g_branch
    rxdsp_detector_branch #(
      .BRANCH(branch)
    ) u_branch (
      .clk,
      .rst_n,
      .zd_now,
      .zd_last,
      .zd_before,
      .gd1,
      .gd2,
      .p1(p1_flat[PRED_USED*branch +: PRED_USED]),
      .p2(p2_flat[PRED_USED*branch +: PRED_USED]),
      .decision,
      .before_start,
      .metric(metric[branch])
    );
  end

  // ADD-COMPARE-SELECT

  rxdsp_detector_acs u_acs (
    .clk,
    .rst_n,
    .metric,
    .decision,
    .path_metric
  );

  // BEST STATE

  rxdsp_detector_best u_best (
    .clk,
    .rst_n,
    .path_metric,
    .decision,
    .surv_dec,
    .best_state,
    .best_dec
  );

endmodule
