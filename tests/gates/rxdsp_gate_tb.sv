package rxdsp_gate_openings;
  localparam int GROUPS = 4;
  localparam string GATE_PATH = "u_adapt.gen_gate[";

  bit counting = 1'b0;
  int opened [GROUPS];
  int found [GROUPS];

  // Adaptation group of a gate cell from its instance path, or -1 for another unit's gate
  function automatic int group_of(input string path);
    int start;
    for (int i = 0; i + GATE_PATH.len() + 1 < path.len(); i++) begin
      if (path.substr(i, i + GATE_PATH.len() - 1) == GATE_PATH) begin
        start = i + GATE_PATH.len();
        if (path.substr(start + 1, start + 1) != "]") return -1;
        return path.substr(start, start).atoi();
      end
    end
    return -1;
  endfunction
endpackage

module rxdsp_gate_counter (
  input wire gated_clock
);
  import rxdsp_gate_openings::*;

  int group = -1;

  initial begin
    group = group_of($sformatf("%m"));
    if (group >= 0 && group < GROUPS) found[group]++;
  end

  always @(posedge gated_clock) begin
    if (counting && group >= 0 && group < GROUPS) opened[group]++;
  end
endmodule

// Bind to the kit's gating cell, not to the adaptation unit's signals: sign-off's mutants run on a
// flattened copy where only the cell instances remain, and their paths print as in the RTL.
bind sky130_fd_sc_hd__sdlclkp_1 rxdsp_gate_counter gate_counter (.gated_clock(GCLK));

module rxdsp_gate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rxdsp_pkg::*;
  import rxdsp_gate_openings::*;

  localparam real REG_PERIOD_NS = 40.0;
  localparam real REG_PHASE_NS = 3.217;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam int ACCESS_TIMEOUT = 64;
  localparam int DRAIN_CYCLES = 400;        // longer than any update in flight
  localparam int QUIET_CYCLES = 2000;
  // Predictor address 16g is in group g: registers are counted G1, G2, then P1 and P2 of each
  // branch, 16 to a gate.

  real period_ns = 9.615;
  bit settings_ready = 1'b0;
  int errors = 0;

  logic        clk_sym = 1'b0;
  logic        rst_sym_n = 1'b1;
  logic [9:0]  adc_data = 10'd0;
  logic [1:0]  tx_sym = 2'd0;
  logic [1:0]  rx_sym;
  logic        rx_valid;
  logic [11:0] ted_err;
  logic        ted_valid;
  logic        clk_reg = 1'b0;
  logic        rst_reg_n = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_wr = 1'b0;
  logic [11:0] reg_addr = 12'd0;
  logic [15:0] reg_wdata = 16'd0;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  rxdsp dut (.*);

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    settings_ready = 1'b1;
    forever begin
      #(period_ns / 2.0);
      clk_sym = ~clk_sym;
    end
  end

  initial begin
    wait (settings_ready);
    #(REG_PHASE_NS);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  // GATE OPENINGS
  task automatic clear_counts();
    for (int g = 0; g < GROUPS; g++) opened[g] = 0;
  endtask

  task automatic report_error(input string message);
    errors++;
    $error("%s", message);
  endtask

  // REGISTER PORT
  task automatic register_write(input logic [11:0] address, input logic [15:0] data);
    bit acknowledged = 1'b0;
    @(negedge clk_reg);
    #(DRIVE_DELAY_NS);
    reg_wr = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    for (int cycle = 0; cycle < ACCESS_TIMEOUT && !acknowledged; cycle++) begin
      @(negedge clk_reg);
      acknowledged = reg_ack === 1'b1;
    end
    if (!acknowledged) report_error($sformatf("no acknowledge for the write of 0x%03x", address));
    #(DRIVE_DELAY_NS);
    reg_req = 1'b0;
    for (int cycle = 0; cycle < ACCESS_TIMEOUT && reg_ack !== 1'b0; cycle++) begin
      @(negedge clk_reg);
    end
    if (reg_ack !== 1'b0) report_error("reg_ack stays high after the request fell");
  endtask

  // SEQUENCE
  initial begin
    wait (settings_ready);
    #1;
    rst_sym_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (4) @(posedge clk_reg);
    @(negedge clk_reg);
    #(DRIVE_DELAY_NS);
    rst_reg_n = 1'b1;
    repeat (3) @(negedge clk_reg);
    @(negedge clk_sym);
    rst_sym_n = 1'b1;
    repeat (8) @(negedge clk_sym);

    for (int g = 0; g < GROUPS; g++) begin
      if (found[g] != 1) report_error($sformatf("%0d gate cells found for group %0d, one expected", found[g], g));
    end

    // Adaptation off: no update is due, and no coefficient is written.
    register_write(ADDR_ADAPT_CTRL, 16'h0000);
    repeat (DRAIN_CYCLES) @(negedge clk_sym);
    clear_counts();
    counting = 1'b1;
    repeat (QUIET_CYCLES) @(negedge clk_sym);
    counting = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      if (opened[g] != 0)
        report_error($sformatf("group %0d's gate opened %0d times in %0d cycles with adaptation off and no write",
                               g, opened[g], QUIET_CYCLES));
    end
    $display("quiet: gate openings %0d %0d %0d %0d in %0d cycles", opened[0], opened[1], opened[2], opened[3],
             QUIET_CYCLES);

    // A write of one predictor opens its own group's gate and no other, in every group.
    for (int group = 0; group < GROUPS; group++) begin
      clear_counts();
      counting = 1'b1;
      register_write(ADDR_PRED + 12'(16 * group), 16'h0123);
      repeat (DRAIN_CYCLES) @(negedge clk_sym);
      counting = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        if (g == group && (opened[g] < 1 || opened[g] > 2))
          report_error($sformatf("group %0d's gate opened %0d times for one write of its predictor", g, opened[g]));
        if (g != group && opened[g] != 0)
          report_error($sformatf("group %0d's gate opened %0d times for a write of group %0d", g, opened[g], group));
      end
      $display("write to group %0d: gate openings %0d %0d %0d %0d", group, opened[0], opened[1], opened[2], opened[3]);
    end

    if (errors) $display("BENCH FAIL: %0d errors", errors);
    else $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(1ms);
    $display("BENCH FAIL: watchdog");
    $finish;
  end
endmodule
