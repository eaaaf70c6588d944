// Sum node that takes both echo estimates off the FFE output and saturates the result to z.
module rxdsp_sum
  import rxdsp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic signed [Y_WIDTH-1:0]  y,
  input  logic signed [ED_WIDTH-1:0] ed,
  input  logic signed [EW_WIDTH-1:0] ew0,
  input  logic signed [EW_WIDTH-1:0] ew1,
  input  logic signed [EW_WIDTH-1:0] ew2,
  input  logic signed [EW_WIDTH-1:0] ew3,
  output logic signed [Z_WIDTH-1:0]  z
);

  localparam int WINDOW_SUM_WIDTH = EW_WIDTH + 2;
  localparam int DIFFERENCE_WIDTH = ED_WIDTH + 1;
  localparam logic signed [Z_WIDTH-1:0] Z_HIGH = {1'b0, {(Z_WIDTH-1){1'b1}}};
  localparam logic signed [Z_WIDTH-1:0] Z_LOW = {1'b1, {(Z_WIDTH-1){1'b0}}};

  // FIRST STAGE
  logic signed [DIFFERENCE_WIDTH-1:0] difference;
  logic signed [WINDOW_SUM_WIDTH-1:0] window_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
      window_sum <= '0;
    end else begin
      difference <= DIFFERENCE_WIDTH'(y) - DIFFERENCE_WIDTH'(ed);
      window_sum <= WINDOW_SUM_WIDTH'(ew0) + WINDOW_SUM_WIDTH'(ew1)
                  + WINDOW_SUM_WIDTH'(ew2) + WINDOW_SUM_WIDTH'(ew3);
    end
  end

  // SECOND STAGE
  logic signed [DIFFERENCE_WIDTH:0] residual;

  assign residual = (DIFFERENCE_WIDTH+1)'(difference) - (DIFFERENCE_WIDTH+1)'(window_sum);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      z <= '0;
    else if (residual > (DIFFERENCE_WIDTH+1)'(Z_HIGH))
      z <= Z_HIGH;
    else if (residual < (DIFFERENCE_WIDTH+1)'(Z_LOW))
      z <= Z_LOW;
    else
      z <= residual[Z_WIDTH-1:0];
  end

endmodule
