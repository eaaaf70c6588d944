// 1024-word by 8-bit single-port memory on the macro's read-write port.
module rxdsp_sram_1024x8 (
  input  logic       clk,
  input  logic       cs,
  input  logic       we,
  input  logic [9:0] addr,
  input  logic [7:0] wdata,
  output logic [7:0] rdata
);

  // PORT 1 DESELECTED
  logic [7:0] unused_rdata;

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0(clk),
    .csb0(~cs),
    .web0(~we),
    .wmask0(1'b1),
    .addr0(addr),
    .din0(wdata),
    .dout0(rdata),
    .clk1(clk),
    .csb1(1'b1),
    .addr1(10'd0),
    .dout1(unused_rdata)
  );

endmodule
