// Sixteen-symbol stack that fills by push and empties by pop in alternate blocks.
module rxdsp_traceback_lifo (
  input  logic       clk,
  input  logic       push,       // low pops
  input  logic [1:0] symbol,
  output logic [1:0] top
);

  // The slots have no reset, because all sixteen are pushed before the first pop that is used.
  logic [15:0][1:0] slot;

  always_ff @(posedge clk) begin
    if (push)
      slot <= {slot[14:0], symbol};
    else
      slot <= {2'b00, slot[15:1]};
  end

  assign top = slot[0];

endmodule
