`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int PATTERN = 256;
  localparam real PERIOD = 40.0;

  logic clk = 0;
  logic test_mode = 1;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;
  wire  [1:0] rx_sym;
  wire  [11:0] ted_err;
  wire  [15:0] reg_rdata;
  wire  rx_valid, ted_valid, reg_ack;

  // Both domains shift on one test clock; the lockup latches keep the crossing in order.
  rxdsp dut (
    .clk_sym(clk), .rst_sym_n(1'b1), .adc_data(10'd0), .tx_sym(2'd0),
    .rx_sym, .rx_valid, .ted_err, .ted_valid,
    .clk_reg(clk), .rst_reg_n(1'b1), .reg_req(1'b0), .reg_wr(1'b0), .reg_addr(12'd0), .reg_wdata(16'd0),
    .reg_ack, .reg_rdata,
    .test_mode, .scan_en, .scan_in, .scan_out
  );

  always #(PERIOD / 2) clk = ~clk;

  string lengths, inversions;
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;
  bit pattern [CHAINS][$];
  int errors = 0;

  initial begin
    // CHAIN LENGTHS
    if (!$value$plusargs("scan_lengths=%s", lengths) || !$value$plusargs("scan_inverted=%s", inversions) ||
        $sscanf(lengths, "%d,%d,%d,%d,%d,%d,%d,%d", length[0], length[1], length[2], length[3],
                length[4], length[5], length[6], length[7]) != CHAINS || inversions.len() != CHAINS)
      $fatal(1, "no chain lengths: +scan_lengths=%s +scan_inverted=%s", lengths, inversions);
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 1) $fatal(1, "chain %0d has %0d flops", c, length[c]);
      inverted[c] = inversions[c] == "1";
      longest = length[c] > longest ? length[c] : longest;
    end

    // SHIFT
    // Bit t enters at edge t and reaches scan_out after edge t + length - 1. Before that the chain
    // still shows its unknown start.
    for (int t = 0; t < longest + PATTERN; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (t < length[c]) begin
          if (scan_out[c] !== 1'bx) begin
            if (errors++ < 20) $display("chain %0d: known value %b at cycle %0d, before the first bit", c, scan_out[c], t);
          end
        end else if (t < length[c] + PATTERN) begin
          if (scan_out[c] !== (pattern[c][t - length[c]] ^ inverted[c])) begin
            if (errors++ < 20)
              $display("chain %0d: %b at cycle %0d, bit %0d was %b", c, scan_out[c], t, t - length[c], pattern[c][t - length[c]]);
          end
        end
        pattern[c].push_back($urandom_range(1));
        scan_in[c] = pattern[c][t];
      end
    end

    for (int c = 0; c < CHAINS; c++)
      $display("chain %0d: %0d flops, %0d bits through", c, length[c], PATTERN);
    if (errors) $error("SCAN SHIFT FAIL: %0d errors", errors);
    else $display("SCAN SHIFT PASS");
    $finish;
  end
endmodule
