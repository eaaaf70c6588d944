// Floating sixteen-tap echo window at a programmable offset, with auto-slide and its own history.
module rxdsp_echo_window
  import rxdsp_pkg::*;
#(
  parameter int WINDOW = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [1:0]                 t_q,
  input  logic [11:0]                sym_index,
  output logic signed [EW_WIDTH-1:0] ew,
  output logic                       reloading,

  input  logic [11:0]                cfg_addr,
  input  logic [15:0]                cfg_wdata,
  input  logic                       cfg_wr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                       cfg_rd,    // reads are combinational, so the strobe is not needed
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]                cfg_rdata,

  input  logic [3:0]                 win_step,
  input  logic                       slide_en,
  input  logic [11:0]                slide_margin,
  input  logic [7:0]                 slide_hold,
  input  logic [1:0]                 err_sgn,
  input  logic                       upd_win
);

  localparam int TAPS = 16;
  localparam logic [7:0]  TAP_GROUP_ADDR = 8'(ADDR_WIN_TAP[11:4] + WINDOW);
  localparam logic [11:0] OFFSET_ADDR = 12'(ADDR_WIN_OFFSET + WINDOW);
  localparam logic [11:0] OFFSET_LOW = 12'(OFFSET_MIN);
  localparam logic [11:0] OFFSET_HIGH = 12'(OFFSET_MAX);
  localparam logic [7:0]  RELOAD_DONE = 8'(RELOAD_HOLD_EDGES);

  // UPDATE BROADCAST
  logic [1:0] err_q;
  logic       update_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_q <= '0;
      update_q <= 1'b0;
    end else begin
      err_q <= err_sgn;
      update_q <= upd_win;
    end
  end

  // REGISTER ACCESS
  logic tap_selected;
  logic offset_selected;
  logic tap_write;
  logic offset_write;

  assign tap_selected = cfg_addr[11:4] == TAP_GROUP_ADDR;
  assign offset_selected = cfg_addr == OFFSET_ADDR;
  assign tap_write = cfg_wr && tap_selected;
  assign offset_write = cfg_wr && offset_selected;

  // CLOCK GATE
  // The gate is also open while reset is asserted. The registers behind it then see a clock
  // edge in reset, which two-state simulation needs when the reset input starts low.
  logic gclk;

  rxdsp_clock_gate u_gate (
    .clk         (clk),
    .enable      (update_q || tap_write || offset_write || !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // RELOAD COUNT
  // Counts edges since the last slide or offset write and rests at 128. The estimate is
  // blanked while it is below 16, and updates and slide checks are held while it is below 128.
  logic [7:0] reload_count;
  logic       offset_change;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reload_count <= RELOAD_DONE;
    else if (offset_change)
      reload_count <= '0;
    else if (!reload_count[7])
      reload_count <= reload_count + 8'd1;
  end

  assign reloading = !reload_count[7];

  // SLIDE CHECK
  logic        [COEF_WIDTH-1:0] coef [TAPS];
  logic        [11:0]           offset;
  logic        [7:0]            update_count;
  logic        [ECHO_USED-1:0]  magnitude [TAPS];
  logic                         newer_ahead;
  logic                         older_ahead;
  logic                         due;
  logic                         slide_due;
  logic                         newer_due;
  logic                         older_due;
  logic                         slide_newer;
  logic                         slide_older;
  logic                         update;

  always_comb begin
    for (int j = 0; j < TAPS; j++) begin
      logic signed [ECHO_USED-1:0] used;
      used = coef[j][COEF_WIDTH-1 -: ECHO_USED];
      magnitude[j] = used[ECHO_USED-1] ? ECHO_USED'(-used) : ECHO_USED'(used);
    end
  end

  // Each end tap less the margin is a floor that every other tap must not exceed.
  logic signed [ECHO_USED+1:0] newer_floor;
  logic signed [ECHO_USED+1:0] older_floor;

  assign newer_floor = (ECHO_USED+2)'(magnitude[0]) - (ECHO_USED+2)'(slide_margin);
  assign older_floor = (ECHO_USED+2)'(magnitude[TAPS-1]) - (ECHO_USED+2)'(slide_margin);

  always_comb begin
    newer_ahead = 1'b1;
    older_ahead = 1'b1;
    for (int j = 1; j < TAPS; j++) begin
      if (newer_floor < signed'((ECHO_USED+2)'(magnitude[j])))
        newer_ahead = 1'b0;
    end
    for (int j = 0; j < TAPS-1; j++) begin
      if (older_floor < signed'((ECHO_USED+2)'(magnitude[j])))
        older_ahead = 1'b0;
    end
  end

  // A register write to this window's taps or offset cancels a slide that is due at that edge,
  // and the window then neither slides nor updates.
  assign due = update_q && !reloading;
  assign slide_due = due && slide_en && update_count >= slide_hold;
  assign newer_due = slide_due && newer_ahead && offset != OFFSET_LOW;
  assign older_due = slide_due && older_ahead && offset != OFFSET_HIGH;
  assign slide_newer = newer_due && !tap_write && !offset_write;
  assign slide_older = older_due && !tap_write && !offset_write;
  assign update = due && !newer_due && !older_due;
  assign offset_change = offset_write || slide_newer || slide_older;

  // OFFSET AND UPDATE COUNT
  logic [11:0] offset_written;

  always_comb begin
    if (cfg_wdata[11:0] < OFFSET_LOW)
      offset_written = OFFSET_LOW;
    else if (cfg_wdata[11:0] > OFFSET_HIGH)
      offset_written = OFFSET_HIGH;
    else
      offset_written = cfg_wdata[11:0];
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= window_offset_reset(WINDOW);
      update_count <= '0;
    end else begin
      if (offset_write)
        offset <= offset_written;
      else if (slide_newer)
        offset <= offset - 12'd1;
      else if (slide_older)
        offset <= offset + 12'd1;

      if (offset_change)
        update_count <= '0;
      else if (update && !(&update_count))
        update_count <= update_count + 8'd1;
    end
  end

  // HISTORY
  logic        mem_cs;
  logic        mem_we;
  logic [9:0]  mem_addr;
  logic [7:0]  mem_wdata;
  logic [7:0]  mem_rdata;
  logic [31:0] filter_symbols;
  logic [31:0] update_symbols;

  rxdsp_echo_window_history u_schedule (
    .clk            (clk),
    .rst_n          (rst_n),
    .t_q            (t_q),
    .sym_index      (sym_index),
    .offset         (offset),
    .reload_fetch   (reload_count[7:4] == 4'd0),
    .reload_phase   (reload_count[1:0]),
    .mem_cs         (mem_cs),
    .mem_we         (mem_we),
    .mem_addr       (mem_addr),
    .mem_wdata      (mem_wdata),
    .mem_rdata      (mem_rdata),
    .filter_symbols (filter_symbols),
    .update_symbols (update_symbols)
  );

  rxdsp_sram_1024x8 u_history (
    .clk   (clk),
    .cs    (mem_cs),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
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

  logic [COEF_WIDTH-1:0] step_bit;

  assign step_bit = COEF_WIDTH'(1) << win_step;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < TAPS; j++)
        coef[j] <= '0;
    end else begin
      for (int j = 0; j < TAPS; j++) begin
        if (tap_write && cfg_addr[3:0] == 4'(j))
          coef[j] <= cfg_wdata;
        else if (slide_newer)
          coef[j] <= (j == 0) ? '0 : coef[(j+TAPS-1)%TAPS];
        else if (slide_older)
          coef[j] <= (j == TAPS-1) ? '0 : coef[(j+1)%TAPS];
        else
          coef[j] <= lms_step(coef[j], step_bit, update && err_q[0] && update_symbols[2*j],
                              err_q[1] ^ update_symbols[2*j+1]);
      end
    end
  end

  always_comb begin
    if (tap_selected)
      cfg_rdata = coef[cfg_addr[3:0]];
    else if (offset_selected)
      cfg_rdata = {4'd0, offset};
    else
      cfg_rdata = '0;
  end

  // FILTER
  // The sum is formed from the taps after edge k at edge k+1 and then waits two edges, so that
  // the estimate lines up with the FFE and dense paths.
  logic signed [EW_WIDTH-1:0] term_sum;
  logic        [4:0]          negative_count;
  logic signed [EW_WIDTH-1:0] sum_first;
  logic signed [EW_WIDTH-1:0] sum_second;

  always_comb begin
    term_sum = '0;
    negative_count = '0;
    for (int j = 0; j < TAPS; j++) begin
      logic                        negative;
      logic signed [ECHO_USED-1:0] term;
      negative = filter_symbols[2*j] && filter_symbols[2*j+1];
      term = (coef[j][COEF_WIDTH-1 -: ECHO_USED] ^ {ECHO_USED{negative}}) & {ECHO_USED{filter_symbols[2*j]}};
      term_sum = term_sum + EW_WIDTH'(term);
      negative_count = negative_count + 5'(negative);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_first <= '0;
      sum_second <= '0;
      ew <= '0;
    end else begin
      sum_first <= (reload_count[7:4] == 4'd0) ? '0 : term_sum + EW_WIDTH'(negative_count);
      sum_second <= sum_first;
      ew <= sum_second;
    end
  end

endmodule
