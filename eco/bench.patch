diff --git a/design.json b/design.json
index 7895cb7..2b823ba 100644
--- a/design.json
+++ b/design.json
@@ -68,11 +68,11 @@
       "+test=windows",
       "+test=code10",
       "+test=decimated",
-      "+test=ted",
       "+test=early",
       "+test=saturate",
       "+test=windows2",
-      "+test=ties"
+      "+test=ties",
+      "+test=config_edge"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/tb/rxdsp_tb.sv b/tb/rxdsp_tb.sv
index 8495cfd..cdf7d4b 100644
--- a/tb/rxdsp_tb.sv
+++ b/tb/rxdsp_tb.sv
@@ -50,14 +50,32 @@ module rxdsp_tb;
   localparam int TRELLIS_MIN_TIES = 20;
   localparam int TRELLIS_QUIET = 300;
 
+  // CONFIGURATION EDGE RUN
+  localparam int SYMBOL_SAMPLE = 128;       // z of 256 per symbol through the reset FFE
+  localparam int BIAS_SAMPLE = 24;          // keeps the target error positive while G1 and G2 stay small
+  localparam int DECIMATED_PERIOD = 128;    // updates at decimation exponent 7
+  localparam int WINDOW_DECIMATION = 2;
+  localparam int AIM_LEAD = 100;            // the symbols of the updates next to a write are still unsent
+  localparam int AIM_SPAN = 4096;
+  localparam logic [15:0] DOMINANT_TAP = 16'h5000;
+  localparam logic [15:0] OVERTAKING_TAP = 16'h6000;
+
   typedef enum int {
     INPUT_ZERO,
     INPUT_CASE,
     INPUT_RANDOM,
     INPUT_ECHO,
-    INPUT_TRELLIS
+    INPUT_TRELLIS,
+    INPUT_BIASED
   } input_mode_t;
 
+  typedef enum int {
+    AIM_ANY,
+    AIM_QUIET,
+    AIM_BEFORE_DUE,
+    AIM_SECOND_SLIDE
+  } aim_rule_t;
+
   typedef enum int {
     TRELLIS_PLAIN,
     TRELLIS_PAIRS,
@@ -208,6 +226,23 @@ module rxdsp_tb;
   int          best_ties_other;
   int          metric_wraps;
 
+  // TARGET REFERENCE STATE
+  bit          target_following;
+  int          target_edge;            // last edge the reference has stepped
+  int          planned_symbol [0:CASE_DEPTH-1];
+  int          driven_symbol [0:CASE_DEPTH-1];
+  int          driven_sample [0:CASE_DEPTH-1];
+  int          target_history [2][0:CASE_DEPTH-1];
+  logic [15:0] control_history [0:CASE_DEPTH-1];
+  logic [15:0] target_config_history [0:CASE_DEPTH-1];
+  int          target_error_sign [0:CASE_DEPTH-1];
+  int          placed_edge;
+  logic [11:0] placed_address;
+  logic [15:0] placed_data;
+  int          decision_checks;
+  int          target_reads;
+  int          placed_writes;
+
   // OBSERVED OUTPUTS
   logic [1:0]  observed_symbol [0:CASE_DEPTH-1];
   logic        observed_valid [0:CASE_DEPTH-1];
@@ -383,6 +418,16 @@ module rxdsp_tb;
       INPUT_TRELLIS: begin
         trellis_input(next);
       end
+      INPUT_BIASED: begin
+        if (next < CASE_DEPTH) begin
+          driven_symbol[next] = planned_symbol[next];
+          driven_sample[next] = SYMBOL_SAMPLE * planned_symbol[next] + BIAS_SAMPLE;
+          adc_data = 10'(driven_sample[next]);
+        end else begin
+          adc_data = '0;
+        end
+        tx_sym = SYM_ZERO;
+      end
       default: begin
         adc_data = '0;
         tx_sym = '0;
@@ -404,6 +449,9 @@ module rxdsp_tb;
       check_symbol_outputs();
     end
     drive_symbol_inputs();
+    if (target_following) begin
+      follow_target();
+    end
     if (port_errors >= ERROR_LIMIT) begin
       $display("BENCH FAIL %0d errors", error_count + port_errors);
       $finish;
@@ -855,11 +903,13 @@ module rxdsp_tb;
     measure_latency(first, case_length - 1, 0.9);
   endtask
 
+  // The sign-off bench takes twelve runs at most, so the workload run also checks the timing-error mean.
   task automatic run_workload();
     run_case_start(case_name);
     wait_for_edge(case_length - 1);
     measure_throughput(traffic_start, case_length - 1);
     finish_case_latency();
+    measure_ted_mean();
   endtask
 
   task automatic run_adapt_reset();
@@ -975,8 +1025,15 @@ module rxdsp_tb;
     wait_for_edge(case_length - 1);
   endtask
 
-  // timing-error mean at lock
   task automatic run_ted();
+    run_case_start(case_name);
+    wait_for_edge(case_length - 1);
+    finish_case_latency();
+    measure_ted_mean();
+  endtask
+
+  // timing-error mean at lock
+  task automatic measure_ted_mean();
     int first;
     int samples;
     real value;
@@ -985,10 +1042,6 @@ module rxdsp_tb;
     real mean;
     real sigma;
 
-    run_case_start(case_name);
-    wait_for_edge(case_length - 1);
-    finish_case_latency();
-
     first = traffic_start + 2048;
     samples = 0;
     sum = 0.0;
@@ -2686,6 +2739,336 @@ module rxdsp_tb;
     wait_for_edge(traffic_start + traffic);
   endtask
 
+  // CONFIGURATION EDGE RUN
+  // The target unit runs alone on a clean channel. Through the reset FFE, z is 256 a + 48 for the symbol a
+  // sent three edges earlier, so every decision is known and the bench follows each target update exactly.
+  function automatic int driven_at(input int k, input bit sample);
+    if (k < 0 || k >= CASE_DEPTH) begin
+      return 0;
+    end
+    return sample ? driven_sample[k] : driven_symbol[k];
+  endfunction
+
+  function automatic logic [1:0] code_of_symbol(input int symbol);
+    return (symbol > 0) ? SYM_POS : (symbol < 0) ? SYM_NEG : SYM_ZERO;
+  endfunction
+
+  function automatic bit due_at_decimation(input int e, input int period);
+    return e >= UPDATE_EDGE && (e - UPDATE_EDGE) % period == 0;
+  endfunction
+
+  // After a slide on the due edge e + 1 the next check is the first due edge after the reload.
+  function automatic int second_slide_edge(input int e);
+    return e + 1 + RELOAD_HOLD_EDGES + (1 << WINDOW_DECIMATION);
+  endfunction
+
+  // first edge a placed read reaches from the second slide on and before the next due edge, or -1
+  function automatic int second_slide_read(input int e);
+    int first;
+    first = second_slide_edge(e) + 1;
+    for (int read_edge = first; read_edge < first + (1 << WINDOW_DECIMATION); read_edge++) begin
+      if (cycles_to_edge(read_edge) >= 0) begin
+        return read_edge;
+      end
+    end
+    return -1;
+  endfunction
+
+  // G1 and G2 after edge e, from the registers as held after edge e - 1
+  task automatic step_target(input int e);
+    int m;
+    int z;
+    int error;
+    int step;
+    int decided [3];
+    int used [2];
+    int value [2];
+    logic [15:0] control;
+    logic [15:0] setting;
+
+    control = control_history[e - 1];
+    setting = target_config_history[e - 1];
+    value = '{target_history[0][e - 1], target_history[1][e - 1]};
+    m = e - UPDATE_EDGE;
+    if (m >= 0) begin
+      for (int i = 0; i < 3; i++) begin
+        decided[i] = driven_at(m - FFE_MAIN_TAP - i, 1'b0);
+      end
+      for (int r = 0; r < 2; r++) begin
+        used[r] = target_history[r][m + DECISION_EDGE] >>> (COEF_WIDTH - TARGET_USED);
+      end
+      z = saturate(((int'($signed(FFE_MAIN_RESET)) >>> 4) * driven_at(m - FFE_MAIN_TAP, 1'b1)) >>> 8, Z_WIDTH);
+      error = z - (256 * decided[0] + used[0] * decided[1] + used[1] * decided[2]);
+      target_error_sign[m] = sign_of(error);
+      if (control[3] && m % (1 << int'(setting[6:4])) == 0) begin
+        step = 1 << int'(setting[3:0]);
+        for (int r = 0; r < 2; r++) begin
+          value[r] = saturate(value[r] + step * sign_of(error) * decided[r + 1], COEF_WIDTH);
+        end
+      end
+    end
+    target_history[0][e] = value[0];
+    target_history[1][e] = value[1];
+  endtask
+
+  task automatic follow_target();
+    int e;
+    logic [1:0] expected;
+    while (target_edge < symbol_edge) begin
+      e = target_edge + 1;
+      step_target(e);
+      control_history[e] = control_history[e - 1];
+      target_config_history[e] = target_config_history[e - 1];
+      if (e == placed_edge && placed_address == ADDR_ADAPT_CTRL) begin
+        control_history[e] = placed_data & 16'h0F1F;
+      end
+      if (e == placed_edge && placed_address == ADDR_TARGET_CFG) begin
+        target_config_history[e] = placed_data & 16'h007F;
+      end
+      target_edge = e;
+    end
+
+    // the reference holds only while every decision is right
+    expected = code_of_symbol(driven_at(symbol_edge - LATENCY, 1'b0));
+    decision_checks = decision_checks + 1;
+    if (rx_sym !== expected) begin
+      report_error($sformatf("clean channel, edge %0d: rx_sym %b, expected %b", symbol_edge, rx_sym, expected));
+    end
+  endtask
+
+  // G1 and G2 hold 'value', the configuration registers 'control' and 'setting', and nothing moves
+  task automatic start_target_reference(input int value, input logic [15:0] control, input logic [15:0] setting);
+    for (int e = 0; e <= symbol_edge && e < CASE_DEPTH; e++) begin
+      target_history[0][e] = value;
+      target_history[1][e] = value;
+      control_history[e] = control;
+      target_config_history[e] = setting;
+    end
+    target_edge = symbol_edge;
+    target_following = 1'b1;
+  endtask
+
+  function automatic bit aim_fits(input aim_rule_t rule, input int e);
+    bit due_next;
+    bit due_after;
+    due_next = due_at_decimation(e + 1, DECIMATED_PERIOD);
+    due_after = due_at_decimation(e + 2, DECIMATED_PERIOD);
+    case (rule)
+      AIM_QUIET:        return !due_next && !due_after;
+      AIM_BEFORE_DUE:   return due_next || due_after;
+      AIM_SECOND_SLIDE: return due_at_decimation(e + 1, 1 << WINDOW_DECIMATION) && second_slide_read(e) >= 0;
+      default:          return 1'b1;
+    endcase
+  endfunction
+
+  // first edge from 'lead' edges on that a placed access reaches and that suits 'rule'
+  task automatic aim(input int lead, input aim_rule_t rule, output int target);
+    int earliest;
+    @(negedge clk_reg);
+    earliest = symbol_edge + lead;
+    for (target = earliest; target < earliest + AIM_SPAN; target++) begin
+      if (aim_fits(rule, target) && cycles_to_edge(target) >= 0) begin
+        return;
+      end
+    end
+    report_error($sformatf("no edge from %0d to %0d suits a placed access (%s)", earliest, target, rule.name()));
+    target = -1;
+  endtask
+
+  // The updates of edges e + 1 and e + 2 get symbols of +1, so that each moves G1 and G2.
+  task automatic place_target_write(input logic [11:0] address, input logic [15:0] data, input aim_rule_t rule,
+                                    input string what);
+    int target;
+    logic [15:0] unused;
+    aim(AIM_LEAD, rule, target);
+    if (target < 0) begin
+      return;
+    end
+    for (int e = target + 1; e <= target + 2; e++) begin
+      for (int lag = 1; lag <= 2; lag++) begin
+        planned_symbol[e - UPDATE_EDGE - FFE_MAIN_TAP - lag] = 1;
+      end
+    end
+    placed_edge = target;
+    placed_address = address;
+    placed_data = data;
+    placed_access(1'b1, address, data, target, unused);
+    placed_writes = placed_writes + 1;
+    $display("config_edge: %s, 0x%03x = 0x%04x on edge %0d", what, address, data, target);
+    for (int e = target + 1; e <= target + 2; e++) begin
+      if (target_error_sign[e - UPDATE_EDGE] == 0) begin
+        report_error($sformatf("%s: the target error of the update at edge %0d is 0, so the run cannot tell", what, e));
+      end
+    end
+  endtask
+
+  // After a mismatch the reference takes the register's value and steps on from it, so that each check
+  // stands on its own.
+  task automatic read_target(input int register, input string what);
+    int target;
+    int expected;
+    logic [15:0] value;
+    aim(30, AIM_ANY, target);
+    if (target < 0) begin
+      return;
+    end
+    placed_access(1'b0, ADDR_TARGET_G1 + 12'(register), 16'h0000, target, value);
+    expected = target_history[register][target - 1];
+    target_reads = target_reads + 1;
+    if (value !== 16'(expected)) begin
+      report_error($sformatf("%s: G%0d reads %0d on edge %0d, expected %0d", what, register + 1, $signed(value), target,
+                             expected));
+      target_history[register][target - 1] = int'($signed(value));
+      for (int e = target; e <= target_edge; e++) begin
+        step_target(e);
+      end
+    end
+  endtask
+
+  task automatic check_target_write(input logic [11:0] address, input logic [15:0] data, input aim_rule_t rule,
+                                    input string what);
+    place_target_write(address, data, rule, what);
+    read_target(0, what);
+    read_target(1, what);
+  endtask
+
+  // Windows adapting without auto-slide, then windows off and auto-slide on in one write: nothing slides.
+  task automatic check_slide_enable_off();
+    logic [15:0] taps [4][16];
+    logic [15:0] unused;
+    int end_tap;
+    int target;
+    string what;
+
+    what = "windows off and auto-slide on in one write";
+    register_write(ADDR_ADAPT_CTRL, 16'h0000);
+    register_write(ADDR_WIN_CFG, 16'h0004);
+    register_write(ADDR_SLIDE_HOLD, 16'd0);
+    register_write(ADDR_SLIDE_MARGIN, 16'd1);
+    for (int w = 0; w < 4; w++) begin
+      end_tap = (w % 2 == 0) ? 0 : 15;
+      for (int j = 0; j < 16; j++) begin
+        taps[w][j] = (j == end_tap) ? DOMINANT_TAP : 16'h0000;
+      end
+      register_write(ADDR_WIN_TAP + 12'(16 * w + end_tap), DOMINANT_TAP);
+    end
+    register_write(ADDR_ADAPT_CTRL, 16'h0004);
+
+    aim(24, AIM_ANY, target);
+    if (target < 0) begin
+      return;
+    end
+    placed_access(1'b1, ADDR_ADAPT_CTRL, 16'h0F00, target, unused);
+    placed_writes = placed_writes + 1;
+    $display("config_edge: %s, 0x%03x = 0x0F00 on edge %0d", what, ADDR_ADAPT_CTRL, target);
+    wait_edges(RELOAD_HOLD_EDGES);
+    for (int w = 0; w < 4; w++) begin
+      check_window(w, {4'h0, window_offset_reset(w)}, taps[w], what);
+    end
+    register_write(ADDR_ADAPT_CTRL, 16'h0000);
+  endtask
+
+  // Windows and auto-slide on in one write just before a due edge: every window slides there. Window 0 then
+  // gets a new end tap and slides again on the first due edge after the reload, which a placed read sees
+  // before the next due edge.
+  task automatic check_slide_enable_on();
+    logic [15:0] offset [4];
+    logic [15:0] taps [4][16];
+    logic [15:0] slid [16];
+    logic [15:0] value;
+    int end_tap;
+    int target;
+    int read_edge;
+    string what;
+
+    what = "windows and auto-slide on in one write";
+    offset = '{16'd700, 16'd1300, 16'd1900, 16'd2500};
+    for (int w = 0; w < 4; w++) begin
+      end_tap = (w % 2 == 0) ? 0 : 15;
+      register_write(ADDR_WIN_OFFSET + 12'(w), offset[w]);
+      for (int j = 0; j < 16; j++) begin
+        taps[w][j] = (j == end_tap) ? DOMINANT_TAP : 16'h0000;
+        if (j <= 1 || j >= 14) begin
+          register_write(ADDR_WIN_TAP + 12'(16 * w + j), taps[w][j]);
+        end
+      end
+    end
+    register_write(ADDR_WIN_CFG, 16'(4 | WINDOW_DECIMATION << 4));
+    wait_edges(RELOAD_HOLD_EDGES);
+
+    aim(30, AIM_SECOND_SLIDE, target);
+    if (target < 0) begin
+      return;
+    end
+    placed_access(1'b1, ADDR_ADAPT_CTRL, 16'h0F04, target, value);
+    placed_writes = placed_writes + 1;
+    $display("config_edge: %s, 0x%03x = 0x0F04 on edge %0d", what, ADDR_ADAPT_CTRL, target);
+    access_before(1'b1, ADDR_WIN_TAP, OVERTAKING_TAP, second_slide_edge(target), what, value);
+
+    @(negedge clk_reg);
+    read_edge = second_slide_read(target);
+    placed_access(1'b0, ADDR_WIN_OFFSET, 16'h0000, read_edge, value);
+    if (value !== offset[0] - 16'd2) begin
+      report_error($sformatf("%s: window 0 offset %0d on edge %0d, expected %0d after slides on edges %0d and %0d",
+                             what, value, read_edge, offset[0] - 16'd2, target + 1, second_slide_edge(target)));
+    end
+    register_write(ADDR_ADAPT_CTRL, 16'h0000);
+
+    // one slide of every window, then a second of window 0 over its new end tap
+    for (int w = 0; w < 4; w++) begin
+      for (int j = 0; j < 16; j++) begin
+        slid[j] = slid_tap(taps[w], j, w % 2 == 0);
+      end
+      taps[w] = slid;
+      offset[w] = (w % 2 == 0) ? offset[w] - 16'd1 : offset[w] + 16'd1;
+    end
+    taps[0][0] = OVERTAKING_TAP;
+    for (int j = 0; j < 16; j++) begin
+      slid[j] = slid_tap(taps[0], j, 1'b1);
+    end
+    taps[0] = slid;
+    offset[0] = offset[0] - 16'd1;
+    for (int w = 0; w < 4; w++) begin
+      check_window(w, offset[w], taps[w], what);
+    end
+  endtask
+
+  task automatic run_config_edge();
+    input_mode = INPUT_ZERO;
+    compare_enable = 1'b0;
+    for (int i = 0; i < CASE_DEPTH; i++) begin
+      planned_symbol[i] = random_symbol();
+      driven_symbol[i] = 0;
+      driven_sample[i] = 0;
+      target_error_sign[i] = 0;
+    end
+    power_on_reset();
+
+    // target unit
+    register_write(ADDR_ADAPT_CTRL, 16'h0000);
+    register_write(ADDR_TARGET_CFG, 16'h0004);
+    register_write(ADDR_TARGET_G1, 16'h0000);
+    register_write(ADDR_TARGET_G2, 16'h0000);
+    start_target_reference(0, 16'h0000, 16'h0004);
+    input_mode = INPUT_BIASED;
+
+    check_target_write(ADDR_ADAPT_CTRL, 16'h0008, AIM_ANY, "target on at decimation 0");
+    check_target_write(ADDR_TARGET_CFG, 16'h0078, AIM_QUIET, "step 4 and decimation 0 to step 8 and decimation 7");
+    check_target_write(ADDR_ADAPT_CTRL, 16'h0000, AIM_BEFORE_DUE, "target off just before a due update");
+    place_target_write(ADDR_ADAPT_CTRL, 16'h0008, AIM_QUIET, "target on between due updates");
+    check_target_write(ADDR_TARGET_CFG, 16'h0004, AIM_QUIET, "step 8 and decimation 7 to step 4 and decimation 0");
+    check_target_write(ADDR_ADAPT_CTRL, 16'h0000, AIM_ANY, "target off at decimation 0");
+    target_following = 1'b0;
+    input_mode = INPUT_ZERO;
+    $display("config_edge: G1 %0d and G2 %0d at the end, %0d reads against the reference, %0d decisions checked",
+             target_history[0][target_edge], target_history[1][target_edge], target_reads, decision_checks);
+
+    // windows
+    check_slide_enable_off();
+    check_slide_enable_on();
+    $display("config_edge: %0d placed writes", placed_writes);
+  endtask
+
   // VERDICT
   task automatic finish_run();
     @(negedge clk_reg);
@@ -2722,6 +3105,11 @@ module rxdsp_tb;
     config_length = 0;
     traffic_start = 0;
     trellis_active = 1'b0;
+    target_following = 1'b0;
+    placed_edge = -1;
+    decision_checks = 0;
+    target_reads = 0;
+    placed_writes = 0;
     echo_delay = 0;
     echo_sign = 1;
     planned_edge = -1;
@@ -2768,6 +3156,7 @@ module rxdsp_tb;
         "resets":    case_name = "adapt_reset";
         "registers": case_name = "none";
         "ties":      case_name = "none";
+        "config_edge": case_name = "none";
         default:     case_name = test_name;
       endcase
     end
@@ -2796,6 +3185,7 @@ module rxdsp_tb;
       "saturate":    run_saturate();
       "windows2":    run_windows2();
       "ties":        run_ties();
+      "config_edge": run_config_edge();
       default:       report_error($sformatf("unknown run %s", test_name));
     endcase
 
