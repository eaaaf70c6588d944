`timescale 1ns/1ps

module reset_x_tb;
  localparam real SYM_PERIOD = 9.615;
  localparam real REG_PERIOD = 40.0;
  localparam int RESET_CYCLES = 4;
  localparam int SYM_CYCLES = 400;
  localparam int REG_CYCLES = 100;

  logic clk_sym = 0;
  logic clk_reg = 0;
  logic rst_sym_n = 1;
  logic rst_reg_n = 1;
  logic [9:0] adc_data = '0;
  logic [1:0] tx_sym = '0;
  wire  [1:0] rx_sym;
  wire  rx_valid;
  wire  [11:0] ted_err;
  wire  ted_valid;
  wire  reg_ack;
  wire  [15:0] reg_rdata;
  wire  [7:0] scan_out;

  rxdsp dut (
    .clk_sym, .rst_sym_n, .adc_data, .tx_sym, .rx_sym, .rx_valid, .ted_err, .ted_valid,
    .clk_reg, .rst_reg_n, .reg_req(1'b0), .reg_wr(1'b0), .reg_addr(12'd0), .reg_wdata(16'd0), .reg_ack, .reg_rdata,
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'd0), .scan_out
  );

  always #(SYM_PERIOD / 2) clk_sym = ~clk_sym;
  initial #(REG_PERIOD / 7) forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;

  always @(posedge clk_sym) begin
    adc_data <= 10'($urandom);
    tx_sym <= 2'($urandom);
  end

  int errors = 0;
  int checked = 0;
  string phase;

  // Narrower outputs come in with known zeros on top.
  task automatic check(string name, logic [15:0] value, int cycle);
    checked++;
    if ($isunknown(value)) begin
      if (errors++ < 20) $display("%s is %b in cycle %0d of the %s reset", name, value, cycle, phase);
    end
  endtask

  task automatic check_register_outputs(int cycle);
    check("reg_ack", reg_ack, cycle);
    check("reg_rdata", reg_rdata, cycle);
  endtask

  task automatic check_symbol_outputs(int cycle);
    check("rx_sym", rx_sym, cycle);
    check("rx_valid", rx_valid, cycle);
    check("ted_err", ted_err, cycle);
    check("ted_valid", ted_valid, cycle);
    check("scan_out", scan_out, cycle);
  endtask

  initial begin
    // REGISTER DOMAIN
    // Its outputs are known after its own reset, with the symbol domain still unknown.
    phase = "register";
    rst_reg_n = 0;
    repeat (RESET_CYCLES) @(posedge clk_reg);
    rst_reg_n = 1;
    for (int cycle = 1; cycle < REG_CYCLES; cycle++) begin
      @(negedge clk_reg);
      check_register_outputs(cycle);
    end

    // SYMBOL DOMAIN
    // The register domain goes first: a request that it holds when the symbol domain leaves reset is
    // carried out then, so from an unknown register domain the symbol domain cannot be known.
    phase = "symbol";
    rst_sym_n = 0;
    repeat (RESET_CYCLES) @(posedge clk_sym);
    rst_sym_n = 1;
    for (int cycle = 1; cycle < SYM_CYCLES; cycle++) begin
      @(negedge clk_sym);
      check_symbol_outputs(cycle);
      check_register_outputs(cycle);
    end
    if (rx_valid !== 1'b1 || ted_valid !== 1'b1) begin
      errors++;
      $display("rx_valid %b and ted_valid %b after %0d cycles", rx_valid, ted_valid, SYM_CYCLES);
    end

    if (errors) $error("RESET X FAIL: %0d unknown outputs in %0d checks", errors, checked);
    else $display("RESET X PASS: all outputs known in %0d checks", checked);
    $finish;
  end
endmodule
