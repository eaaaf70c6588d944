// Two-stage search for the state of smallest path metric, with the decisions kept aligned.
module rxdsp_detector_best
  import rxdsp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [8:0][15:0]  path_metric,
  input  logic [8:0][1:0]   decision,
  output logic [17:0]       surv_dec,
  output logic [3:0]        best_state,
  output logic [1:0]        best_dec
);

  // The nine path metrics never spread by 2^13 or more, so 14 bits order them exactly.
  localparam int ORDER_WIDTH = 14;

  localparam logic [ORDER_WIDTH-1:0] HALF_RANGE = ORDER_WIDTH'(1 << (ORDER_WIDTH - 1));

  function automatic logic below(input logic [ORDER_WIDTH-1:0] left, input logic [ORDER_WIDTH-1:0] right);
    return (left - right) >= HALF_RANGE;
  endfunction

  // smallest of three, lowest position on a tie
  function automatic logic [1:0] smallest(input logic [2:0][ORDER_WIDTH-1:0] value);
    if (!below(value[1], value[0]) && !below(value[2], value[0]))
      return 2'd0;
    if (!below(value[2], value[1]))
      return 2'd1;
    return 2'd2;
  endfunction

  // STAGE 1: BEST OF EACH GROUP OF THREE

  logic [2:0][ORDER_WIDTH-1:0] group_metric_next;
  logic [2:0][1:0] group_position_next;

  for (genvar group = 0; group < 3; group++) begin : g_group
    logic [2:0][ORDER_WIDTH-1:0] member;

    for (genvar i = 0; i < 3; i++) begin : g_member
      assign member[i] = path_metric[3 * group + i][ORDER_WIDTH-1:0];
    end

    assign group_position_next[group] = smallest(member);

    assign group_metric_next[group] = member[group_position_next[group]];
  end

  logic [2:0][ORDER_WIDTH-1:0] group_metric;
  logic [2:0][1:0] group_position;
  logic [8:0][1:0] decision_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_metric <= '0;
      group_position <= '0;
      decision_delay <= '0;
    end else begin
      group_metric <= group_metric_next;
      group_position <= group_position_next;
      decision_delay <= decision;
    end
  end

  // STAGE 2: BEST GROUP

  logic [1:0] winner;
  logic [1:0] position;
  logic [3:0] best_next;
  logic [1:0] best_dec_next;

  assign winner = smallest(group_metric);

  assign position = group_position[winner];

  always_comb begin
    best_next = 4'd0;
    best_dec_next = SYM_ZERO;
    for (int state = 0; state < 9; state++) begin
      if (winner == 2'(state / 3) && position == 2'(state % 3)) begin
        best_next = 4'(state);
        best_dec_next = decision_delay[state];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      surv_dec <= '0;
      best_state <= '0;
      best_dec <= '0;
    end else begin
      surv_dec <= decision_delay;
      best_state <= best_next;
      best_dec <= best_dec_next;
    end
  end

endmodule
