module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input             clk0,
  input             csb0,
  input             web0,
  input      [3:0]  wmask0,
  input      [7:0]  addr0,
  input      [31:0] din0,
  output reg [31:0] dout0,
  input             clk1,
  input             csb1,
  input      [7:0]  addr1,
  output reg [31:0] dout1
);

  reg [31:0] mem [0:255];

  reg        csb0_q;
  reg        web0_q;
  reg [3:0]  wmask0_q;
  reg [7:0]  addr0_q;
  reg [31:0] din0_q;
  reg        csb1_q;
  reg [7:0]  addr1_q;

  integer i;

  // PORT 0
  always @(posedge clk0 or negedge clk0) begin
    if (clk0) begin
      csb0_q <= csb0;
      web0_q <= web0;
      wmask0_q <= wmask0;
      addr0_q <= addr0;
      din0_q <= din0;
      if (!csb0 && web0)
        dout0 <= 32'bx;
    end else begin
      if (!csb0_q && !web0_q) begin
        for (i = 0; i < 4; i = i + 1)
          if (wmask0_q[i])
            mem[addr0_q][8*i +: 8] <= din0_q[8*i +: 8];
      end
      if (!csb0_q && web0_q)
        dout0 <= mem[addr0_q];
    end
  end

  // PORT 1
  // A read of the word that port 0 writes in the same cycle is undefined.
  always @(posedge clk1 or negedge clk1) begin
    if (clk1) begin
      csb1_q <= csb1;
      addr1_q <= addr1;
      if (!csb1)
        dout1 <= 32'bx;
    end else begin
      if (!csb1_q) begin
        if (!csb0_q && !web0_q && addr0_q == addr1_q)
          dout1 <= 32'bx;
        else
          dout1 <= mem[addr1_q];
      end
    end
  end

endmodule
