// Sixteen dense echo taps behind one clock gate, with their LMS step and first adder stage.
module rxdsp_echo_dense_group
  import rxdsp_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic [31:0]              symbols,          // t(k-16*GROUP-i) after edge k at [2i+1:2i]
  input  logic [31:0]              update_symbols,   // t(m-16*GROUP-i) after edge m+80
  input  logic [1:0]               err_sgn,
  input  logic                     upd_dense,
  input  logic [COEF_WIDTH-1:0]    step_bit,         // one-hot, 2^dense_step

  input  logic [11:0]              cfg_addr,
  input  logic [15:0]              cfg_wdata,
  input  logic                     cfg_wr,
  output logic [15:0]              read_data,

  output logic signed [16:0]       partial          // sum of the sixteen terms, after edge k+1
);

  localparam int TAPS = 16;
  localparam logic [7:0] GROUP_ADDR = 8'(ADDR_DENSE_TAP[11:4] + GROUP);

  // UPDATE BROADCAST
  logic [1:0] err_q;
  logic       update_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_q <= '0;
      update_q <= 1'b0;
    end else begin
      err_q <= err_sgn;
      update_q <= upd_dense;
    end
  end

  // REGISTER ACCESS
  logic group_selected;
  logic group_write;

  assign group_selected = cfg_addr[11:4] == GROUP_ADDR;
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

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < TAPS; i++)
        coef[i] <= '0;
    end else begin
      for (int i = 0; i < TAPS; i++) begin
        if (group_write && cfg_addr[3:0] == 4'(i))
          coef[i] <= cfg_wdata;
        else
          coef[i] <= lms_step(coef[i], step_bit, update_q && err_q[0] && update_symbols[2*i],
                              err_q[1] ^ update_symbols[2*i+1]);
      end
    end
  end

  assign read_data = group_selected ? coef[cfg_addr[3:0]] : '0;

  // FIRST ADDER STAGE
  // A negative term is summed as its ones' complement, and the count of negative terms is
  // added once at the end, so that every term stays 12 bits wide.
  logic signed [16:0] term_sum;
  logic [4:0]         negative_count;

  always_comb begin
    term_sum = '0;
    negative_count = '0;
    for (int i = 0; i < TAPS; i++) begin
      logic                        negative;
      logic signed [ECHO_USED-1:0] term;
      negative = symbols[2*i] && symbols[2*i+1];
      term = (coef[i][COEF_WIDTH-1 -: ECHO_USED] ^ {ECHO_USED{negative}}) & {ECHO_USED{symbols[2*i]}};
      term_sum = term_sum + 17'(term);
      negative_count = negative_count + 5'(negative);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      partial <= '0;
    else
      partial <= term_sum + 17'(negative_count);
  end

endmodule
