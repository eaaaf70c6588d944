// Access schedule of one window's transmit-symbol history, giving its filter and update data.
module rxdsp_echo_window_history
  import rxdsp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  t_q,
  input  logic [11:0] sym_index,
  input  logic [11:0] offset,
  input  logic        reload_fetch,      // reload reads are due
  input  logic [1:0]  reload_phase,      // edges since the reload started, modulo 4

  output logic        mem_cs,
  output logic        mem_we,
  output logic [9:0]  mem_addr,
  output logic [7:0]  mem_wdata,
  input  logic [7:0]  mem_rdata,

  output logic [31:0] filter_symbols,    // t(k-offset-j) after edge k at [2j+1:2j]
  output logic [31:0] update_symbols     // t(m-offset-j) after edge m+80 at [2j+1:2j]
);

  // WRITE PACKING
  // After edge k the shift register holds t(k-4) to t(k-1), oldest in bits 1:0, which is the
  // byte of the write slot when k = 4p+4.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      mem_wdata <= '0;
    else
      mem_wdata <= {t_q, mem_wdata[7:2]};
  end

  // FILL FLAG
  logic index_wrapped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      index_wrapped <= 1'b0;
    else if (&sym_index)
      index_wrapped <= 1'b1;
  end

  // SLOT ADDRESS
  // The access set up now is made at the next edge e = sym_index + 1, in slot e mod 4: write
  // at 1, filter read at 2, update read at 3 and reload read at 0. The byte is addressed by a
  // symbol it holds: t(e-5) for the write, t(e+5-offset) for the filter, which then arrives one
  // to four edges before it is first used, t(e-75-offset) for the update data, and in a reload
  // the oldest symbol of the new window and the three bytes after it. A negative index before
  // the first wrap marks a word that holds no symbol yet, and the read returns zero.
  logic               slot_write;
  logic               slot_filter;
  logic               slot_update;
  logic               slot_reload;
  logic signed [12:0] slot_bias;
  logic        [12:0] slot_offset;
  logic        [12:0] slot_symbol;

  assign slot_write = sym_index[1:0] == 2'd0;
  assign slot_filter = sym_index[1:0] == 2'd1;
  assign slot_update = sym_index[1:0] == 2'd2;
  assign slot_reload = sym_index[1:0] == 2'd3;

  always_comb begin
    unique case (sym_index[1:0])
      2'd0:    slot_bias = -13'sd4;
      2'd1:    slot_bias = 13'sd6;
      2'd2:    slot_bias = -13'sd74;
      default: slot_bias = -13'(reload_phase);
    endcase
  end

  assign slot_offset = slot_write ? 13'd0 : {1'b0, offset};
  assign slot_symbol = {1'b0, sym_index} + slot_bias - slot_offset;

  // ACCESS PIPELINE
  logic       read_zero;
  logic       read_ring;
  logic       read_update;
  logic [2:0] read_slot;
  logic       fetch_zero;
  logic       fetch_ring;
  logic       fetch_update;
  logic [2:0] fetch_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_cs <= 1'b0;
      mem_we <= 1'b0;
      mem_addr <= '0;
      read_zero <= 1'b0;
      read_ring <= 1'b0;
      read_update <= 1'b0;
      read_slot <= '0;
      fetch_zero <= 1'b0;
      fetch_ring <= 1'b0;
      fetch_update <= 1'b0;
      fetch_slot <= '0;
    end else begin
      mem_cs <= !slot_reload || reload_fetch;
      mem_we <= slot_write;
      mem_addr <= 10'(slot_symbol >> 2);
      read_zero <= slot_symbol[12] && !index_wrapped;
      read_ring <= slot_filter || (slot_reload && reload_fetch);
      read_update <= slot_update;
      read_slot <= 3'(slot_symbol >> 2);
      fetch_zero <= read_zero;
      fetch_ring <= read_ring;
      fetch_update <= read_update;
      fetch_slot <= read_slot;
    end
  end

  logic [7:0] fetched;

  assign fetched = fetch_zero ? 8'd0 : mem_rdata;

  // FILTER RING
  // Eight bytes, each held at its address modulo 8.
  logic [7:0] ring [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 8; b++)
        ring[b] <= '0;
    end else if (fetch_ring) begin
      ring[fetch_slot] <= fetched;
    end
  end

  // FILTER DATA
  // The sixteen symbols t(k-offset-15) to t(k-offset) are rotated out of the ring one edge
  // ahead and registered, so that the taps see them after edge k.
  logic [63:0]  ring_bits;
  logic [127:0] ring_twice;
  logic [4:0]   window_start;
  logic [31:0]  window_bits;

  always_comb begin
    for (int b = 0; b < 8; b++)
      ring_bits[8*b +: 8] = ring[b];
  end

  assign ring_twice = {ring_bits, ring_bits};
  assign window_start = 5'(sym_index - offset - 12'd15);
  assign window_bits = ring_twice[2*window_start +: 32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_symbols <= '0;
    end else begin
      for (int j = 0; j < 16; j++)
        filter_symbols[2*j +: 2] <= window_bits[2*(15-j) +: 2];
    end
  end

  // UPDATE DATA
  // Two bytes, the older in bits 7:0. The symbol for the next edge sits at place
  // (sym_index - 1) mod 4 + (-offset) mod 4 + 1 of the eight.
  logic [15:0] update_bytes;
  logic [1:0]  update_lag;
  logic [1:0]  update_skew;
  logic [2:0]  update_place;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      update_bytes <= '0;
    else if (fetch_update)
      update_bytes <= {fetched, update_bytes[15:8]};
  end

  assign update_lag = sym_index[1:0] - 2'd1;
  assign update_skew = -offset[1:0];
  assign update_place = 3'(update_lag) + 3'(update_skew) + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      update_symbols <= '0;
    else
      update_symbols <= {update_symbols[29:0], update_bytes[2*update_place +: 2]};
  end

endmodule
