// Self-checking top-level testbench of the receive DSP.
module rxdsp_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rxdsp_pkg::*;

  // CASE FORMAT
  localparam int CASE_DEPTH = 65536;
  localparam int CONFIG_DEPTH = 4096;
  localparam int CONFIG_GUARD = 200;
  localparam logic [31:0] END_MARK = 32'hFFFF_FFFF;

  // FIXED TIMING
  localparam int LATENCY = 80;
  localparam int RX_VALID_EDGE = DECISION_EDGE;
  localparam int TED_EDGE = 14;
  localparam int TED_VALID_EDGE = TED_EDGE + 1;
  localparam int STATUS_FILL_INDEX = 4096;

  // BENCH LIMITS
  localparam real REG_PERIOD_NS = 40.0;
  localparam real REG_PHASE_NS = 3.217;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam int ACCESS_TIMEOUT = 64;
  localparam int HELD_TIMEOUT = 400;
  localparam int RESET_LAG = 3;
  localparam int ERROR_LIMIT = 50;
  localparam int THROUGHPUT_WINDOW = 10000;
  localparam int LATENCY_SEARCH_MIN = 40;
  localparam int LATENCY_SEARCH_MAX = 120;
  localparam int PUSH_EDGES = 140;
  localparam int PUSH_OFFSET = 40;
  localparam int PUSH_STEP = 5;

  // SLIDE AND WRITE IN ONE EDGE
  localparam int SLIDE_PERIOD = 128;        // window updates at decimation exponent 7
  localparam int FORWARD_TO_ACCESS = 4;     // clk_sym edges from the forwarded request to the access
  localparam real AIM_GUARD = 0.02;         // fraction of a clk_sym period kept clear of a clk_reg edge
  localparam int AIM_CANDIDATES = 64;

  // TIES RUN
  localparam int TRELLIS_RING = 64;
  localparam int TRELLIS_DENSE = 64;
  localparam int TRELLIS_BURST = 12;
  localparam int TRELLIS_SETTLE = 20;
  localparam int TRELLIS_TAIL = 40;
  localparam int TRELLIS_LEAD = 100;
  localparam int TRELLIS_TRAFFIC = 1500;
  localparam int TRELLIS_MIN_TIES = 20;
  localparam int TRELLIS_QUIET = 300;

  typedef enum int {
    INPUT_ZERO,
    INPUT_CASE,
    INPUT_RANDOM,
    INPUT_ECHO,
    INPUT_TRELLIS
  } input_mode_t;

  typedef enum int {
    TRELLIS_PLAIN,
    TRELLIS_PAIRS,
    TRELLIS_DUOBINARY,
    TRELLIS_DICODE,
    TRELLIS_TARGET,
    TRELLIS_MIXED
  } trellis_kind_t;

  // PORTS
  logic        clk_sym;
  logic        rst_sym_n;
  logic [9:0]  adc_data;
  logic [1:0]  tx_sym;
  logic [1:0]  rx_sym;
  logic        rx_valid;
  logic [11:0] ted_err;
  logic        ted_valid;
  logic        clk_reg;
  logic        rst_reg_n;
  logic        reg_req;
  logic        reg_wr;
  logic [11:0] reg_addr;
  logic [15:0] reg_wdata;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  rxdsp dut (
    .clk_sym   (clk_sym),
    .rst_sym_n (rst_sym_n),
    .adc_data  (adc_data),
    .tx_sym    (tx_sym),
    .rx_sym    (rx_sym),
    .rx_valid  (rx_valid),
    .ted_err   (ted_err),
    .ted_valid (ted_valid),
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .reg_req   (reg_req),
    .reg_wr    (reg_wr),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  logic port_armed;
  int   port_errors;
  int   port_acks;
  int   port_timed;
  int   port_untimed;

  rxdsp_tb_port_monitor port_monitor (
    .clk_reg     (clk_reg),
    .rst_reg_n   (rst_reg_n),
    .rst_sym_n   (rst_sym_n),
    .armed       (port_armed),
    .reg_req     (reg_req),
    .reg_wr      (reg_wr),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .error_count   (port_errors),
    .ack_count     (port_acks),
    .timed_count   (port_timed),
    .untimed_count (port_untimed)
  );

  // RUN STATE
  string       test_name;
  string       case_name;
  real         period_ns;
  int unsigned random_state;
  bit          settings_ready;
  bit          checks_armed;
  bit          compare_enable;
  bit          noise_in_reset;
  input_mode_t input_mode;
  int          error_count;
  int          symbol_edge;            // latest clk_sym edge counted from edge 0
  real         symbol_rise_ns;         // time of that edge
  real         symbol_step_ns;         // measured clk_sym period
  longint      total_edges;
  longint      watchdog_edges;
  int          compared_edges;
  int          mismatch_count;
  int          dense_count;
  logic [1:0]  sent_symbols [1024];
  int          echo_delay;
  int          echo_sign;
  int          planned_edge;
  bit          echo_draining;

  // CASE DATA
  logic [31:0] stim_memory [0:CASE_DEPTH-1];
  logic [3:0]  symbol_memory [0:CASE_DEPTH-1];
  logic [31:0] config_memory [0:CONFIG_DEPTH-1];
  int          case_length;
  int          config_length;
  int          traffic_start;          // K0 of the case
  int          k0_override;

  // TRELLIS REFERENCE STATE
  bit          trellis_active;
  bit          trellis_open;           // indices stepped now are compared
  int          trellis_first;
  int          trellis_last;
  int          trellis_burst_start;
  int          trellis_traffic_end;
  trellis_kind_t trellis_kind;
  int          trellis_run_left;       // samples left in a repeated run
  int          trellis_previous [2];
  logic [11:0] trellis_address [$];
  logic [15:0] trellis_written [$];
  int          trellis_ffe [16];
  int          trellis_dense [TRELLIS_DENSE];
  int          trellis_g1;
  int          trellis_g2;
  int          trellis_p1 [27];
  int          trellis_p2 [27];
  int          trellis_x [16];
  int          trellis_t [TRELLIS_DENSE];
  int          trellis_z [TRELLIS_RING];
  int          trellis_target [TRELLIS_RING];
  int          trellis_best [TRELLIS_RING];
  int          trellis_decided [TRELLIS_RING];
  bit          trellis_adapting;       // target and predictor updates followed
  int          trellis_decimation;
  int          trellis_g_register [2];
  int          trellis_p_register [54];
  int          trellis_updates;
  logic [15:0] trellis_metric [9];
  logic [1:0]  trellis_decision [TRELLIS_RING][9];
  bit          trellis_window [0:CASE_DEPTH-1];
  logic [1:0]  trellis_rx [0:CASE_DEPTH-1];
  logic [11:0] trellis_ted [0:CASE_DEPTH-1];
  bit          trellis_check_rx [0:CASE_DEPTH-1];
  bit          trellis_check_ted [0:CASE_DEPTH-1];
  int          acs_ties [4];
  int          best_ties_zero;
  int          best_ties_other;
  int          metric_wraps;

  // OBSERVED OUTPUTS
  logic [1:0]  observed_symbol [0:CASE_DEPTH-1];
  logic        observed_valid [0:CASE_DEPTH-1];
  logic [11:0] observed_ted [0:CASE_DEPTH-1];
  logic        observed_ted_valid [0:CASE_DEPTH-1];

  // ERRORS
  task automatic report_error(input string message);
    error_count = error_count + 1;
    if (error_count <= 30) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
    if (error_count + port_errors >= ERROR_LIMIT) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL %0d errors", error_count + port_errors);
      $finish;
    end
  endtask

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // CLOCKS
  initial begin
    real high_ns;
    clk_sym = 1'b0;
    wait (settings_ready);
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk_sym = 1'b1;
      #(high_ns);
      clk_sym = 1'b0;
    end
  end

  initial begin
    clk_reg = 1'b0;
    wait (settings_ready);
    #(REG_PHASE_NS);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      clk_reg = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      clk_reg = 1'b0;
    end
  end

  // EDGE COUNT AND WATCHDOG
  always @(posedge clk_sym) begin
    if (!rst_sym_n) begin
      symbol_edge = -3;
    end else begin
      symbol_edge = symbol_edge + 1;
    end
    if (total_edges > 0) begin
      symbol_step_ns = $realtime - symbol_rise_ns;
    end
    symbol_rise_ns = $realtime;
    total_edges = total_edges + 1;
    if (total_edges > watchdog_edges) begin
      $display("ERROR watchdog: %0d clk_sym edges without an end of run", total_edges);
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // SYMBOL OUTPUT CHECKS
  task automatic check_symbol_outputs();
    int e;
    logic [31:0] word;
    e = symbol_edge;

    if (!rst_sym_n || e < 0) begin
      if (rx_valid !== 1'b0 || rx_sym !== 2'b00 || ted_valid !== 1'b0 || ted_err !== 12'h000) begin
        report_error($sformatf("outputs not cleared in reset (edge %0d): rx_valid %b rx_sym %b ted_valid %b ted_err %h",
                               e, rx_valid, rx_sym, ted_valid, ted_err));
      end
      return;
    end

    // valid flags at their fixed edges
    if (rx_valid !== (e >= RX_VALID_EDGE)) begin
      report_error($sformatf("rx_valid %b after edge %0d, expected to rise after edge %0d", rx_valid, e, RX_VALID_EDGE));
    end
    if (ted_valid !== (e >= TED_VALID_EDGE)) begin
      report_error($sformatf("ted_valid %b after edge %0d, expected to rise after edge %0d", ted_valid, e, TED_VALID_EDGE));
    end
    if (rx_valid !== 1'b1 && rx_sym !== 2'b00) begin
      report_error($sformatf("rx_sym %b without rx_valid after edge %0d", rx_sym, e));
    end
    if (ted_valid !== 1'b1 && ted_err !== 12'h000) begin
      report_error($sformatf("ted_err %h without ted_valid after edge %0d", ted_err, e));
    end

    if (e < CASE_DEPTH) begin
      observed_symbol[e] = rx_sym;
      observed_valid[e] = rx_valid;
      observed_ted[e] = ted_err;
      observed_ted_valid[e] = ted_valid;
    end

    // bit-exact comparison
    if (compare_enable && e < case_length) begin
      word = stim_memory[e];
      compared_edges = compared_edges + 1;
      if (rx_sym !== word[13:12] || rx_valid !== word[14] || ted_err !== word[26:15] || ted_valid !== word[27]) begin
        mismatch_count = mismatch_count + 1;
        report_error($sformatf("case %s index %0d: rx_sym %b rx_valid %b ted_err %0d ted_valid %b, expected %b %b %0d %b",
                               case_name, e, rx_sym, rx_valid, $signed(ted_err), ted_valid,
                               word[13:12], word[14], $signed(word[26:15]), word[27]));
      end
    end

    // trellis reference
    if (trellis_active && e < CASE_DEPTH && (trellis_check_rx[e] || trellis_check_ted[e])) begin
      compared_edges = compared_edges + 1;
      if (trellis_check_rx[e] && rx_sym !== trellis_rx[e]) begin
        mismatch_count = mismatch_count + 1;
        report_error($sformatf("trellis reference, edge %0d: rx_sym %b, expected %b for time %0d",
                               e, rx_sym, trellis_rx[e], e - DECISION_EDGE));
      end
      if (trellis_check_ted[e] && ted_err !== trellis_ted[e]) begin
        mismatch_count = mismatch_count + 1;
        report_error($sformatf("trellis reference, edge %0d: ted_err %0d, expected %0d for time %0d",
                               e, $signed(ted_err), $signed(trellis_ted[e]), e - TED_EDGE));
      end
    end
  endtask

  // SYMBOL INPUT DRIVE
  task automatic drive_symbol_inputs();
    int next;
    int unsigned value;
    next = symbol_edge + 1;

    if (!rst_sym_n || next < 0) begin
      value = noise_in_reset ? next_random() : 0;
      adc_data = value[9:0];
      tx_sym = value[11:10];
      return;
    end

    case (input_mode)
      INPUT_CASE: begin
        if (next < case_length) begin
          adc_data = stim_memory[next][9:0];
          tx_sym = stim_memory[next][11:10];
        end else begin
          adc_data = '0;
          tx_sym = '0;
        end
      end
      INPUT_RANDOM: begin
        value = next_random();
        adc_data = value[9:0];
        tx_sym = value[11:10];
      end
      INPUT_ECHO: begin
        // symbols are drawn three edges ahead, for the dense taps before the main FFE tap
        while (planned_edge < next + FFE_MAIN_TAP) begin
          planned_edge = planned_edge + 1;
          value = echo_draining ? 0 : next_random();
          sent_symbols[planned_edge & 1023] = value[1:0];
        end
        tx_sym = sent_symbols[next & 1023];
        adc_data = 10'(echo_sign * 511 * symbol_of_code(sent_symbols[(next - echo_delay) & 1023]));
      end
      INPUT_TRELLIS: begin
        trellis_input(next);
      end
      default: begin
        adc_data = '0;
        tx_sym = '0;
      end
    endcase

    if (input_mode != INPUT_ECHO) begin
      sent_symbols[next & 1023] = tx_sym;
      planned_edge = next;
    end
    if (trellis_active && next < CASE_DEPTH) begin
      trellis_step(next, adc_data, tx_sym);
    end
  endtask

  // Outputs are sampled and inputs changed half a cycle away from the capturing edge, to avoid races with the DUT.
  always @(negedge clk_sym) begin
    if (checks_armed) begin
      check_symbol_outputs();
    end
    drive_symbol_inputs();
    if (port_errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %0d errors", error_count + port_errors);
      $finish;
    end
  end

  // CASE LOADING
  // K and K0 of a case from tests/cases/index.txt, unless +k0 gives K0
  task automatic read_case_index(input string name, output int listed_length);
    int    index_file;
    string line;
    string listed_name;
    int    length;
    int    start;
    bit    found;

    listed_length = -1;
    found = 1'b0;
    index_file = $fopen("tests/cases/index.txt", "r");
    if (index_file == 0) begin
      report_error("no case index tests/cases/index.txt");
    end else begin
      while (!found && $fgets(line, index_file) > 0) begin
        if ($sscanf(line, "%s %d %d", listed_name, length, start) == 3 && listed_name == name) begin
          found = 1'b1;
          listed_length = length;
          traffic_start = start;
        end
      end
      $fclose(index_file);
    end

    if (k0_override >= 0) begin
      traffic_start = k0_override;
    end else if (!found) begin
      report_error($sformatf("case %s is not listed in tests/cases/index.txt", name));
    end
    if (traffic_start < 0) begin
      report_error($sformatf("case %s has K0 %0d", name, traffic_start));
      traffic_start = 0;
    end
  endtask

  task automatic load_case(input string name);
    string path;
    int format_errors;
    int listed_length;
    case_name = name;
    read_case_index(name, listed_length);

    for (int i = 0; i < CASE_DEPTH; i++) begin
      stim_memory[i] = END_MARK;
      symbol_memory[i] = 4'hF;
    end
    for (int i = 0; i < CONFIG_DEPTH; i++) begin
      config_memory[i] = END_MARK;
    end

    path = {"tests/cases/", name, ".stim.hex"};
    $readmemh(path, stim_memory);
    path = {"tests/cases/", name, ".sym.hex"};
    $readmemh(path, symbol_memory);
    path = {"tests/cases/", name, ".cfg.hex"};
    $readmemh(path, config_memory);

    case_length = 0;
    while (case_length < CASE_DEPTH && stim_memory[case_length] !== END_MARK) begin
      case_length = case_length + 1;
    end
    config_length = 0;
    while (config_length < CONFIG_DEPTH && config_memory[config_length] !== END_MARK) begin
      config_length = config_length + 1;
    end

    // sanity of the files
    if (case_length == 0) begin
      report_error($sformatf("case %s has no stimulus in tests/cases/%s.stim.hex", name, name));
    end
    if (listed_length >= 0 && listed_length != case_length) begin
      report_error($sformatf("case %s has %0d indices, the index lists %0d", name, case_length, listed_length));
    end
    if (case_length <= traffic_start) begin
      report_error($sformatf("case %s has %0d indices, no traffic after index %0d", name, case_length, traffic_start));
    end
    if (config_length == CONFIG_DEPTH) begin
      report_error($sformatf("case %s register list has no end mark", name));
    end
    for (int i = 0; i < case_length; i++) begin
      if (symbol_memory[i] > 4'h3) begin
        report_error($sformatf("case %s symbol file ends at %0d, before index %0d", name, i, case_length));
        break;
      end
    end
    format_errors = 0;
    for (int i = 0; i < case_length; i++) begin
      if (stim_memory[i][31:28] != 4'h0) begin
        format_errors = format_errors + 1;
      end
      if (i < traffic_start && stim_memory[i][11:0] != 12'h000) begin
        format_errors = format_errors + 1;
      end
    end
    if (format_errors != 0) begin
      report_error($sformatf("case %s breaks the stimulus format at %0d indices", name, format_errors));
    end
    $display("case %s: %0d indices from K0 = %0d, %0d register writes", name, case_length, traffic_start, config_length);
  endtask

  // REGISTER MAP
  function automatic bit is_coefficient(input logic [11:0] address);
    return (address < ADDR_FFE_TAP + 12'd16)
        || (address >= ADDR_WIN_TAP && address < ADDR_WIN_TAP + 12'd64)
        || (address == ADDR_TARGET_G1)
        || (address == ADDR_TARGET_G2)
        || (address >= ADDR_PRED && address < ADDR_PRED + 12'd54)
        || (address >= ADDR_DENSE_TAP && int'(address) < int'(ADDR_DENSE_TAP) + dense_count);
  endfunction

  function automatic bit is_offset(input logic [11:0] address);
    return address >= ADDR_WIN_OFFSET && address < ADDR_WIN_OFFSET + 12'd4;
  endfunction

  function automatic bit is_unit_config(input logic [11:0] address);
    return address >= ADDR_FFE_CFG && address <= ADDR_PRED_CFG;
  endfunction

  function automatic logic [15:0] clamp_offset(input logic [15:0] data);
    if (int'(data[11:0]) < OFFSET_MIN) begin
      return 16'(OFFSET_MIN);
    end
    if (int'(data[11:0]) > OFFSET_MAX) begin
      return 16'(OFFSET_MAX);
    end
    return {4'h0, data[11:0]};
  endfunction

  // stored value of a write
  function automatic logic [15:0] stored_value(input logic [11:0] address, input logic [15:0] data);
    if (is_coefficient(address)) begin
      return data;
    end
    if (is_offset(address)) begin
      return clamp_offset(data);
    end
    if (is_unit_config(address)) begin
      return data & 16'h007F;
    end
    case (address)
      ADDR_ADAPT_CTRL:   return data & 16'h0F1F;
      ADDR_SLIDE_MARGIN: return (data[11:0] == 12'h000) ? 16'h0001 : {4'h0, data[11:0]};
      ADDR_SLIDE_HOLD:   return data & 16'h00FF;
      ADDR_ID:           return ID_VALUE;
      ADDR_DENSE_COUNT:  return 16'(dense_count);
      default:           return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] reset_value(input logic [11:0] address);
    if (address == ADDR_FFE_TAP + 12'(FFE_MAIN_TAP)) begin
      return FFE_MAIN_RESET;
    end
    if (is_coefficient(address)) begin
      return 16'h0000;
    end
    if (is_offset(address)) begin
      return {4'h0, window_offset_reset(int'(address) - int'(ADDR_WIN_OFFSET))};
    end
    case (address)
      ADDR_ADAPT_CTRL:   return ADAPT_CTRL_RESET;
      ADDR_FFE_CFG:      return FFE_CFG_RESET;
      ADDR_DENSE_CFG:    return DENSE_CFG_RESET;
      ADDR_WIN_CFG:      return WIN_CFG_RESET;
      ADDR_TARGET_CFG:   return TARGET_CFG_RESET;
      ADDR_PRED_CFG:     return PRED_CFG_RESET;
      ADDR_SLIDE_MARGIN: return {4'h0, SLIDE_MARGIN_RESET};
      ADDR_SLIDE_HOLD:   return {8'h00, SLIDE_HOLD_RESET};
      ADDR_ID:           return ID_VALUE;
      ADDR_DENSE_COUNT:  return 16'(dense_count);
      default:           return 16'h0000;
    endcase
  endfunction

  // REGISTER PORT
  // The port is sampled at the falling edge of clk_reg and driven just after it.
  task automatic request_begin(input bit write, input logic [11:0] address, input logic [15:0] data);
    int unsigned filler;
    @(negedge clk_reg);
    #(DRIVE_DELAY_NS);
    filler = next_random();
    reg_wr = write;
    reg_addr = address;
    reg_wdata = write ? data : filler[15:0];
    reg_req = 1'b1;
  endtask

  task automatic request_wait_ack(input int limit, output bit acknowledged, output logic [15:0] read_data);
    string kind;
    acknowledged = 1'b0;
    read_data = 16'h0000;
    for (int cycle = 0; cycle < limit; cycle++) begin
      @(negedge clk_reg);
      if (reg_ack === 1'b1) begin
        acknowledged = 1'b1;
        read_data = reg_rdata;
        break;
      end
    end
    if (!acknowledged) begin
      kind = reg_wr ? "write" : "read";
      report_error($sformatf("no acknowledge within %0d clk_reg cycles for %s of 0x%03x", limit, kind, reg_addr));
    end
  endtask

  // The request is held zero to two cycles past the acknowledge, so that an early drop shows.
  task automatic request_end();
    bit dropped;
    repeat (next_random() % 3) @(negedge clk_reg);
    #(DRIVE_DELAY_NS);
    reg_req = 1'b0;
    dropped = 1'b0;
    for (int cycle = 0; cycle < ACCESS_TIMEOUT; cycle++) begin
      @(negedge clk_reg);
      if (reg_ack === 1'b0) begin
        dropped = 1'b1;
        break;
      end
    end
    if (!dropped) begin
      report_error($sformatf("reg_ack still high %0d cycles after reg_req fell", ACCESS_TIMEOUT));
    end
  endtask

  task automatic register_write(input logic [11:0] address, input logic [15:0] data);
    bit acknowledged;
    logic [15:0] unused;
    request_begin(1'b1, address, data);
    request_wait_ack(ACCESS_TIMEOUT, acknowledged, unused);
    request_end();
  endtask

  task automatic register_read(input logic [11:0] address, output logic [15:0] data);
    bit acknowledged;
    request_begin(1'b0, address, 16'h0000);
    request_wait_ack(ACCESS_TIMEOUT, acknowledged, data);
    request_end();
  endtask

  task automatic check_register(input logic [11:0] address, input logic [15:0] expected, input string what);
    logic [15:0] data;
    register_read(address, data);
    if (data !== expected) begin
      report_error($sformatf("%s: 0x%03x reads 0x%04x, expected 0x%04x", what, address, data, expected));
    end
  endtask

  task automatic write_and_check(input logic [11:0] address, input logic [15:0] data, input string what);
    register_write(address, data);
    check_register(address, stored_value(address, data), what);
  endtask

  // SEQUENCING
  task automatic wait_for_edge(input int edge_index);
    while (!rst_sym_n || symbol_edge < edge_index) begin
      @(negedge clk_sym);
    end
    @(negedge clk_sym);
  endtask

  task automatic wait_edges(input int count);
    repeat (count) @(negedge clk_sym);
  endtask

  task automatic power_on_reset();
    rst_sym_n = 1'b1;
    rst_reg_n = 1'b1;
    #1;
    rst_sym_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (4) @(posedge clk_reg);
    checks_armed = 1'b1;
    port_armed = 1'b1;

    @(negedge clk_reg);
    #(DRIVE_DELAY_NS);
    rst_reg_n = 1'b1;
    repeat (3) @(negedge clk_reg);
    @(negedge clk_sym);
    rst_sym_n = 1'b1;
  endtask

  // Assert the symbol-domain reset away from both clock edges.
  task automatic assert_symbol_reset();
    int unsigned phase;
    phase = next_random() % 30;
    @(posedge clk_sym);
    #(period_ns * (0.1 + 0.01 * phase));
    rst_sym_n = 1'b0;
  endtask

  task automatic release_symbol_reset();
    @(negedge clk_sym);
    rst_sym_n = 1'b1;
  endtask

  // Register writes of the case, then a read-back before the first update of index K0.
  task automatic apply_config();
    logic [11:0] address;
    logic [15:0] data;
    logic [15:0] value;
    int checked;
    bit later_write;

    for (int i = 0; i < config_length; i++) begin
      register_write(config_memory[i][27:16], config_memory[i][15:0]);
    end
    if (config_length > 0) begin
      $display("case %s: register writes ended at index %0d", case_name, symbol_edge);
    end
    if (config_length > 0 && symbol_edge > traffic_start - CONFIG_GUARD) begin
      report_error($sformatf("register writes of case %s ended after index %0d, later than %0d",
                             case_name, symbol_edge, traffic_start - CONFIG_GUARD));
    end

    register_read(ADDR_DENSE_COUNT, value);
    dense_count = int'(value);

    checked = 0;
    for (int i = 0; i < config_length; i++) begin
      address = config_memory[i][27:16];
      data = config_memory[i][15:0];
      later_write = 1'b0;
      for (int j = i + 1; j < config_length; j++) begin
        if (config_memory[j][27:16] == address) begin
          later_write = 1'b1;
        end
      end
      if (later_write || address == ADDR_STATUS) begin
        continue;
      end
      if (symbol_edge > traffic_start) begin
        break;
      end
      check_register(address, stored_value(address, data), "case register write");
      checked = checked + 1;
    end
    if (config_length > 0) begin
      $display("case %s: %0d of %0d register writes read back before traffic", case_name, checked, config_length);
    end
  endtask

  // FIGURES
  task automatic measure_latency(input int first, input int last, input real minimum_rate);
    int match_count;
    int best_count;
    int second_count;
    int best_offset;
    int span;
    real best_rate;
    real second_rate;

    best_count = -1;
    second_count = -1;
    best_offset = -1;
    for (int offset = LATENCY_SEARCH_MIN; offset <= LATENCY_SEARCH_MAX; offset++) begin
      match_count = 0;
      for (int e = first; e <= last; e++) begin
        if (e - offset >= 0 && observed_valid[e] === 1'b1
            && observed_symbol[e] === pam3_clean(symbol_memory[e - offset][1:0])) begin
          match_count = match_count + 1;
        end
      end
      if (match_count > best_count) begin
        second_count = best_count;
        best_count = match_count;
        best_offset = offset;
      end else if (match_count > second_count) begin
        second_count = match_count;
      end
    end
    span = last - first + 1;
    best_rate = real'(best_count) / real'(span);
    second_rate = real'(second_count) / real'(span);

    $display("FIGURE latency_cycles %0d", best_offset);
    $display("FIGURE symbol_error_rate %0.6f", 1.0 - best_rate);
    $display("latency over edges %0d to %0d: best offset %0d matches %0.4f, next best %0.4f",
             first, last, best_offset, best_rate, second_rate);
    if (best_offset != LATENCY) begin
      report_error($sformatf("measured latency %0d cycles, specified %0d", best_offset, LATENCY));
    end
    if (best_rate < minimum_rate) begin
      report_error($sformatf("decisions match the transmitted symbols at %0.4f only, below %0.4f", best_rate, minimum_rate));
    end
    if (best_rate - second_rate < 0.2) begin
      report_error($sformatf("latency peak not distinct: %0.4f against %0.4f", best_rate, second_rate));
    end
  endtask

  task automatic measure_throughput(input int first, input int last);
    int symbols;
    int cycles;
    real rate;
    symbols = 0;
    cycles = last - first + 1;
    for (int e = first; e <= last; e++) begin
      if (observed_valid[e] === 1'b1) begin
        symbols = symbols + 1;
      end
    end
    rate = real'(symbols) / real'(cycles);
    $display("FIGURE symbols_per_cycle %0.4f", rate);
    if (cycles < THROUGHPUT_WINDOW) begin
      report_error($sformatf("throughput window of %0d cycles, shorter than %0d", cycles, THROUGHPUT_WINDOW));
    end
    if (symbols != cycles) begin
      report_error($sformatf("%0d decided symbols in %0d cycles", symbols, cycles));
    end
  endtask

  // error rate at the specified latency
  task automatic measure_error_rate(input int first, input int last, input real limit);
    int errors;
    real rate;
    errors = 0;
    for (int e = first; e <= last; e++) begin
      if (observed_valid[e] !== 1'b1 || observed_symbol[e] !== pam3_clean(symbol_memory[e - LATENCY][1:0])) begin
        errors = errors + 1;
      end
    end
    rate = real'(errors) / real'(last - first + 1);
    $display("error rate over edges %0d to %0d: %0d errors, %0.6f", first, last, errors, rate);
    if (rate > limit) begin
      report_error($sformatf("error rate %0.6f above %0.6f at the end of the case", rate, limit));
    end
  endtask

  // CASE RUNS
  task automatic run_case_start(input string name);
    load_case(name);
    input_mode = INPUT_CASE;
    compare_enable = 1'b1;
    power_on_reset();
    apply_config();
  endtask

  task automatic finish_case_latency();
    int first;
    first = traffic_start + (case_length - traffic_start) / 2;
    measure_latency(first, case_length - 1, 0.9);
  endtask

  task automatic run_workload();
    run_case_start(case_name);
    wait_for_edge(case_length - 1);
    measure_throughput(traffic_start, case_length - 1);
    finish_case_latency();
  endtask

  task automatic run_adapt_reset();
    run_case_start(case_name);
    wait_for_edge(case_length - 1);
    finish_case_latency();
    measure_error_rate(case_length - (case_length - traffic_start) / 4, case_length - 1, 0.01);
  endtask

  task automatic run_code10();
    int code10_count;
    code10_count = 0;
    run_case_start(case_name);
    for (int i = 0; i < case_length; i++) begin
      if (stim_memory[i][11:10] == 2'b10) begin
        code10_count = code10_count + 1;
      end
    end
    $display("case %s: %0d transmit symbols carry code 10", case_name, code10_count);
    if (code10_count == 0) begin
      report_error("code10 case carries no code 10");
    end
    wait_for_edge(case_length - 1);
    finish_case_latency();
  endtask

  task automatic run_decimated();
    logic [15:0] value;
    run_case_start(case_name);
    for (logic [11:0] address = ADDR_FFE_CFG; address <= ADDR_PRED_CFG; address++) begin
      register_read(address, value);
      if (value[6:4] != 3'd7) begin
        report_error($sformatf("decimated case leaves 0x%03x at 0x%04x, decimation exponent not 7", address, value));
      end
    end
    wait_for_edge(case_length - 1);
    finish_case_latency();
  endtask

  // offsets stay inside the span while the windows slide
  task automatic poll_window_offsets();
    logic [15:0] offset [4];
    int next_poll;
    next_poll = traffic_start;
    while (next_poll < case_length - 400) begin
      wait_for_edge(next_poll);
      for (int w = 0; w < 4; w++) begin
        register_read(ADDR_WIN_OFFSET + 12'(w), offset[w]);
        if (int'(offset[w]) < OFFSET_MIN || int'(offset[w]) > OFFSET_MAX) begin
          report_error($sformatf("window %0d offset %0d outside the span", w, offset[w]));
        end
      end
      $display("window offsets near index %0d: %0d %0d %0d %0d", next_poll, offset[0], offset[1], offset[2], offset[3]);
      next_poll = next_poll + 2048;
    end
  endtask

  task automatic run_windows();
    logic [15:0] offset [4];
    int at_lower_end;
    int at_upper_end;

    run_case_start(case_name);
    poll_window_offsets();
    wait_for_edge(case_length - 1);
    at_lower_end = 0;
    at_upper_end = 0;
    for (int w = 0; w < 4; w++) begin
      register_read(ADDR_WIN_OFFSET + 12'(w), offset[w]);
      if (int'(offset[w]) == OFFSET_MIN) begin
        at_lower_end = at_lower_end + 1;
      end
      if (int'(offset[w]) == OFFSET_MAX) begin
        at_upper_end = at_upper_end + 1;
      end
    end
    $display("window offsets at the end: %0d %0d %0d %0d", offset[0], offset[1], offset[2], offset[3]);
    if (at_lower_end == 0 || at_upper_end == 0) begin
      report_error($sformatf("no window stopped at an end of the span (%0d at %0d, %0d at %0d)",
                             at_lower_end, OFFSET_MIN, at_upper_end, OFFSET_MAX));
    end
    finish_case_latency();
  endtask

  task automatic run_windows2();
    logic [15:0] offset [4];
    run_case_start(case_name);
    poll_window_offsets();
    wait_for_edge(case_length - 1);
    for (int w = 0; w < 4; w++) begin
      register_read(ADDR_WIN_OFFSET + 12'(w), offset[w]);
      if (int'(offset[w]) < OFFSET_MIN || int'(offset[w]) > OFFSET_MAX) begin
        report_error($sformatf("window %0d offset %0d outside the span at the end", w, offset[w]));
      end
    end
    $display("window offsets at the end: %0d %0d %0d %0d", offset[0], offset[1], offset[2], offset[3]);
    finish_case_latency();
  endtask

  // traffic from index 0, straight after the reset
  task automatic run_early();
    run_case_start(case_name);
    if (traffic_start != 0) begin
      report_error($sformatf("early case starts its traffic at index %0d, not 0", traffic_start));
    end
    wait_for_edge(case_length - 1);
    finish_case_latency();
  endtask

  // bit-exact only: the case drives the datapath into saturation
  task automatic run_saturate();
    run_case_start(case_name);
    wait_for_edge(case_length - 1);
  endtask

  // timing-error mean at lock
  task automatic run_ted();
    int first;
    int samples;
    real value;
    real sum;
    real square_sum;
    real mean;
    real sigma;

    run_case_start(case_name);
    wait_for_edge(case_length - 1);
    finish_case_latency();

    first = traffic_start + 2048;
    samples = 0;
    sum = 0.0;
    square_sum = 0.0;
    for (int e = first; e < case_length; e++) begin
      if (observed_ted_valid[e] === 1'b1) begin
        value = real'($signed(observed_ted[e]));
        sum = sum + value;
        square_sum = square_sum + value * value;
        samples = samples + 1;
      end
    end
    if (samples < 4096) begin
      report_error($sformatf("only %0d timing-error samples at lock", samples));
      return;
    end
    mean = sum / samples;
    sigma = $sqrt(square_sum / samples - mean * mean);
    $display("FIGURE ted_mean %0.4f", mean);
    $display("FIGURE ted_sigma %0.4f", sigma);
    $display("timing error over %0d samples: mean %0.4f, sigma %0.4f, bound %0.4f", samples, mean, sigma, sigma / 8.0);
    if (sigma < 1.0) begin
      report_error($sformatf("timing-error estimate is flat (sigma %0.4f)", sigma));
    end
    if (mean > sigma / 8.0 || mean < -sigma / 8.0) begin
      report_error($sformatf("timing-error mean %0.4f beyond sigma/8 = %0.4f", mean, sigma / 8.0));
    end
  endtask

  // TRELLIS REFERENCE
  // Each phase starts with a burst that saturates every branch metric, which makes all path metrics equal
  // and every decision 0 within a few edges, so the block and the reference agree from there on whatever
  // came before.
  task automatic trellis_reset();
    trellis_active = 1'b1;
    trellis_open = 1'b1;
    trellis_first = 0;
    trellis_last = -1;
    trellis_burst_start = -TRELLIS_LEAD;
    trellis_traffic_end = -TRELLIS_LEAD;
    trellis_kind = TRELLIS_PLAIN;
    trellis_run_left = 0;
    trellis_previous = '{0, 0};
    for (int i = 0; i < 16; i++) begin
      trellis_ffe[i] = (i == FFE_MAIN_TAP) ? int'($signed(FFE_MAIN_RESET)) >>> 4 : 0;
      trellis_x[i] = 0;
    end
    for (int j = 0; j < TRELLIS_DENSE; j++) begin
      trellis_dense[j] = 0;
      trellis_t[j] = 0;
    end
    trellis_g1 = 0;
    trellis_g2 = 0;
    for (int b = 0; b < 27; b++) begin
      trellis_p1[b] = 0;
      trellis_p2[b] = 0;
    end
    trellis_adapting = 1'b0;
    trellis_decimation = 0;
    trellis_updates = 0;
    trellis_g_register = '{0, 0};
    for (int i = 0; i < 54; i++) begin
      trellis_p_register[i] = 0;
    end
    for (int i = 0; i < TRELLIS_RING; i++) begin
      trellis_z[i] = 0;
      trellis_target[i] = 0;
      trellis_best[i] = 0;
      trellis_decided[i] = 0;
      for (int s = 0; s < 9; s++) begin
        trellis_decision[i][s] = 2'd0;
      end
    end
    for (int s = 0; s < 9; s++) begin
      trellis_metric[s] = 16'h0000;
    end
    for (int i = 0; i < CASE_DEPTH; i++) begin
      trellis_window[i] = 1'b0;
      trellis_check_rx[i] = 1'b0;
      trellis_check_ted[i] = 1'b0;
      trellis_rx[i] = 2'b00;
      trellis_ted[i] = 12'h000;
    end
    acs_ties = '{0, 0, 0, 0};
    best_ties_zero = 0;
    best_ties_other = 0;
    metric_wraps = 0;
  endtask

  // state digits 0, 1, 2 stand for the symbols 0, +1, -1
  function automatic int symbol_of_digit(input int digit);
    return (digit == 1) ? 1 : (digit == 2) ? -1 : 0;
  endfunction

  function automatic int symbol_of_code(input logic [1:0] code);
    return (code == SYM_POS) ? 1 : (code == SYM_NEG) ? -1 : 0;
  endfunction

  function automatic logic [1:0] code_of_digit(input int digit);
    return (digit == 1) ? SYM_POS : (digit == 2) ? SYM_NEG : SYM_ZERO;
  endfunction

  function automatic int saturate(input int value, input int bits);
    int high;
    high = (1 << (bits - 1)) - 1;
    if (value > high) begin
      return high;
    end
    if (value < -high - 1) begin
      return -high - 1;
    end
    return value;
  endfunction

  // A is below B when (A - B) mod 2^16 >= 2^15
  function automatic bit metric_below(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] difference;
    difference = a - b;
    return difference[15];
  endfunction

  task automatic trellis_step(input int k, input logic [9:0] sample, input logic [1:0] code);
    int y;
    int echo;
    int z;
    int product;

    // FFE, dense canceller, sum node
    trellis_x[k & 15] = int'($signed(sample));
    trellis_t[k & (TRELLIS_DENSE - 1)] = symbol_of_code(code);
    y = 0;
    for (int i = 0; i < 16; i++) begin
      y = y + trellis_ffe[i] * trellis_x[(k - i) & 15];
    end
    y = y >>> 8;
    echo = 0;
    for (int j = 0; j < TRELLIS_DENSE; j++) begin
      echo = echo + trellis_dense[j] * trellis_t[(k - j) & (TRELLIS_DENSE - 1)];
    end
    z = saturate(y - echo, 12);
    trellis_z[k & (TRELLIS_RING - 1)] = z;
    trellis_window[k] = trellis_open || (k >= trellis_first && k <= trellis_last);

    trellis_detect(k);
    if (k % 16 == 15) begin
      trellis_traceback(k);
    end

    // timing error
    if (k >= 1 && k + TED_EDGE < CASE_DEPTH) begin
      product = z * trellis_target[(k - 1) & (TRELLIS_RING - 1)]
              - trellis_z[(k - 1) & (TRELLIS_RING - 1)] * trellis_target[k & (TRELLIS_RING - 1)];
      trellis_ted[k + TED_EDGE] = 12'(saturate(product >>> 8, 12));
      trellis_check_ted[k + TED_EDGE] = trellis_window[k];
    end
  endtask

  task automatic trellis_detect(input int n);
    logic [15:0] next_metric [9];
    logic [15:0] candidate [3];
    logic [15:0] lowest;
    int zd [3];
    int gd1;
    int gd2;
    int state;
    int start;
    int a3;
    int a4;
    int branch;
    int error0;
    int error1;
    int error2;
    int residual;
    int level;
    int chosen;
    int best;
    logic [2:0] tie_set;
    int tied_states;

    gd1 = trellis_g1 >>> 4;
    gd2 = trellis_g2 >>> 4;
    for (int i = 0; i < 3; i++) begin
      zd[i] = trellis_z[(n - i) & (TRELLIS_RING - 1)] >>> 4;
    end

    // add-compare-select
    for (int a = 0; a < 3; a++) begin
      for (int a1 = 0; a1 < 3; a1++) begin
        state = 3 * a + a1;
        for (int a2 = 0; a2 < 3; a2++) begin
          start = 3 * a1 + a2;
          a3 = trellis_decision[(n - 1) & (TRELLIS_RING - 1)][start];
          a4 = trellis_decision[(n - 2) & (TRELLIS_RING - 1)][3 * a2 + a3];
          branch = 9 * a + 3 * a1 + a2;
          error0 = zd[0] - (16 * symbol_of_digit(a) + gd1 * symbol_of_digit(a1) + gd2 * symbol_of_digit(a2));
          error1 = zd[1] - (16 * symbol_of_digit(a1) + gd1 * symbol_of_digit(a2) + gd2 * symbol_of_digit(a3));
          error2 = zd[2] - (16 * symbol_of_digit(a2) + gd1 * symbol_of_digit(a3) + gd2 * symbol_of_digit(a4));
          residual = 16 * error0 - trellis_p1[branch] * error1 - trellis_p2[branch] * error2;
          level = ((residual < 0) ? -residual : residual) >>> 3;
          if (level > 63) begin
            level = 63;
          end
          candidate[a2] = trellis_metric[start] + 16'(level * level);
        end
        chosen = 0;
        for (int a2 = 1; a2 < 3; a2++) begin
          if (metric_below(candidate[a2], candidate[chosen])) begin
            chosen = a2;
          end
        end
        next_metric[state] = candidate[chosen];
        trellis_decision[n & (TRELLIS_RING - 1)][state] = 2'(chosen);

        // tie and wrap counts
        if (trellis_window[n]) begin
          lowest = candidate[chosen];
          tie_set = {candidate[2] == lowest, candidate[1] == lowest, candidate[0] == lowest};
          case (tie_set)
            3'b011: acs_ties[0] = acs_ties[0] + 1;
            3'b101: acs_ties[1] = acs_ties[1] + 1;
            3'b110: acs_ties[2] = acs_ties[2] + 1;
            3'b111: acs_ties[3] = acs_ties[3] + 1;
            default: begin
            end
          endcase
          for (int i = 0; i < 3; i++) begin
            if (candidate[i] != lowest && metric_below(lowest, candidate[i]) != (lowest < candidate[i])) begin
              metric_wraps = metric_wraps + 1;
            end
          end
        end
      end
    end
    trellis_metric = next_metric;

    // best state, the lowest number on a tie
    best = 0;
    for (int s = 1; s < 9; s++) begin
      if (metric_below(next_metric[s], next_metric[best])) begin
        best = s;
      end
    end
    trellis_best[n & (TRELLIS_RING - 1)] = best;
    trellis_target[n & (TRELLIS_RING - 1)] = 256 * symbol_of_digit(best / 3) + trellis_g1 * symbol_of_digit(best % 3)
                                           + trellis_g2 * symbol_of_digit(trellis_decision[n & (TRELLIS_RING - 1)][best]);
    if (trellis_window[n]) begin
      tied_states = 0;
      for (int s = 0; s < 9; s++) begin
        if (s != best && next_metric[s] == next_metric[best]) begin
          tied_states = tied_states + 1;
        end
      end
      if (tied_states > 0 && best == 0) begin
        best_ties_zero = best_ties_zero + 1;
      end
      if (tied_states > 0 && best != 0) begin
        best_ties_other = best_ties_other + 1;
      end
    end
  endtask

  // traceback of period q at time n = 16q - 1: merge block q - 1, decode block q - 2
  task automatic trellis_traceback(input int n);
    int state;
    int m;
    state = trellis_best[n & (TRELLIS_RING - 1)];
    m = n;
    repeat (16) begin
      state = 3 * (state % 3) + int'(trellis_decision[m & (TRELLIS_RING - 1)][state]);
      m = m - 1;
    end
    repeat (16) begin
      if (m >= 0 && m + DECISION_EDGE < CASE_DEPTH) begin
        trellis_rx[m + DECISION_EDGE] = code_of_digit(state / 3);
        trellis_check_rx[m + DECISION_EDGE] = trellis_window[m];
      end
      if (m >= 0) begin
        trellis_decided[m & (TRELLIS_RING - 1)] = symbol_of_digit(state / 3);
      end
      state = 3 * (state % 3) + int'(trellis_decision[m & (TRELLIS_RING - 1)][state]);
      m = m - 1;
    end

    if (trellis_adapting) begin
      for (int update = n - 31; update <= n - 16; update++) begin
        if (update >= 0 && update % (1 << trellis_decimation) == 0) begin
          trellis_update(update);
        end
      end
    end
  endtask

  function automatic int sign_of(input int value);
    return (value > 0) ? 1 : (value < 0) ? -1 : 0;
  endfunction

  // Target and predictor updates of index m at step 0. The phase keeps each register within one used
  // value, so the detector never sees them move.
  task automatic trellis_update(input int m);
    int decided [5];
    int error;
    int eh [3];
    int gd1;
    int gd2;
    int branch;
    int residual;

    for (int i = 0; i < 5; i++) begin
      decided[i] = trellis_decided[(m - i) & (TRELLIS_RING - 1)];
    end
    gd1 = trellis_g1 >>> 4;
    gd2 = trellis_g2 >>> 4;

    error = trellis_z[m & (TRELLIS_RING - 1)] - (256 * decided[0] + trellis_g1 * decided[1] + trellis_g2 * decided[2]);
    trellis_g_register[0] = saturate(trellis_g_register[0] + sign_of(error) * decided[1], 16);
    trellis_g_register[1] = saturate(trellis_g_register[1] + sign_of(error) * decided[2], 16);

    for (int i = 0; i < 3; i++) begin
      eh[i] = (trellis_z[(m - i) & (TRELLIS_RING - 1)] >>> 4)
            - (16 * decided[i] + gd1 * decided[i + 1] + gd2 * decided[i + 2]);
    end
    branch = 9 * (decided[0] == 1 ? 1 : decided[0] == -1 ? 2 : 0)
           + 3 * (decided[1] == 1 ? 1 : decided[1] == -1 ? 2 : 0)
           + (decided[2] == 1 ? 1 : decided[2] == -1 ? 2 : 0);
    residual = 16 * eh[0] - trellis_p1[branch] * eh[1] - trellis_p2[branch] * eh[2];
    trellis_p_register[2 * branch] = saturate(trellis_p_register[2 * branch] + sign_of(residual) * sign_of(eh[1]), 16);
    trellis_p_register[2 * branch + 1] = saturate(trellis_p_register[2 * branch + 1] + sign_of(residual) * sign_of(eh[2]), 16);
    trellis_updates = trellis_updates + 1;

    if (trellis_g_register[0] >>> 6 != trellis_g1 || trellis_g_register[1] >>> 6 != trellis_g2
        || trellis_p_register[2 * branch] >>> 11 != trellis_p1[branch]
        || trellis_p_register[2 * branch + 1] >>> 11 != trellis_p2[branch]) begin
      report_error($sformatf("target phase left a used value at update %0d; the reference no longer holds", m));
    end
  endtask

  // TIES RUN STIMULUS
  task automatic trellis_input(input int k);
    int value;
    int unsigned draw;
    value = 0;
    tx_sym = SYM_ZERO;
    if (k >= trellis_burst_start && k < trellis_burst_start + TRELLIS_BURST) begin
      value = 511;
    end else if (k >= trellis_burst_start + TRELLIS_BURST && k < trellis_traffic_end) begin
      value = trellis_sample();
      if (trellis_kind == TRELLIS_MIXED) begin
        draw = next_random();
        tx_sym = draw[1:0];
      end
    end
    adc_data = 10'(value);
  endtask

  function automatic int random_symbol();
    return symbol_of_digit(next_random() % 3);
  endfunction

  function automatic int random_sign();
    return (next_random() % 2 == 0) ? 1 : -1;
  endfunction

  function automatic int clip_sample(input int value);
    return (value > 511) ? 511 : (value < -512) ? -512 : value;
  endfunction

  // Here zd = x >>> 2. Ties come at zd = +-8 and |zd| >= 48, on the ambiguous runs of 1 + D and 1 - D,
  // and after each short burst of the pairs phase, whose predictors tie +1 with -1 there.
  function automatic int trellis_sample();
    int a;
    int a1;
    int a2;
    int pick;
    a = random_symbol();
    a1 = trellis_previous[0];
    a2 = trellis_previous[1];
    trellis_previous = '{a, a1};
    pick = next_random() % 100;

    case (trellis_kind)
      TRELLIS_PLAIN: begin
        if (pick < 30) return random_sign() * 32 + int'(next_random() % 4);
        if (pick < 45) return (next_random() % 2 == 0) ? 192 + int'(next_random() % 320) : -192 - int'(next_random() % 321);
        if (pick < 55) return 64 * a;
        if (pick < 65) return 0;
        return 64 * a + int'(next_random() % 25) - 12;
      end
      TRELLIS_PAIRS: begin
        if (trellis_run_left > 0) begin
          trellis_run_left = trellis_run_left - 1;
          return 511;
        end
        if (pick < 40) begin
          trellis_run_left = 3 + int'(next_random() % 3);
          return (next_random() % 4 != 0) ? 0 : 4 * (int'(next_random() % 9) - 4);
        end
        if (pick < 60) return random_sign() * 32 + int'(next_random() % 4);
        if (pick < 70) return (next_random() % 2 == 0) ? 511 : -512;
        return 64 * a + int'(next_random() % 25) - 12;
      end
      TRELLIS_TARGET: begin
        if (pick < 10) return random_sign() * 32 + int'(next_random() % 4);
        return 64 * a + 16 * a1 + int'(next_random() % 25) - 12;
      end
      TRELLIS_DUOBINARY, TRELLIS_DICODE: begin
        if (trellis_run_left > 0) begin
          trellis_run_left = trellis_run_left - 1;
          return 0;
        end
        if (pick < 6) begin
          trellis_run_left = 8 + int'(next_random() % 24);
          return 0;
        end
        if (pick < 16) return random_sign() * (32 + int'(next_random() % 4));
        if (pick < 24) return random_sign() * (96 + int'(next_random() % 4));
        if (trellis_kind == TRELLIS_DUOBINARY) return 64 * (a + a1) + int'(next_random() % 9) - 4;
        return 64 * (a - a1) + int'(next_random() % 9) - 4;
      end
      default: begin
        if (pick < 5) return int'(next_random() % 1024) - 512;
        return clip_sample(36 * a + 10 * a1 + 4 * a2 + int'(next_random() % 13) - 6);
      end
    endcase
  endfunction

  // coefficients the ties run writes
  task automatic trellis_list_coefficients();
    int dense_taps [8];
    trellis_address = {};
    trellis_written = {};
    for (int i = 0; i < 16; i++) begin
      trellis_address.push_back(ADDR_FFE_TAP + 12'(i));
    end
    dense_taps = '{0, 1, 2, 3, 7, 12, 30, TRELLIS_DENSE - 1};
    if (dense_count < TRELLIS_DENSE) begin
      dense_taps[7] = dense_count - 1;
    end
    for (int i = 0; i < 8; i++) begin
      trellis_address.push_back(ADDR_DENSE_TAP + 12'(dense_taps[i]));
    end
    trellis_address.push_back(ADDR_TARGET_G1);
    trellis_address.push_back(ADDR_TARGET_G2);
    for (int i = 0; i < 54; i++) begin
      trellis_address.push_back(ADDR_PRED + 12'(i));
    end
    for (int i = 0; i < trellis_address.size(); i++) begin
      trellis_written.push_back(reset_value(trellis_address[i]));
    end
  endtask

  function automatic logic [15:0] scaled(input int used, input int shift);
    return 16'((used << shift) | int'(next_random() % (1 << shift)));
  endfunction

  // Each phase keeps the burst saturating every branch metric: the mixed phase holds |gd1| + |gd2| <= 24,
  // predictors at most 2 and the main FFE tap 600 above the rest, the target phase predictors of 0 or below.
  task automatic trellis_draw(input trellis_kind_t kind, output logic [15:0] values [$]);
    logic [11:0] address;
    int branch;
    int a;
    int a1;
    values = {};
    for (int i = 0; i < trellis_address.size(); i++) begin
      address = trellis_address[i];
      if (kind != TRELLIS_MIXED) begin
        values.push_back(16'h0000);
        if (address == ADDR_FFE_TAP + 12'(FFE_MAIN_TAP)) values[i] = 16'(1024 << 4);
        if (address == ADDR_TARGET_G1 && kind == TRELLIS_DUOBINARY) values[i] = 16'(256 << 6);
        if (address == ADDR_TARGET_G1 && kind == TRELLIS_DICODE) values[i] = 16'(-256 << 6);
        if (address == ADDR_TARGET_G1 && kind == TRELLIS_TARGET) values[i] = 16'(-32766);
        if (address == ADDR_TARGET_G2 && kind == TRELLIS_TARGET) values[i] = 16'(32740);
        if (kind == TRELLIS_TARGET && address >= ADDR_PRED) begin
          values[i] = (int'(address) % 3 == 0) ? 16'(-32766 + int'(next_random() % 4))
                                                : 16'(((int'(next_random() % 3) - 2) << 11) | 1024);
        end
        if (kind == TRELLIS_PAIRS && address >= ADDR_PRED && address[0] == 1'b1) begin
          branch = (int'(address) - int'(ADDR_PRED)) / 2;
          a = branch / 9;
          a1 = (branch / 3) % 3;
          if (branch % 3 == 0) begin
            values[i] = scaled((a == 1 || (a == 0 && a1 != 1)) ? 2 : -2, 11);
          end
        end
      end else if (address < ADDR_WIN_TAP) begin
        if (int'(address) == FFE_MAIN_TAP) begin
          values.push_back(scaled(1800, 4));
        end else if (address <= 12'd5) begin
          values.push_back(scaled(int'(next_random() % 241) - 120, 4));
        end else begin
          values.push_back(16'h0000);
        end
      end else if (address >= ADDR_DENSE_TAP) begin
        values.push_back(scaled(int'(next_random() % 241) - 120, 4));
      end else if (address == ADDR_TARGET_G1 || address == ADDR_TARGET_G2) begin
        values.push_back(scaled(int'(next_random() % 384) - 192, 6));
      end else begin
        values.push_back(scaled(int'(next_random() % 19) - 16, 11));
      end
    end
  endtask

  // used values for the reference
  task automatic trellis_load(input logic [15:0] values [$]);
    int value;
    int branch;
    for (int i = 0; i < trellis_address.size(); i++) begin
      value = int'($signed(values[i]));
      if (trellis_address[i] == ADDR_TARGET_G1 || trellis_address[i] == ADDR_TARGET_G2) begin
        trellis_g_register[int'(trellis_address[i]) - int'(ADDR_TARGET_G1)] = value;
      end
      if (trellis_address[i] >= ADDR_PRED && trellis_address[i] < ADDR_DENSE_TAP) begin
        trellis_p_register[int'(trellis_address[i]) - int'(ADDR_PRED)] = value;
      end
      if (trellis_address[i] < ADDR_WIN_TAP) begin
        trellis_ffe[trellis_address[i]] = value >>> 4;
      end else if (trellis_address[i] >= ADDR_DENSE_TAP) begin
        trellis_dense[int'(trellis_address[i]) - int'(ADDR_DENSE_TAP)] = value >>> 4;
      end else if (trellis_address[i] == ADDR_TARGET_G1) begin
        trellis_g1 = value >>> 6;
      end else if (trellis_address[i] == ADDR_TARGET_G2) begin
        trellis_g2 = value >>> 6;
      end else begin
        branch = (int'(trellis_address[i]) - int'(ADDR_PRED)) / 2;
        if (trellis_address[i][0]) begin
          trellis_p2[branch] = value >>> 11;
        end else begin
          trellis_p1[branch] = value >>> 11;
        end
      end
    end
  endtask

  task automatic trellis_phase(input trellis_kind_t kind);
    logic [15:0] values [$];
    int writes;

    trellis_draw(kind, values);
    writes = 0;
    for (int i = 0; i < trellis_address.size(); i++) begin
      if (values[i] !== trellis_written[i]) begin
        register_write(trellis_address[i], values[i]);
        trellis_written[i] = values[i];
        writes = writes + 1;
      end
    end
    trellis_load(values);
    if (kind == TRELLIS_TARGET) begin
      register_write(ADDR_TARGET_CFG, 16'h0060);
      register_write(ADDR_PRED_CFG, 16'h0060);
      wait_edges(TRELLIS_QUIET);
      register_write(ADDR_ADAPT_CTRL, 16'h0018);
      trellis_decimation = 6;
      trellis_adapting = 1'b1;
    end

    trellis_open = 1'b0;
    trellis_kind = kind;
    trellis_run_left = 0;
    trellis_previous = '{0, 0};
    trellis_burst_start = symbol_edge + TRELLIS_LEAD;
    trellis_traffic_end = trellis_burst_start + TRELLIS_BURST + TRELLIS_TRAFFIC;
    trellis_first = trellis_burst_start + TRELLIS_SETTLE;
    trellis_last = trellis_traffic_end + TRELLIS_TAIL;
    $display("ties phase %s: %0d register writes, burst at edge %0d, compared from time %0d to %0d",
             kind.name(), writes, trellis_burst_start, trellis_first, trellis_last);
    wait_for_edge(trellis_last + DECISION_EDGE + TRELLIS_LEAD);
    if (kind == TRELLIS_TARGET) begin
      check_target_adaptation();
    end
  endtask

  // adapted registers against the reference
  task automatic check_target_adaptation();
    logic [15:0] value;
    int moved;
    int at_rail;
    wait_edges(TRELLIS_QUIET);
    register_write(ADDR_ADAPT_CTRL, 16'h0000);
    trellis_adapting = 1'b0;
    moved = 0;
    at_rail = 0;
    for (int i = 0; i < trellis_address.size(); i++) begin
      if (trellis_address[i] >= ADDR_TARGET_G1 && trellis_address[i] < ADDR_DENSE_TAP) begin
        register_read(trellis_address[i], value);
        if (trellis_address[i] < ADDR_PRED) begin
          check_adapted(trellis_address[i], value, trellis_g_register[int'(trellis_address[i]) - int'(ADDR_TARGET_G1)]);
        end else begin
          check_adapted(trellis_address[i], value, trellis_p_register[int'(trellis_address[i]) - int'(ADDR_PRED)]);
        end
        if (value !== trellis_written[i]) begin
          moved = moved + 1;
        end
        if (value == 16'h7FFF || value == 16'h8000) begin
          at_rail = at_rail + 1;
        end
        trellis_written[i] = value;
      end
    end
    $display("ties target phase: %0d updates, G1 %0d, G2 %0d, %0d of 56 registers moved, %0d at a rail",
             trellis_updates, trellis_g_register[0], trellis_g_register[1], moved, at_rail);
    if (moved == 0) begin
      report_error("target phase moved no target or predictor register");
    end
  endtask

  task automatic check_adapted(input logic [11:0] address, input logic [15:0] value, input int expected);
    if (value !== 16'(expected)) begin
      report_error($sformatf("adapted register 0x%03x reads %0d, the reference gives %0d", address, $signed(value), expected));
    end
  endtask

  // tie-breaks against the reference
  task automatic run_ties();
    logic [15:0] value;
    trellis_kind_t kinds [7];

    trellis_reset();
    input_mode = INPUT_TRELLIS;
    compare_enable = 1'b0;
    power_on_reset();
    register_read(ADDR_DENSE_COUNT, value);
    dense_count = int'(value);
    trellis_list_coefficients();
    register_write(ADDR_ADAPT_CTRL, 16'h0000);

    kinds = '{TRELLIS_PLAIN, TRELLIS_PAIRS, TRELLIS_DUOBINARY, TRELLIS_DICODE, TRELLIS_TARGET, TRELLIS_MIXED, TRELLIS_MIXED};
    for (int p = 0; p < 7; p++) begin
      trellis_phase(kinds[p]);
    end

    $display("ties: add-compare-select ties 0/+1 %0d, 0/-1 %0d, +1/-1 %0d, all three %0d, %0d wrapped compares",
             acs_ties[0], acs_ties[1], acs_ties[2], acs_ties[3], metric_wraps);
    $display("ties: best-state ties won by state 0 %0d, by another state %0d", best_ties_zero, best_ties_other);
    for (int i = 0; i < 4; i++) begin
      if (acs_ties[i] < TRELLIS_MIN_TIES) begin
        report_error($sformatf("only %0d add-compare-select ties of kind %0d, fewer than %0d", acs_ties[i], i, TRELLIS_MIN_TIES));
      end
    end
    if (best_ties_zero < TRELLIS_MIN_TIES || best_ties_other < TRELLIS_MIN_TIES) begin
      report_error($sformatf("only %0d and %0d best-state ties, fewer than %0d", best_ties_zero, best_ties_other, TRELLIS_MIN_TIES));
    end
    if (metric_wraps < TRELLIS_MIN_TIES) begin
      report_error($sformatf("only %0d compares across the path-metric wrap", metric_wraps));
    end
  endtask

  // REGISTER RUN
  task automatic build_register_list(output logic [11:0] addresses[$], input bit all_dense);
    addresses = {};
    for (int i = 0; i < 16; i++) begin
      addresses.push_back(ADDR_FFE_TAP + 12'(i));
    end
    for (int i = 0; i < 64; i++) begin
      addresses.push_back(ADDR_WIN_TAP + 12'(i));
    end
    addresses.push_back(ADDR_TARGET_G1);
    addresses.push_back(ADDR_TARGET_G2);
    for (int i = 0; i < 54; i++) begin
      addresses.push_back(ADDR_PRED + 12'(i));
    end
    // two taps of every group of sixteen dense taps, and the last
    for (int j = 0; j < dense_count; j++) begin
      if (all_dense || j % 16 == (j / 16) % 16 || j % 16 == 15 - (j / 16) % 16 || j == dense_count - 1) begin
        addresses.push_back(ADDR_DENSE_TAP + 12'(j));
      end
    end
  endtask

  function automatic logic [15:0] pattern(input logic [11:0] address, input int salt);
    int unsigned mix;
    mix = (int'(address) + 1) * 32'h9E37_79B1 + salt * 32'h85EB_CA6B;
    mix = mix ^ (mix >> 15);
    case (int'(address) % 11)
      0: return 16'h8000;
      1: return 16'h7FFF;
      2: return 16'hFFFF;
      default: return mix[15:0];
    endcase
  endfunction

  // distinct per register and pass
  function automatic logic [15:0] distinct_value(input logic [11:0] address, input int pass);
    logic [3:0] top;
    top = address[0] ? ~4'(pass) : 4'(pass);
    return {top, address ^ 12'(pass * 12'h5A5)};
  endfunction

  // All writes come before the first read, so that a write that also lands on another address shows.
  task automatic check_distinct_coefficients(input logic [11:0] addresses[$], input int pass, input bit reverse,
                                             input string what);
    int count;
    int index;
    count = addresses.size();
    for (int i = 0; i < count; i++) begin
      index = reverse ? count - 1 - i : i;
      register_write(addresses[index], distinct_value(addresses[index], pass));
    end
    for (int i = 0; i < count; i++) begin
      check_register(addresses[i], distinct_value(addresses[i], pass), what);
    end
  endtask

  task automatic check_reset_values(input logic [11:0] addresses[$]);
    for (int i = 0; i < addresses.size(); i++) begin
      check_register(addresses[i], reset_value(addresses[i]), "reset value");
    end
    for (int w = 0; w < 4; w++) begin
      check_register(ADDR_WIN_OFFSET + 12'(w), reset_value(ADDR_WIN_OFFSET + 12'(w)), "reset value");
    end
    for (logic [11:0] address = ADDR_ADAPT_CTRL; address <= ADDR_SLIDE_HOLD; address++) begin
      check_register(address, reset_value(address), "reset value");
    end
    check_register(ADDR_ID, ID_VALUE, "identifier");
  endtask

  task automatic check_control_registers();
    logic [15:0] values [4];
    values = '{16'hFFFF, 16'h0000, 16'hA0A5, 16'h05FA};
    for (int i = 0; i < 4; i++) begin
      write_and_check(ADDR_ADAPT_CTRL, values[i], "ADAPT_CTRL");
      for (logic [11:0] address = ADDR_FFE_CFG; address <= ADDR_PRED_CFG; address++) begin
        write_and_check(address, values[i] ^ 16'(address), "unit configuration");
      end
      write_and_check(ADDR_SLIDE_HOLD, values[i], "SLIDE_HOLD");
    end
    write_and_check(ADDR_SLIDE_MARGIN, 16'hFFFF, "SLIDE_MARGIN");
    write_and_check(ADDR_SLIDE_MARGIN, 16'h0000, "SLIDE_MARGIN of 0");
    write_and_check(ADDR_SLIDE_MARGIN, 16'hA5A5, "SLIDE_MARGIN");
    write_and_check(ADDR_SLIDE_MARGIN, 16'hF000, "SLIDE_MARGIN with a zero field");
    write_and_check(ADDR_SLIDE_MARGIN, 16'h0001, "SLIDE_MARGIN");

    for (logic [11:0] address = ADDR_ADAPT_CTRL; address <= ADDR_SLIDE_HOLD; address++) begin
      write_and_check(address, reset_value(address), "restored control");
    end
  endtask

  task automatic check_read_only();
    logic [15:0] status_before;
    logic [15:0] status_after;
    register_read(ADDR_STATUS, status_before);
    register_write(ADDR_ID, 16'hFFFF);
    register_write(ADDR_DENSE_COUNT, 16'h0000);
    register_write(ADDR_STATUS, 16'hFFFF);
    check_register(ADDR_ID, ID_VALUE, "read-only ID");
    check_register(ADDR_DENSE_COUNT, 16'(dense_count), "read-only DENSE_COUNT");
    register_read(ADDR_STATUS, status_after);
    if (status_after[0] !== status_before[0] || (status_after & 16'hFF0E) !== 16'h0000) begin
      report_error($sformatf("STATUS reads 0x%04x after a write, 0x%04x before", status_after, status_before));
    end
  endtask

  task automatic check_unmapped();
    logic [11:0] unmapped[$];
    logic [11:0] aliased[$];
    logic [15:0] values_before[$];
    logic [15:0] value;

    unmapped = {12'h010, 12'h0FF, 12'h1FF, 12'h244, 12'h27F, 12'h282, 12'h2FF, 12'h336, 12'h3FF,
                 12'h708, 12'h7EF, 12'h7F3, 12'h7FF, 12'h800, 12'h803, 12'hA00, 12'hA40, 12'hB00,
                 12'hC00, 12'hE80, 12'hF00, 12'hFF0, 12'hFFF};
    if (dense_count < 768) begin
      unmapped.push_back(ADDR_DENSE_TAP + 12'(dense_count));
      unmapped.push_back(12'h6FF);
    end

    // mapped registers that a decoder ignoring address bit 11 or 10 would hit
    aliased = {12'h003, 12'h000, 12'h200, 12'h240, 12'h300, 12'h700, 12'h7F0};
    for (int i = 0; i < aliased.size(); i++) begin
      register_read(aliased[i], value);
      values_before.push_back(value);
    end

    for (int i = 0; i < unmapped.size(); i++) begin
      register_write(unmapped[i], (unmapped[i] == 12'hF00) ? 16'h0000 : pattern(unmapped[i], 7));
      check_register(unmapped[i], 16'h0000, "unmapped address");
    end
    for (int i = 0; i < aliased.size(); i++) begin
      check_register(aliased[i], values_before[i], "register beside an unmapped write");
    end
  endtask

  task automatic check_offsets();
    logic [15:0] values[$];
    values = {16'd0, 16'd5, 16'd15, 16'd16, 16'd17, 16'd3979, 16'd3980, 16'd3981, 16'd4000,
               16'h0FFF, 16'hF123, 16'h8010, 16'd2048};
    for (int i = 0; i < values.size(); i++) begin
      write_and_check(ADDR_WIN_OFFSET + 12'(i % 4), values[i], "clamped offset");
    end
  endtask

  // one dominant end tap per window
  task automatic check_slide();
    logic [15:0] start_offset [4];
    logic [15:0] taps [4][16];
    logic [15:0] value;

    start_offset = '{16'd1000, 16'd2000, 16'd16, 16'd3980};
    for (int w = 0; w < 4; w++) begin
      for (int j = 0; j < 16; j++) begin
        taps[w][j] = 16'(j * 256 + w * 16);
      end
    end
    taps[0][0] = 16'h2000;
    taps[1][15] = 16'hE000;
    taps[2][0] = 16'hE000;
    taps[3][15] = 16'h2000;

    register_write(ADDR_ADAPT_CTRL, 16'h001F);
    register_write(ADDR_WIN_CFG, 16'h0070);
    register_write(ADDR_SLIDE_MARGIN, 16'd16);
    register_write(ADDR_SLIDE_HOLD, 16'd1);
    for (int w = 0; w < 4; w++) begin
      register_write(ADDR_WIN_OFFSET + 12'(w), start_offset[w]);
      for (int j = 0; j < 16; j++) begin
        register_write(ADDR_WIN_TAP + 12'(16 * w + j), taps[w][j]);
      end
    end
    wait_edges(300);

    register_write(ADDR_ADAPT_CTRL, 16'h0F1F);
    wait_edges(1200);
    register_write(ADDR_ADAPT_CTRL, 16'h001F);

    check_register(ADDR_WIN_OFFSET + 12'd0, start_offset[0] - 16'd1, "window 0 after a slide to newer symbols");
    check_register(ADDR_WIN_OFFSET + 12'd1, start_offset[1] + 16'd1, "window 1 after a slide to older symbols");
    check_register(ADDR_WIN_OFFSET + 12'd2, start_offset[2], "window 2 held at the lower end");
    check_register(ADDR_WIN_OFFSET + 12'd3, start_offset[3], "window 3 held at the upper end");

    check_register(ADDR_WIN_TAP + 12'd0, 16'h0000, "window 0 tap 0 after the slide");
    check_register(ADDR_WIN_TAP + 12'd1, taps[0][0], "window 0 tap 1 after the slide");
    check_register(ADDR_WIN_TAP + 12'd15, taps[0][14], "window 0 tap 15 after the slide");
    check_register(ADDR_WIN_TAP + 12'd16, taps[1][1], "window 1 tap 0 after the slide");
    check_register(ADDR_WIN_TAP + 12'd30, taps[1][15], "window 1 tap 14 after the slide");
    check_register(ADDR_WIN_TAP + 12'd31, 16'h0000, "window 1 tap 15 after the slide");
    check_register(ADDR_WIN_TAP + 12'd32, taps[2][0], "window 2 tap 0 unmoved");
    check_register(ADDR_WIN_TAP + 12'd63, taps[3][15], "window 3 tap 15 unmoved");

    register_read(ADDR_STATUS, value);
    if (value[7:4] !== 4'h0) begin
      report_error($sformatf("STATUS 0x%04x shows a reload long after the last slide", value));
    end
  endtask

  // One tap short of the margin blocks a slide; the run moves the blocking tap through every position.
  // Auto-slide is off while a lone end tap could stand in the window.
  task automatic check_slide_margin();
    logic [15:0] start_offset [4];
    logic [15:0] saved_offset [4];
    logic [15:0] offset;
    int end_tap;
    int blocker;
    int previous;

    for (int w = 0; w < 4; w++) begin
      register_read(ADDR_WIN_OFFSET + 12'(w), saved_offset[w]);
    end
    start_offset = '{16'd1100, 16'd1700, 16'd2300, 16'd2900};
    register_write(ADDR_ADAPT_CTRL, 16'h001F);
    register_write(ADDR_WIN_CFG, 16'h0070);
    register_write(ADDR_SLIDE_MARGIN, 16'd16);
    register_write(ADDR_SLIDE_HOLD, 16'd1);
    for (int w = 0; w < 4; w++) begin
      register_write(ADDR_WIN_OFFSET + 12'(w), start_offset[w]);
      for (int j = 0; j < 16; j++) begin
        register_write(ADDR_WIN_TAP + 12'(16 * w + j), 16'h0000);
      end
    end

    for (int direction = 0; direction < 2; direction++) begin
      end_tap = (direction == 0) ? 15 : 0;
      previous = -1;
      for (int step = 0; step < 15; step++) begin
        // each window walks the blocker through the other fifteen taps in its own order
        for (int w = 0; w < 4; w++) begin
          blocker = (step + 4 * w) % 15 + (direction == 0 ? 0 : 1);
          register_write(ADDR_WIN_TAP + 12'(16 * w + blocker), 16'((w < 2 ? 85 : -85) << 4));
          if (previous >= 0) begin
            register_write(ADDR_WIN_TAP + 12'(16 * w + (previous + 4 * w) % 15 + (direction == 0 ? 0 : 1)), 16'h0000);
          end else begin
            register_write(ADDR_WIN_TAP + 12'(16 * w + end_tap), 16'((w % 2 == 0 ? 100 : -100) << 4));
          end
        end
        if (previous < 0) begin
          register_write(ADDR_ADAPT_CTRL, 16'h0F1F);
        end
        previous = step;
        wait_edges(300);
        for (int w = 0; w < 4; w++) begin
          register_read(ADDR_WIN_OFFSET + 12'(w), offset);
          if (offset !== start_offset[w]) begin
            report_error($sformatf("window %0d slid to %0d with tap %0d one short of the margin (end tap %0d)",
                                   w, offset, (step + 4 * w) % 15 + (direction == 0 ? 0 : 1), end_tap));
            register_write(ADDR_WIN_OFFSET + 12'(w), start_offset[w]);
          end
        end
      end

      // exactly at the margin the window slides
      for (int w = 0; w < 4; w++) begin
        blocker = (14 + 4 * w) % 15 + (direction == 0 ? 0 : 1);
        register_write(ADDR_WIN_TAP + 12'(16 * w + blocker), 16'((w < 2 ? 84 : -84) << 4));
      end
      wait_edges(300);
      register_write(ADDR_ADAPT_CTRL, 16'h001F);
      for (int w = 0; w < 4; w++) begin
        start_offset[w] = (direction == 0) ? start_offset[w] + 16'd1 : start_offset[w] - 16'd1;
        check_register(ADDR_WIN_OFFSET + 12'(w), start_offset[w], "window slide exactly at the margin");
        for (int j = 0; j < 16; j++) begin
          register_write(ADDR_WIN_TAP + 12'(16 * w + j), 16'h0000);
        end
      end
    end
    for (int w = 0; w < 4; w++) begin
      register_write(ADDR_WIN_OFFSET + 12'(w), saved_offset[w]);
    end
  endtask

  // PLACED ACCESSES
  // The acknowledge timing does not tell on which clk_sym edge an access is made, and the bench
  // stays at the ports, so it follows the crossing sequence of the specification. The forwarded
  // request rises at the second clk_reg edge after the request is driven, and the access is made at
  // the fourth clk_sym edge after that. An access placed one edge off makes the checks below fail.
  function automatic real forward_position(input real fall_ns);
    return (fall_ns + 1.5 * REG_PERIOD_NS - symbol_rise_ns) / symbol_step_ns;
  endfunction

  // -1 where the forwarded request rises too close to a clk_sym edge
  function automatic int access_edge(input real fall_ns);
    real position;
    int  count;
    position = forward_position(fall_ns);
    count = int'($floor(position));
    if (position - count < AIM_GUARD || position - count > 1.0 - AIM_GUARD) begin
      return -1;
    end
    return symbol_edge + count + FORWARD_TO_ACCESS;
  endfunction

  // Called at a falling edge of clk_reg, gives the number of falling edges to wait so that a request
  // driven after the last of them is made at the target edge, or -1.
  function automatic int cycles_to_edge(input int target);
    int landing;
    int cycle;
    landing = -1;
    cycle = 0;
    while (landing <= target) begin
      cycle = cycle + 1;
      landing = access_edge($realtime + cycle * REG_PERIOD_NS);
      if (landing == target) begin
        return cycle;
      end
    end
    return -1;
  endfunction

  task automatic placed_access(input bit write, input logic [11:0] address, input logic [15:0] data,
                               input int target, output logic [15:0] read_data);
    int cycles;
    bit acknowledged;
    @(negedge clk_reg);
    cycles = cycles_to_edge(target);
    read_data = 16'h0000;
    if (cycles < 0) begin
      report_error($sformatf("no clk_reg edge left to place the access to 0x%03x on edge %0d", address, target));
      return;
    end
    repeat (cycles - 1) @(negedge clk_reg);
    request_begin(write, address, data);
    request_wait_ack(ACCESS_TIMEOUT, acknowledged, read_data);
    request_end();
  endtask

  function automatic int due_edge_from(input int earliest);
    return UPDATE_EDGE + SLIDE_PERIOD * ((earliest - UPDATE_EDGE + SLIDE_PERIOD - 1) / SLIDE_PERIOD);
  endfunction

  function automatic logic [15:0] slid_tap(input logic [15:0] taps [16], input int j, input bit newer);
    if (newer) begin
      return (j == 0) ? 16'h0000 : taps[j - 1];
    end
    return (j == 15) ? 16'h0000 : taps[j + 1];
  endfunction

  // one error for the offset and one for the taps
  task automatic check_window(input int w, input logic [15:0] offset, input logic [15:0] taps [16], input string what);
    logic [15:0] value;
    logic [15:0] first_value;
    int differing;
    int first_tap;
    check_register(ADDR_WIN_OFFSET + 12'(w), offset, $sformatf("%s, window %0d offset", what, w));
    differing = 0;
    first_tap = 0;
    first_value = 16'h0000;
    for (int j = 0; j < 16; j++) begin
      register_read(ADDR_WIN_TAP + 12'(16 * w + j), value);
      if (value !== taps[j]) begin
        if (differing == 0) begin
          first_tap = j;
          first_value = value;
        end
        differing = differing + 1;
      end
    end
    if (differing > 0) begin
      report_error($sformatf("%s: window %0d tap %0d reads 0x%04x, expected 0x%04x (%0d of 16 taps differ)",
                             what, w, first_tap, first_value, taps[first_tap], differing));
    end
  endtask

  // The access must be made before 'deadline', by the same reckoning as a placed one.
  task automatic access_before(input bit write, input logic [11:0] address, input logic [15:0] data,
                               input int deadline, input string what, output logic [15:0] read_data);
    int landing;
    @(negedge clk_reg);
    landing = symbol_edge + int'($floor(forward_position($realtime + REG_PERIOD_NS) + AIM_GUARD)) + FORWARD_TO_ACCESS;
    if (landing >= deadline) begin
      report_error($sformatf("%s: access to 0x%03x made on edge %0d, not before edge %0d", what, address, landing, deadline));
    end
    if (write) begin
      register_write(address, data);
      read_data = 16'h0000;
    end else begin
      register_read(address, read_data);
    end
  endtask

  // A write to the offset or to a tap of window 'target' is made on the edge at which it would slide.
  // Window 'control' is set up alike and takes no write, so it must slide on that edge.
  task automatic check_slide_write(input bit offset_write, input int target, input int control, input bit newer,
                                   input logic [15:0] target_offset, input logic [15:0] control_offset);
    logic [15:0] taps [2][16];
    logic [15:0] expected [16];
    logic [11:0] address;
    logic [15:0] data;
    logic [15:0] offset_after;
    logic [15:0] value;
    logic [15:0] slide_on;
    int window [2];
    int end_tap;
    int slide_edge;
    int read_edge;
    int candidate;
    string what;

    window = '{target, control};
    end_tap = newer ? 0 : 15;
    slide_on = 16'h001F | 16'(1 << (8 + target)) | 16'(1 << (8 + control));
    register_write(ADDR_ADAPT_CTRL, 16'h001F);
    register_write(ADDR_WIN_CFG, 16'h0070);
    register_write(ADDR_SLIDE_MARGIN, 16'd16);
    register_write(ADDR_SLIDE_HOLD, 16'd1);
    for (int i = 0; i < 2; i++) begin
      register_write(ADDR_WIN_OFFSET + 12'(window[i]), (i == 0) ? target_offset : control_offset);
      for (int j = 0; j < 16; j++) begin
        taps[i][j] = (j == end_tap) ? (newer ? 16'h2000 : 16'hE000) : 16'(j * 256 + window[i] * 16);
        register_write(ADDR_WIN_TAP + 12'(16 * window[i] + j), taps[i][j]);
      end
    end

    if (offset_write) begin
      address = ADDR_WIN_OFFSET + 12'(target);
      data = 16'd1700;
      offset_after = clamp_offset(data);
      what = "offset write on the edge of a slide";
    end else begin
      address = ADDR_WIN_TAP + 12'(16 * target + 7);
      data = 16'hF9C0;
      offset_after = target_offset;
      what = "tap write on the edge of a slide";
    end

    // due edge at least one reload and one update away
    @(negedge clk_reg);
    slide_edge = due_edge_from(symbol_edge + 3 * SLIDE_PERIOD);
    candidate = 0;
    while (cycles_to_edge(slide_edge) < 0) begin
      slide_edge = slide_edge + SLIDE_PERIOD;
      candidate = candidate + 1;
      if (candidate == AIM_CANDIDATES) begin
        report_error($sformatf("%s: none of %0d due edges can take a placed access", what, AIM_CANDIDATES));
        return;
      end
    end

    // auto-slide on between two due edges, then the write on the second
    wait_for_edge(slide_edge - SLIDE_PERIOD);
    register_write(ADDR_ADAPT_CTRL, slide_on);
    placed_access(1'b1, address, data, slide_edge, value);
    $display("%s: window %0d written on edge %0d, window %0d slides there", what, target, slide_edge, control);

    if (offset_write) begin
      access_before(1'b0, ADDR_STATUS, 16'h0000, slide_edge + RELOAD_HOLD_EDGES, what, value);
      if (value[4 + target] !== 1'b1 || value[4 + control] !== 1'b1) begin
        report_error($sformatf("%s: STATUS 0x%04x, windows %0d and %0d should reload", what, value, target, control));
      end

      // After a write on the due edge the hold also covers the next due edge, the one after counts
      // the update and the third may slide. A write one edge early would have the window slid by now.
      read_edge = slide_edge + RELOAD_HOLD_EDGES + SLIDE_PERIOD + 1;
      @(negedge clk_reg);
      while (cycles_to_edge(read_edge) < 0) begin
        read_edge = read_edge + 1;
      end
      placed_access(1'b0, ADDR_WIN_OFFSET + 12'(target), 16'h0000, read_edge, value);
      if (value !== offset_after) begin
        report_error($sformatf("%s: window %0d offset %0d before edge %0d, expected %0d", what, target, value, read_edge,
                               offset_after));
      end
      access_before(1'b1, ADDR_ADAPT_CTRL, 16'h001F, slide_edge + RELOAD_HOLD_EDGES + 2 * SLIDE_PERIOD, what, value);
    end else begin
      access_before(1'b1, ADDR_ADAPT_CTRL, 16'h001F, slide_edge + SLIDE_PERIOD, what, value);
    end

    // target written and unshifted, control slid
    for (int j = 0; j < 16; j++) begin
      expected[j] = (!offset_write && j == 7) ? data : taps[0][j];
    end
    check_window(target, offset_after, expected, what);
    taps[0] = expected;
    for (int j = 0; j < 16; j++) begin
      expected[j] = slid_tap(taps[1], j, newer);
    end
    check_window(control, newer ? control_offset - 16'd1 : control_offset + 16'd1, expected,
                 {what, " of another window"});

    // a later slide from the written state
    register_write(ADDR_ADAPT_CTRL, 16'h001F | 16'(1 << (8 + target)));
    wait_edges(2 * SLIDE_PERIOD);
    register_write(ADDR_ADAPT_CTRL, 16'h001F);
    for (int j = 0; j < 16; j++) begin
      expected[j] = slid_tap(taps[0], j, newer);
    end
    check_window(target, newer ? offset_after - 16'd1 : offset_after + 16'd1, expected, {what, ", later slide"});

    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 16; j++) begin
        register_write(ADDR_WIN_TAP + 12'(16 * window[i] + j), 16'h0000);
      end
    end
  endtask

  // With the FFE at a gain of 8, a sample of 511 t(k - d) asks for a tap of about 4088 at delay d + 3,
  // which keeps pushing that tap into its rail. A wrapping update would throw it to the other rail.
  task automatic check_push_to_rail();
    logic [11:0] target;
    logic [15:0] value;
    logic [15:0] rail;
    int step;
    int sign;
    int distance;
    int stride;
    int pushed;

    register_write(ADDR_ADAPT_CTRL, 16'h0000);
    for (int i = 0; i < 16; i++) begin
      register_write(ADDR_FFE_TAP + 12'(i), (i == FFE_MAIN_TAP) ? 16'h7FFF : 16'h0000);
    end
    register_write(ADDR_TARGET_G1, 16'h0000);
    register_write(ADDR_TARGET_G2, 16'h0000);
    for (int w = 0; w < 4; w++) begin
      register_write(ADDR_WIN_OFFSET + 12'(w), 16'(PUSH_OFFSET + 20 * w));
    end
    for (int i = 0; i < 64; i++) begin
      register_write(ADDR_WIN_TAP + 12'(i), 16'h0000);
    end
    for (int j = 0; j < dense_count; j++) begin
      register_write(ADDR_DENSE_TAP + 12'(j), 16'h0000);
    end
    stride = (dense_count + 127) / 128;

    // every window tap and dense tap, each rail once
    pushed = 0;
    for (int pass = 0; pass < 2; pass++) begin
      step = (pass == 0) ? 0 : PUSH_STEP;
      register_write(ADDR_DENSE_CFG, 16'(step));
      register_write(ADDR_WIN_CFG, 16'(step));
      register_write(ADDR_ADAPT_CTRL, 16'h0006);
      for (int i = 0; i < 64 + dense_count; i += (i < 64) ? 1 : stride) begin
        if (i < 64) begin
          target = ADDR_WIN_TAP + 12'(i);
          echo_delay = PUSH_OFFSET + 20 * (i / 16) + i % 16 - FFE_MAIN_TAP;
        end else begin
          target = ADDR_DENSE_TAP + 12'(i - 64);
          echo_delay = i - 64 - FFE_MAIN_TAP;
        end
        sign = ((i + pass) % 2 == 0) ? 1 : -1;
        rail = (sign > 0) ? 16'h7FFF : 16'h8000;
        distance = 3 * (1 << step) + (1 << step) / 2;
        register_write(target, (sign > 0) ? 16'(32767 - distance) : 16'(-32768 + distance));
        echo_sign = sign;
        echo_draining = 1'b0;
        input_mode = INPUT_ECHO;
        wait_edges(PUSH_EDGES);

        // the echo of the last symbols still arrives, or it would pull the tap back
        echo_draining = 1'b1;
        wait_edges(echo_delay + FFE_MAIN_TAP + UPDATE_EDGE + 20);
        input_mode = INPUT_ZERO;
        register_read(target, value);
        if (value !== rail) begin
          report_error($sformatf("tap 0x%03x pushed toward %0d in steps of %0d reads %0d",
                                 target, $signed(rail), 1 << step, $signed(value)));
        end
        register_write(target, 16'h0000);
        pushed = pushed + 1;
      end
    end
    register_write(ADDR_ADAPT_CTRL, 16'h001F);
    $display("%0d echo taps pushed into a rail", pushed);
  endtask

  // coefficient sample of each unit
  task automatic sample_units(output logic [11:0] addresses[$], output logic [15:0] values[$]);
    logic [15:0] value;
    addresses = {};
    values = {};
    for (int i = 0; i < 16; i++) begin
      addresses.push_back(ADDR_FFE_TAP + 12'(i));
    end
    for (int j = 0; j < 16; j++) begin
      addresses.push_back(ADDR_WIN_TAP + 12'(j));
    end
    addresses.push_back(ADDR_TARGET_G1);
    addresses.push_back(ADDR_TARGET_G2);
    for (int b = 0; b < 54; b += 3) begin
      addresses.push_back(ADDR_PRED + 12'(b));
    end
    for (int j = 0; j < 16 && j < dense_count; j++) begin
      addresses.push_back(ADDR_DENSE_TAP + 12'(j));
    end
    for (int i = 0; i < addresses.size(); i++) begin
      register_read(addresses[i], value);
      values.push_back(value);
    end
  endtask

  function automatic int unit_of(input logic [11:0] address);
    if (address < ADDR_WIN_TAP) return 0;
    if (address < ADDR_TARGET_G1) return 1;
    if (address < ADDR_PRED) return 2;
    if (address < ADDR_DENSE_TAP) return 3;
    return 4;
  endfunction

  // moved and held units
  task automatic compare_units(input logic [11:0] addresses[$], input logic [15:0] values_before[$], input logic [15:0] values_after[$],
                               input logic [4:0] moving, input string what);
    int changed [5];
    int unit;
    changed = '{0, 0, 0, 0, 0};
    for (int i = 0; i < addresses.size(); i++) begin
      unit = unit_of(addresses[i]);
      if (values_after[i] !== values_before[i]) begin
        changed[unit] = changed[unit] + 1;
        if (!moving[unit]) begin
          report_error($sformatf("%s: 0x%03x moved from 0x%04x to 0x%04x with its unit disabled",
                                 what, addresses[i], values_before[i], values_after[i]));
        end
        if (addresses[i] == ADDR_FFE_TAP + 12'(FFE_HELD_TAP)) begin
          report_error($sformatf("%s: FFE tap 2 moved from 0x%04x to 0x%04x", what, values_before[i], values_after[i]));
        end
      end
    end
    for (int u = 0; u < 5; u++) begin
      if (moving[u] && changed[u] == 0) begin
        report_error($sformatf("%s: no sampled coefficient of unit %0d moved under traffic", what, u));
      end
    end
    $display("%s: coefficients moved per unit (FFE, window, target, predictor, dense): %0d %0d %0d %0d %0d",
             what, changed[0], changed[1], changed[2], changed[3], changed[4]);
  endtask

  task automatic run_registers();
    logic [11:0] addresses[$];
    logic [11:0] all_addresses[$];
    logic [11:0] sample_addresses[$];
    logic [15:0] values_before[$];
    logic [15:0] values_after[$];
    logic [15:0] value;
    logic [15:0] saved_offset [4];

    input_mode = INPUT_ZERO;
    compare_enable = 1'b0;
    power_on_reset();

    register_read(ADDR_DENSE_COUNT, value);
    dense_count = int'(value);
    $display("DENSE_COUNT %0d", dense_count);
    if (dense_count == 0 || dense_count > 768) begin
      report_error($sformatf("DENSE_COUNT %0d does not fit the dense tap range", dense_count));
      dense_count = 16;
    end

    register_read(ADDR_STATUS, value);
    if (symbol_edge < STATUS_FILL_INDEX - 100 && value !== 16'h0000) begin
      report_error($sformatf("STATUS 0x%04x before index %0d", value, STATUS_FILL_INDEX));
    end

    // reset values
    build_register_list(addresses, 1'b0);
    check_reset_values(addresses);

    // control registers, read-only registers
    check_control_registers();
    check_read_only();

    // distinct values, adaptation off, both orders
    build_register_list(all_addresses, 1'b1);
    register_write(ADDR_ADAPT_CTRL, 16'h0000);
    check_distinct_coefficients(all_addresses, 1, 1'b0, "coefficient written in address order, adaptation off");
    check_distinct_coefficients(all_addresses, 2, 1'b1, "coefficient written in reverse order, adaptation off");
    for (int w = 0; w < 4; w++) begin
      check_register(ADDR_WIN_OFFSET + 12'(w), reset_value(ADDR_WIN_OFFSET + 12'(w)), "offset after the coefficient writes");
    end
    check_register(ADDR_ADAPT_CTRL, 16'h0000, "ADAPT_CTRL after the coefficient writes");
    for (logic [11:0] address = ADDR_FFE_CFG; address <= ADDR_SLIDE_HOLD; address++) begin
      check_register(address, reset_value(address), "control register after the coefficient writes");
    end
    $display("%0d coefficients written and read back with distinct values in both orders", all_addresses.size());

    // every coefficient at decimation exponent 7 with adaptation on
    register_write(ADDR_FFE_CFG, 16'h0074);
    register_write(ADDR_DENSE_CFG, 16'h0074);
    register_write(ADDR_WIN_CFG, 16'h0074);
    register_write(ADDR_TARGET_CFG, 16'h0076);
    register_write(ADDR_PRED_CFG, 16'h0078);
    register_write(ADDR_ADAPT_CTRL, 16'h001F);
    for (int i = 0; i < addresses.size(); i++) begin
      register_write(addresses[i], pattern(addresses[i], 1));
    end
    for (int i = 0; i < addresses.size(); i++) begin
      check_register(addresses[i], pattern(addresses[i], 1), "coefficient at decimation 7");
    end
    check_distinct_coefficients(addresses, 3, 1'b1, "coefficient written in reverse order at decimation 7");
    write_and_check(ADDR_SLIDE_MARGIN, 16'h0000, "SLIDE_MARGIN of 0 at decimation 7");
    write_and_check(ADDR_SLIDE_HOLD, 16'h005A, "SLIDE_HOLD at decimation 7");
    write_and_check(ADDR_ADAPT_CTRL, 16'h0013, "ADAPT_CTRL at decimation 7");
    write_and_check(ADDR_ADAPT_CTRL, 16'h001F, "ADAPT_CTRL at decimation 7");
    for (logic [11:0] address = ADDR_FFE_CFG; address <= ADDR_PRED_CFG; address++) begin
      check_register(address, stored_value(address, address == ADDR_PRED_CFG ? 16'h0078 :
                                                    address == ADDR_TARGET_CFG ? 16'h0076 : 16'h0074),
                     "unit configuration at decimation 7");
    end

    // unmapped addresses, offsets, margin, slide, writes on the edge of a slide
    check_unmapped();
    check_offsets();
    check_slide();
    check_slide_margin();
    for (int w = 0; w < 4; w++) begin
      register_read(ADDR_WIN_OFFSET + 12'(w), saved_offset[w]);
    end
    check_slide_write(1'b1, 0, 1, 1'b1, 16'd1200, 16'd2200);
    check_slide_write(1'b0, 3, 2, 1'b0, 16'd3000, 16'd2600);
    for (int w = 0; w < 4; w++) begin
      register_write(ADDR_WIN_OFFSET + 12'(w), saved_offset[w]);
    end

    register_read(ADDR_STATUS, value);
    if (symbol_edge > STATUS_FILL_INDEX + 100 && value[0] !== 1'b1) begin
      report_error($sformatf("STATUS 0x%04x after index %0d", value, symbol_edge));
    end

    // adaptation off under traffic: every class holds its written value
    register_write(ADDR_ADAPT_CTRL, 16'h0000);
    for (logic [11:0] address = ADDR_FFE_CFG; address <= ADDR_PRED_CFG; address++) begin
      register_write(address, 16'h0002);
    end
    input_mode = INPUT_RANDOM;
    for (int i = 0; i < addresses.size(); i++) begin
      if (i % 7 == 0 || addresses[i] == ADDR_TARGET_G2) begin
        register_write(addresses[i], pattern(addresses[i], 2));
      end
    end
    wait_edges(1000);
    for (int i = 0; i < addresses.size(); i++) begin
      if (i % 7 == 0 || addresses[i] == ADDR_TARGET_G2) begin
        check_register(addresses[i], pattern(addresses[i], 2), "coefficient with adaptation off");
      end
    end
    check_register(ADDR_WIN_OFFSET + 12'd0, 16'd999, "window 0 offset with adaptation off");
    write_and_check(ADDR_WIN_OFFSET + 12'd2, 16'd777, "offset with adaptation off");
    write_and_check(ADDR_ADAPT_CTRL, 16'hFF00, "ADAPT_CTRL with adaptation off");
    write_and_check(ADDR_ADAPT_CTRL, 16'h0000, "ADAPT_CTRL with adaptation off");
    write_and_check(ADDR_SLIDE_MARGIN, 16'h0000, "SLIDE_MARGIN of 0 with adaptation off");
    write_and_check(ADDR_SLIDE_HOLD, 16'h00C3, "SLIDE_HOLD with adaptation off");
    for (logic [11:0] address = ADDR_FFE_CFG; address <= ADDR_PRED_CFG; address++) begin
      write_and_check(address, 16'h0072 ^ 16'(address), "unit configuration with adaptation off");
      write_and_check(address, 16'h0002, "unit configuration with adaptation off");
    end

    // each enable alone decides which unit moves
    sample_units(sample_addresses, values_before);
    register_write(ADDR_ADAPT_CTRL, 16'h0001);
    wait_edges(1500);
    register_write(ADDR_ADAPT_CTRL, 16'h0000);
    sample_units(sample_addresses, values_after);
    compare_units(sample_addresses, values_before, values_after, 5'b00001, "FFE adaptation alone");

    values_before = values_after;
    register_write(ADDR_ADAPT_CTRL, 16'h001E);
    wait_edges(1500);
    register_write(ADDR_ADAPT_CTRL, 16'h0000);
    sample_units(sample_addresses, values_after);
    compare_units(sample_addresses, values_before, values_after, 5'b11110, "adaptation of all but the FFE");
    input_mode = INPUT_ZERO;

    // saturation at both rails
    check_push_to_rail();
  endtask

  // RESET RUN
  // register-domain reset, then a read
  task automatic register_reset_then_read();
    bit acknowledged;
    logic [15:0] data;
    int acks;

    @(negedge clk_reg);
    #(7.3);
    rst_reg_n = 1'b0;
    repeat (3) @(negedge clk_reg);
    #(DRIVE_DELAY_NS);
    reg_wr = 1'b0;
    reg_addr = ADDR_ID;
    reg_req = 1'b1;
    rst_reg_n = 1'b1;
    acks = port_acks;
    request_wait_ack(ACCESS_TIMEOUT, acknowledged, data);
    request_end();
    if (data !== ID_VALUE) begin
      report_error($sformatf("read in the first cycle after the register-domain reset returned 0x%04x", data));
    end
    if (port_acks != acks + 1) begin
      report_error($sformatf("%0d acknowledges for one access after the register-domain reset", port_acks - acks));
    end
  endtask

  // register-domain reset during a write
  task automatic register_reset_sweep();
    logic [15:0] previous;
    logic [15:0] value;
    logic [15:0] data;
    bit acknowledged;
    int delay;
    int written;
    int dropped;

    written = 0;
    dropped = 0;
    register_read(ADDR_SLIDE_MARGIN, previous);
    for (int trial = 0; trial < 28; trial++) begin
      delay = trial / 2;
      value = 16'h0100 + 16'(trial * 16 + 1);
      acknowledged = 1'b0;
      request_begin(1'b1, ADDR_SLIDE_MARGIN, value);
      for (int cycle = 0; cycle < delay; cycle++) begin
        @(negedge clk_reg);
        if (reg_ack === 1'b1) begin
          acknowledged = 1'b1;
        end
      end
      #(trial % 2 == 0 ? 11.9 : 31.3);
      rst_reg_n = 1'b0;
      #(3.1);
      reg_req = 1'b0;
      repeat (3) @(negedge clk_reg);
      #(DRIVE_DELAY_NS);
      rst_reg_n = 1'b1;
      repeat (2) @(negedge clk_reg);

      register_read(ADDR_SLIDE_MARGIN, data);
      if (data === stored_value(ADDR_SLIDE_MARGIN, value)) begin
        written = written + 1;
      end else if (data === previous && !acknowledged) begin
        dropped = dropped + 1;
      end else begin
        report_error($sformatf("register-domain reset %0d cycles into a write of 0x%04x left 0x%04x (before 0x%04x)",
                               delay, value, data, previous));
      end
      previous = data;
    end

    // a request raised and dropped inside the reset is never taken
    @(negedge clk_reg);
    #(DRIVE_DELAY_NS);
    rst_reg_n = 1'b0;
    reg_wr = 1'b1;
    reg_addr = ADDR_SLIDE_MARGIN;
    reg_wdata = 16'h0777;
    reg_req = 1'b1;
    repeat (3) @(negedge clk_reg);
    #(DRIVE_DELAY_NS);
    reg_req = 1'b0;
    @(negedge clk_reg);
    #(DRIVE_DELAY_NS);
    rst_reg_n = 1'b1;
    repeat (2) @(negedge clk_reg);
    check_register(ADDR_SLIDE_MARGIN, previous, "request made inside a register-domain reset");
    check_register(ADDR_SLIDE_HOLD, {8'h00, SLIDE_HOLD_RESET}, "neighbour of the writes cut by reset");

    $display("register-domain reset sweep: %0d writes made, %0d dropped", written, dropped);
    if (written == 0 || dropped == 0) begin
      report_error("register-domain reset sweep did not reach both outcomes");
    end
  endtask

  // symbol-domain reset, then a read
  task automatic symbol_reset_then_read();
    bit acknowledged;
    logic [15:0] data;
    int acks;

    assert_symbol_reset();
    wait_edges(12);
    @(negedge clk_reg);
    #(DRIVE_DELAY_NS);
    reg_wr = 1'b0;
    reg_addr = ADDR_FFE_TAP + 12'(FFE_MAIN_TAP);
    reg_req = 1'b1;
    release_symbol_reset();
    acks = port_acks;
    request_wait_ack(HELD_TIMEOUT, acknowledged, data);
    request_end();
    if (data !== FFE_MAIN_RESET) begin
      report_error($sformatf("read in the first cycle after the symbol-domain reset returned 0x%04x", data));
    end
    if (port_acks != acks + 1) begin
      report_error($sformatf("%0d acknowledges for one access after the symbol-domain reset", port_acks - acks));
    end
    check_register(ADDR_SLIDE_MARGIN, {4'h0, SLIDE_MARGIN_RESET}, "SLIDE_MARGIN after the symbol-domain reset");
    check_register(ADDR_STATUS, 16'h0000, "STATUS after the symbol-domain reset");
  endtask

  // Access pending when the symbol-domain reset hits, after delay clk_reg cycles.
  // An acknowledge seen within RESET_LAG cycles of the reset may still come from the access
  // made before it, because the alive flag reaches the register side through a synchronizer.
  task automatic held_request_trial(input int delay, input bit write);
    logic [11:0] address;
    logic [15:0] value;
    logic [15:0] data;
    bit acknowledged;
    bit early;
    realtime reset_time;
    realtime ack_time;
    int acks;
    string kind;
    string outcome;

    wait_for_edge(120);
    address = write ? ADDR_FFE_TAP : ADDR_FFE_TAP + 12'(FFE_MAIN_TAP);
    value = 16'h1000 + 16'(delay * 257);
    if (!write) begin
      register_write(address, value);
    end

    acks = port_acks;
    acknowledged = 1'b0;
    data = 16'h0000;
    ack_time = 0.0;
    request_begin(write, address, value);
    for (int cycle = 0; cycle < delay; cycle++) begin
      @(negedge clk_reg);
      if (reg_ack === 1'b1 && !acknowledged) begin
        acknowledged = 1'b1;
        ack_time = $realtime;
        data = reg_rdata;
      end
    end
    #(5.3);
    rst_sym_n = 1'b0;
    reset_time = $realtime;

    // watch the acknowledge while the reset is held
    repeat (5) begin
      @(negedge clk_reg);
      if (reg_ack === 1'b1 && !acknowledged) begin
        acknowledged = 1'b1;
        ack_time = $realtime;
        data = reg_rdata;
        if (ack_time - reset_time > (RESET_LAG + 0.5) * REG_PERIOD_NS) begin
          report_error($sformatf("access acknowledged %0.1f ns into a symbol-domain reset", ack_time - reset_time));
        end
      end
    end
    release_symbol_reset();

    if (!acknowledged) begin
      request_wait_ack(HELD_TIMEOUT, acknowledged, data);
      ack_time = $realtime;
    end
    request_end();
    if (port_acks != acks + 1) begin
      report_error($sformatf("%0d acknowledges for one access held through a symbol-domain reset", port_acks - acks));
    end
    early = ack_time < reset_time + (RESET_LAG + 0.5) * REG_PERIOD_NS;

    if (write) begin
      register_read(address, data);
      if (data !== value && !(early && data === 16'h0000)) begin
        report_error($sformatf("write held %0d cycles into a symbol-domain reset left 0x%04x, expected 0x%04x",
                               delay, data, value));
      end
      register_write(address, 16'h0000);
    end else if (data !== FFE_MAIN_RESET && !(early && data === value)) begin
      report_error($sformatf("read held %0d cycles into a symbol-domain reset returned 0x%04x, expected 0x%04x",
                             delay, data, FFE_MAIN_RESET));
    end
    kind = write ? "write" : "read";
    outcome = early ? "acknowledged before the reset took hold" : "carried out after the reset";
    $display("%s held through a symbol-domain reset after %0d cycles: %s", kind, delay, outcome);
  endtask

  // request raised during a symbol-domain reset
  task automatic arriving_request_trial();
    logic [15:0] data;
    bit acknowledged;

    wait_for_edge(120);
    assert_symbol_reset();
    wait_edges(10);
    request_begin(1'b1, ADDR_FFE_TAP + 12'd1, 16'h5A5A);
    repeat (6) @(negedge clk_reg);
    if (reg_ack !== 1'b0) begin
      report_error("request acknowledged while the symbol domain was in reset");
    end
    release_symbol_reset();
    request_wait_ack(HELD_TIMEOUT, acknowledged, data);
    request_end();
    check_register(ADDR_FFE_TAP + 12'd1, 16'h5A5A, "write raised during a symbol-domain reset");
    register_write(ADDR_FFE_TAP + 12'd1, 16'h0000);
  endtask

  // acknowledged request held through a symbol-domain reset
  task automatic acknowledged_request_trial();
    logic [15:0] data;
    bit acknowledged;
    bit dropped;

    wait_for_edge(120);
    request_begin(1'b1, ADDR_FFE_TAP + 12'd1, 16'h3C3C);
    request_wait_ack(ACCESS_TIMEOUT, acknowledged, data);
    assert_symbol_reset();
    wait_edges(20);
    release_symbol_reset();
    dropped = 1'b0;
    repeat (30) begin
      @(negedge clk_reg);
      if (reg_ack !== 1'b1) begin
        dropped = 1'b1;
      end
    end
    if (dropped) begin
      report_error("reg_ack fell during a symbol-domain reset while reg_req was held");
    end
    request_end();
    check_register(ADDR_FFE_TAP + 12'd1, 16'h0000, "acknowledged write held through a symbol-domain reset");
  endtask

  task automatic run_resets();
    int traffic;
    load_case(case_name);
    input_mode = INPUT_CASE;
    compare_enable = 1'b1;
    noise_in_reset = 1'b1;
    power_on_reset();
    apply_config();
    traffic = (case_length - traffic_start) / 3;
    if (traffic > 1600) begin
      traffic = 1600;
    end

    // register domain, mid-traffic
    wait_for_edge(traffic_start + traffic / 4);
    register_reset_then_read();
    register_reset_sweep();

    // symbol domain, mid-traffic, then the case again from index 0
    wait_for_edge(traffic_start + traffic);
    symbol_reset_then_read();
    apply_config();

    // requests held through symbol-domain resets while the block rests
    for (int delay = 0; delay < 9; delay++) begin
      held_request_trial(delay, 1'b1);
    end
    held_request_trial(0, 1'b0);
    held_request_trial(4, 1'b0);
    held_request_trial(7, 1'b0);
    arriving_request_trial();
    acknowledged_request_trial();

    // the last restart runs into traffic
    apply_config();
    wait_for_edge(traffic_start + traffic);
  endtask

  // VERDICT
  task automatic finish_run();
    @(negedge clk_reg);
    $display("register port: %0d acknowledges, %0d timed, %0d with a reset nearby", port_acks, port_timed, port_untimed);
    if (port_timed + port_untimed != port_acks) begin
      report_error($sformatf("%0d acknowledges, but %0d accesses followed from their request", port_acks, port_timed + port_untimed));
    end
    $display("run %s: %0d edges compared with case %s, %0d mismatches, %0d register port errors",
             test_name, compared_edges, case_name, mismatch_count, port_errors);
    if (error_count + port_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count + port_errors);
    end
    $finish;
  endtask

  initial begin
    settings_ready = 1'b0;
    checks_armed = 1'b0;
    port_armed = 1'b0;
    compare_enable = 1'b0;
    noise_in_reset = 1'b0;
    input_mode = INPUT_ZERO;
    error_count = 0;
    symbol_edge = -3;
    symbol_rise_ns = 0.0;
    symbol_step_ns = 0.0;
    total_edges = 0;
    compared_edges = 0;
    mismatch_count = 0;
    dense_count = 16;
    case_length = 0;
    config_length = 0;
    traffic_start = 0;
    trellis_active = 1'b0;
    echo_delay = 0;
    echo_sign = 1;
    planned_edge = -1;
    echo_draining = 1'b0;
    for (int i = 0; i < 1024; i++) begin
      sent_symbols[i] = 2'b00;
    end

    rst_sym_n = 1'b1;
    rst_reg_n = 1'b1;
    adc_data = '0;
    tx_sym = '0;
    reg_req = 1'b0;
    reg_wr = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    for (int i = 0; i < CASE_DEPTH; i++) begin
      observed_symbol[i] = 2'b00;
      observed_valid[i] = 1'b0;
      observed_ted[i] = 12'h000;
      observed_ted_valid[i] = 1'b0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 9.615;
    end
    if (!$value$plusargs("seed=%d", random_state)) begin
      random_state = 1;
    end
    random_state = random_state * 32'h9E37_79B9 + 32'h6D2B_79F5;
    if (!$value$plusargs("k0=%d", k0_override)) begin
      k0_override = -1;
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case (test_name)
        "ted":       case_name = "workload";
        "resets":    case_name = "adapt_reset";
        "registers": case_name = "none";
        "ties":      case_name = "none";
        default:     case_name = test_name;
      endcase
    end

    // watchdog limits
    case (test_name)
      "registers": watchdog_edges = 600_000;
      "resets":    watchdog_edges = 80_000;
      "ties":      watchdog_edges = 100_000;
      default:     watchdog_edges = 3 * 65_536;
    endcase

    $display("run %s, clk_sym period %0.3f ns, clk_reg period %0.1f ns", test_name, period_ns, REG_PERIOD_NS);
    settings_ready = 1'b1;

    case (test_name)
      "workload":    run_workload();
      "adapt_reset": run_adapt_reset();
      "registers":   run_registers();
      "resets":      run_resets();
      "windows":     run_windows();
      "code10":      run_code10();
      "decimated":   run_decimated();
      "ted":         run_ted();
      "early":       run_early();
      "saturate":    run_saturate();
      "windows2":    run_windows2();
      "ties":        run_ties();
      default:       report_error($sformatf("unknown run %s", test_name));
    endcase

    finish_run();
  end

endmodule
