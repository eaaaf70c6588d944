// Metric precompute of one trellis branch, one metric per a(n-3) hypothesis.
module rxdsp_detector_branch
  import rxdsp_pkg::*;
#(
  parameter int BRANCH = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic signed [7:0]      zd_now,       // zd(n)
  input  logic signed [7:0]      zd_last,      // zd(n-1)
  input  logic signed [7:0]      zd_before,    // zd(n-2)
  input  logic signed [5:0]      gd1,
  input  logic signed [5:0]      gd2,
  input  logic signed [4:0]      p1,
  input  logic signed [4:0]      p2,
  input  logic [8:0][1:0]        decision,     // d(n-2) while stage 3 works on time n
  input  logic                   before_start, // stage 3 works on a time before 0
  output logic [2:0][11:0]       metric        // indexed by c(a(n-3))
);

  // value times symbol 0, +1 or -1
  function automatic logic signed [14:0] times_symbol(input logic signed [14:0] value, input int index);
    case (index)
      1: return value;
      2: return -value;
      default: return 15'sd0;
    endcase
  endfunction

  localparam int C0 = BRANCH / 9;         // c(a(n))
  localparam int C1 = (BRANCH / 3) % 3;   // c(a(n-1))
  localparam int C2 = BRANCH % 3;         // c(a(n-2))

  // STAGE 1: DECISION-FREE PART AND THE TWO WEIGHTS

  // errors less their a(n-3) and a(n-4) terms
  logic signed [8:0] error_now;
  logic signed [8:0] error_last;
  logic signed [8:0] error_before;

  assign error_now = 9'(15'(zd_now) - times_symbol(15'sd16, C0) - times_symbol(15'(gd1), C1)
                        - times_symbol(15'(gd2), C2));
  assign error_last = 9'(15'(zd_last) - times_symbol(15'sd16, C1) - times_symbol(15'(gd1), C2));
  assign error_before = 9'(15'(zd_before) - times_symbol(15'sd16, C2));

  // r = base + slope3 a(n-3) + slope4 a(n-4), with slope4 = p2 gd2
  logic signed [14:0] base_next;
  logic signed [11:0] slope3_next;
  logic signed [10:0] slope4_next;

  assign base_next = (15'(error_now) <<< 4) - 15'(p1) * 15'(error_last) - 15'(p2) * 15'(error_before);
  assign slope3_next = 12'(p1) * 12'(gd2) + 12'(p2) * 12'(gd1);
  assign slope4_next = 11'(p2) * 11'(gd2);

  logic signed [14:0] base;
  logic signed [11:0] slope3;
  logic signed [10:0] slope4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
      slope3 <= '0;
      slope4 <= '0;
    end else begin
      base <= base_next;
      slope3 <= slope3_next;
      slope4 <= slope4_next;
    end
  end

  // STAGE 2: X FOR EACH a(n-3)

  // |slope4| <= 512, so |X| >= 1024 clamps the metric whatever a(n-4) is. Any other X fits
  // 11 bits and its r fits 12.
  logic [2:0][10:0] near_next;
  logic [2:0] far_next;

  for (genvar i3 = 0; i3 < 3; i3++) begin : g_partial
    logic signed [14:0] partial;

    assign partial = base + times_symbol(15'(slope3), i3);
    assign far_next[i3] = (partial[14:10] != {5{partial[10]}});
    assign near_next[i3] = partial[10:0];
  end

  logic [2:0][10:0] near;
  logic [2:0] far;
  logic signed [10:0] weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near <= '0;
      far <= '0;
      weight <= '0;
    end else begin
      near <= near_next;
      far <= far_next;
      weight <= slope4;
    end
  end

  // STAGE 3: a(n-4) FROM THE PREDECESSOR, CLAMP AND SQUARE

  logic [2:0][11:0] metric_next;

  for (genvar i3 = 0; i3 < 3; i3++) begin : g_select
    localparam int PREDECESSOR = 3 * C2 + i3;

    logic signed [11:0] residual;
    logic [7:0] folded;
    logic round_up;
    logic [5:0] truncated;
    logic [5:0] level;

    // add slope4 a(n-4)
    always_comb begin
      case (decision[PREDECESSOR])
        SYM_POS: residual = 12'($signed(near[i3])) + 12'(weight);
        SYM_NEG: residual = 12'($signed(near[i3])) - 12'(weight);
        default: residual = 12'($signed(near[i3]));
      endcase
    end

    // |r| >>> 3 is taken as the ones' complement plus the carry of the missing 1 into bit 3.
    assign folded = residual[10:3] ^ {8{residual[11]}};
    assign round_up = residual[11] && (residual[2:0] == 3'd0);
    assign truncated = folded[5:0];

    // clamp at 63, zero before time 0
    always_comb begin
      if (before_start)
        level = 6'd0;
      else if (far[i3] || folded[7:6] != 2'd0 || (round_up && truncated == 6'd63))
        level = 6'd63;
      else
        level = truncated + 6'(round_up);
    end

    assign metric_next[i3] = 12'(level) * 12'(level);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      metric <= '0;
    else
      metric <= metric_next;
  end

endmodule
