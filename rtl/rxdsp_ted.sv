// Mueller-Muller timing-error estimate formed against the detector target.
module rxdsp_ted
  import rxdsp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [11:0]          z,
  input  logic [3:0]           best_state,
  input  logic [1:0]           best_dec,
  input  logic [9:0]           g1,
  input  logic [9:0]           g2,
  output logic [TED_WIDTH-1:0] ted_err,
  output logic                 ted_valid
);

  localparam int Z_DELAY = 7;           // z(n) after edge n + 5 is needed after edge n + 12
  localparam int FIRST_VALID_EDGE = 15; // n = 1

  function automatic logic signed [11:0] scale(input logic signed [11:0] value, input logic [1:0] code);
    return code[0] ? (code[1] ? -value : value) : 12'sd0;
  endfunction

  // STATE DECODE
  // State s = 3 c(a) + c(a1) with c(0) = 0, c(+1) = 1, c(-1) = 2.

  logic [1:0] state_a;
  logic [1:0] state_a1;

  always_comb begin
    case (best_state)
      4'd0: {state_a, state_a1} = {SYM_ZERO, SYM_ZERO};
      4'd1: {state_a, state_a1} = {SYM_ZERO, SYM_POS};
      4'd2: {state_a, state_a1} = {SYM_ZERO, SYM_NEG};
      4'd3: {state_a, state_a1} = {SYM_POS, SYM_ZERO};
      4'd4: {state_a, state_a1} = {SYM_POS, SYM_POS};
      4'd5: {state_a, state_a1} = {SYM_POS, SYM_NEG};
      4'd6: {state_a, state_a1} = {SYM_NEG, SYM_ZERO};
      4'd7: {state_a, state_a1} = {SYM_NEG, SYM_POS};
      4'd8: {state_a, state_a1} = {SYM_NEG, SYM_NEG};
      default: {state_a, state_a1} = {SYM_ZERO, SYM_ZERO};
    endcase
  end

  // TARGET RESPONSE

  logic signed [11:0] target_value;

  assign target_value = scale(12'sd256, state_a)
                      + scale(12'(signed'(g1)), state_a1)
                      + scale(12'(signed'(g2)), best_dec);

  // ALIGNMENT

  logic [Z_DELAY-1:0][11:0] z_delay;
  logic signed [11:0]       z_now;
  logic signed [11:0]       z_last;
  logic signed [11:0]       target_now;
  logic signed [11:0]       target_last;
  logic [3:0]               edge_count;

  assign z_now = signed'(z_delay[Z_DELAY-1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_delay <= '0;
      z_last <= 12'sd0;
      target_now <= 12'sd0;
      target_last <= 12'sd0;
      edge_count <= 4'd0;
    end else begin
      z_delay <= {z_delay[Z_DELAY-2:0], z};
      z_last <= z_now;
      target_now <= target_value;
      target_last <= target_now;
      if (edge_count != 4'(FIRST_VALID_EDGE)) begin
        edge_count <= edge_count + 4'd1;
      end
    end
  end

  // PRODUCTS
  // Each product is split on the target's upper and lower six bits to keep
  // the multipliers within one cycle.

  logic signed [17:0] cross_high;
  logic signed [17:0] cross_low;
  logic signed [17:0] direct_high;
  logic signed [17:0] direct_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_high <= 18'sd0;
      cross_low <= 18'sd0;
      direct_high <= 18'sd0;
      direct_low <= 18'sd0;
    end else begin
      cross_high <= 18'(z_now) * 18'(signed'(target_last[11:6]));
      cross_low <= 18'(z_now) * 18'(signed'({1'b0, target_last[5:0]}));
      direct_high <= 18'(z_last) * 18'(signed'(target_now[11:6]));
      direct_low <= 18'(z_last) * 18'(signed'({1'b0, target_now[5:0]}));
    end
  end

  // ESTIMATE

  logic signed [24:0] difference;
  logic signed [16:0] shifted;
  logic signed [11:0] saturated;

  assign difference = (25'(cross_high) <<< 6) + 25'(cross_low) - (25'(direct_high) <<< 6) - 25'(direct_low);
  assign shifted = 17'(difference >>> 8);

  always_comb begin
    if (shifted > 17'sd2047) begin
      saturated = 12'sd2047;
    end else if (shifted < -17'sd2048) begin
      saturated = -12'sd2048;
    end else begin
      saturated = 12'(shifted);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ted_err <= 12'd0;
      ted_valid <= 1'b0;
    end else begin
      ted_valid <= edge_count == 4'(FIRST_VALID_EDGE);
      ted_err <= (edge_count == 4'(FIRST_VALID_EDGE)) ? saturated : 12'd0;
    end
  end

endmodule
