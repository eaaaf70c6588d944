// Add-compare-select of the nine trellis states.
module rxdsp_detector_acs
  import rxdsp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [26:0][2:0][11:0] metric,        // [branch][c(a(n-3))]
  output logic [8:0][1:0]        decision,      // code of the kept a(n-2)
  output logic [8:0][15:0]       path_metric
);

  // Path metrics wrap, so A is the smaller when (A - B) mod 2^16 has its top bit set.
  function automatic logic below(input logic [15:0] left, input logic [15:0] right);
    return (left - right) >= 16'h8000;
  endfunction

  logic [8:0][1:0] decision_next;
  logic [8:0][15:0] path_metric_next;

  for (genvar state = 0; state < 9; state++) begin : g_state
    localparam int NEWEST = state / 3;
    localparam int OLDER = state % 3;

    logic [2:0][15:0] candidate;   // by c(a(n-2))

    // SELECT AND ADD
    for (genvar oldest = 0; oldest < 3; oldest++) begin : g_candidate
      localparam int START = 3 * OLDER + oldest;
      localparam int BRANCH = 9 * NEWEST + START;

      logic [11:0] branch_metric;

      always_comb begin
        case (decision[START])
          SYM_POS: branch_metric = metric[BRANCH][1];
          SYM_NEG: branch_metric = metric[BRANCH][2];
          default: branch_metric = metric[BRANCH][0];
        endcase
      end

      assign candidate[oldest] = path_metric[START] + 16'(branch_metric);
    end

    // COMPARE AND SELECT
    logic one_below_zero;
    logic two_below_zero;
    logic two_below_one;

    assign one_below_zero = below(candidate[1], candidate[0]);
    assign two_below_zero = below(candidate[2], candidate[0]);
    assign two_below_one = below(candidate[2], candidate[1]);

    // ties go to a(n-2) = 0, then +1, then -1
    always_comb begin
      if (!one_below_zero && !two_below_zero) begin
        decision_next[state] = SYM_ZERO;
        path_metric_next[state] = candidate[0];
      end else if (one_below_zero && !two_below_one) begin
        decision_next[state] = SYM_POS;
        path_metric_next[state] = candidate[1];
      end else begin
        decision_next[state] = SYM_NEG;
        path_metric_next[state] = candidate[2];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision <= '0;
      path_metric <= '0;
    end else begin
      decision <= decision_next;
      path_metric <= path_metric_next;
    end
  end

endmodule
