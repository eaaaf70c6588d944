// Survivor banks, merge and decode pointers, and the reorder to the decided symbol stream.
module rxdsp_traceback
  import rxdsp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [17:0] surv_dec,
  input  logic [3:0]  best_state,
  output logic [1:0]  rx_sym,
  output logic        rx_valid
);

  localparam int WRITE_EDGE = 12;   // survivor write of time n captured at edge n + 12
  localparam logic [6:0] WRITE_TIME_RESET = 7'(-WRITE_EDGE);
  localparam logic [6:0] FIRST_OUTPUT_TIME = 7'(DECISION_EDGE - WRITE_EDGE);

  // Pointer states are held as the codes {a(m), a(m-1)}.
  function automatic logic [3:0] state_codes(input int number);
    case (number)
      0: return {SYM_ZERO, SYM_ZERO};
      1: return {SYM_ZERO, SYM_POS};
      2: return {SYM_ZERO, SYM_NEG};
      3: return {SYM_POS, SYM_ZERO};
      4: return {SYM_POS, SYM_POS};
      5: return {SYM_POS, SYM_NEG};
      6: return {SYM_NEG, SYM_ZERO};
      7: return {SYM_NEG, SYM_POS};
      default: return {SYM_NEG, SYM_NEG};
    endcase
  endfunction

  // step from s(m) to s(m-1)
  function automatic logic [3:0] step_back(input logic [3:0] state, input logic [17:0] word);
    logic [1:0] kept;
    kept = SYM_ZERO;
    for (int number = 0; number < 9; number++) begin
      if (state == state_codes(number))
        kept = word[2 * number +: 2];
    end
    return {state[1:0], kept};
  endfunction

  // TIME COUNT

  logic [6:0] write_time;   // time n of the decisions on surv_dec

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_time <= WRITE_TIME_RESET;
    else
      write_time <= write_time + 7'd1;
  end

  // BANK ACCESS

  // Block p sits in bank p mod 4. The merge pointer reads the bank before the write bank and
  // the decode pointer the bank after it, both at the same word address.
  logic [1:0] write_bank;
  logic [1:0] merge_bank;
  logic [1:0] decode_bank;
  logic [7:0] write_address;
  logic [7:0] read_address;

  assign write_bank = write_time[5:4];
  assign merge_bank = write_bank - 2'd1;
  assign decode_bank = write_bank + 2'd1;
  assign write_address = {4'd0, write_time[3:0]};
  assign read_address = {4'd0, ~write_time[3:0]};

  logic [3:0][31:0] bank_word;

  for (genvar bank = 0; bank < 4; bank++) begin : u_survivor
    logic write_hit;
    logic merge_hit;
    logic decode_hit;

    assign write_hit = (write_bank == 2'(bank));
    assign merge_hit = (merge_bank == 2'(bank));
    assign decode_hit = (decode_bank == 2'(bank));

    rxdsp_sram_256x32 u_sram (
      .clk,
      .p0_cs(write_hit | merge_hit | decode_hit),
      .p0_we(write_hit),
      .p0_addr(write_hit ? write_address : read_address),
      .p0_wdata({14'd0, surv_dec}),
      .p0_rdata(bank_word[bank]),
      .p1_cs(1'b0),
      .p1_addr(8'd0),
      .p1_rdata()
    );

    single_access: assert property (
      @(posedge clk) disable iff (!rst_n)
      $onehot0({write_hit, merge_hit, decode_hit})
    );
  end

  // READ DATA ROUTING

  // banks read at the previous edge
  logic [1:0] merge_source;
  logic [1:0] decode_source;
  logic [17:0] merge_word;
  logic [17:0] decode_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_source <= '0;
      decode_source <= '0;
    end else begin
      merge_source <= merge_bank;
      decode_source <= decode_bank;
    end
  end

  assign merge_word = bank_word[merge_source][17:0];
  assign decode_word = bank_word[decode_source][17:0];

  // POINTERS

  // Each block boundary starts a merge from the best state at time 16q - 1 and hands the
  // merged state over to the decode pointer.
  logic block_start;
  logic [3:0] best_codes;
  logic [3:0] merge_state;
  logic [3:0] decode_state;

  assign block_start = (write_time[3:0] == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_codes <= '0;
      merge_state <= '0;
      decode_state <= '0;
    end else begin
      best_codes <= state_codes(int'(best_state));
      if (block_start) begin
        merge_state <= best_codes;
        decode_state <= step_back(merge_state, merge_word);
      end else begin
        merge_state <= step_back(merge_state, merge_word);
        decode_state <= step_back(decode_state, decode_word);
      end
    end
  end

  // OUTPUT REORDER

  // One stack fills with a block in reverse while the other empties the block before. The
  // block parity is taken one edge late because a symbol is pushed one edge after its step.
  logic fill_select;
  logic [1:0][1:0] stack_top;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fill_select <= WRITE_TIME_RESET[4];
    else
      fill_select <= write_time[4];
  end

  for (genvar stack = 0; stack < 2; stack++) begin : g_stack
    rxdsp_traceback_lifo u_lifo (
      .clk,
      .push(fill_select == 1'(stack)),
      .symbol(decode_state[3:2]),
      .top(stack_top[stack])
    );
  end

  // outputs from time 0 on
  logic output_due;

  assign output_due = rx_valid | (write_time == FIRST_OUTPUT_TIME);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_sym <= SYM_ZERO;
      rx_valid <= 1'b0;
    end else begin
      rx_sym <= output_due ? stack_top[!fill_select] : SYM_ZERO;
      rx_valid <= output_due;
    end
  end

endmodule
