// Protocol checks on the register port of the receive DSP.
module rxdsp_tb_port_monitor (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        armed,
  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic        reg_ack,
  input  logic [15:0] reg_rdata,
  output int          error_count,
  output int          ack_count
);

  timeunit 1ns;
  timeprecision 1ps;

  logic previous_ack;
  logic previous_req;
  logic read_acknowledged;

  initial begin
    error_count = 0;
    ack_count = 0;
    previous_ack = 1'b0;
    previous_req = 1'b0;
    read_acknowledged = 1'b0;
  end

  task automatic report(input string message);
    error_count = error_count + 1;
    if (error_count <= 20) begin
      $display("ERROR %0.3f ns register port: %s", $realtime, message);
    end
  endtask

  // SAMPLED AT THE FALLING EDGE
  always @(negedge clk_reg) begin
    if (armed) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
        report("reg_ack is unknown");
      end

      if (!rst_reg_n) begin
        if (reg_ack !== 1'b0) begin
          report("reg_ack high during the register-domain reset");
        end
        if (reg_rdata !== 16'h0000) begin
          report($sformatf("reg_rdata 0x%04x during the register-domain reset", reg_rdata));
        end
        read_acknowledged = 1'b0;
      end else begin
        // acknowledge rises only on a request and falls only after it
        if (reg_ack === 1'b1 && !previous_ack) begin
          ack_count = ack_count + 1;
          read_acknowledged = !reg_wr;
          if (!reg_req || !previous_req) begin
            report("reg_ack rose without a request");
          end
        end
        if (reg_ack === 1'b0 && previous_ack && previous_req && reg_req) begin
          report("reg_ack fell while reg_req was still high");
        end

        // read data only with the acknowledge of a read
        if (!(reg_ack === 1'b1 && read_acknowledged) && reg_rdata !== 16'h0000) begin
          report($sformatf("reg_rdata 0x%04x outside an acknowledged read", reg_rdata));
        end
      end
    end

    previous_ack = (reg_ack === 1'b1) && rst_reg_n;
    previous_req = reg_req;
  end

endmodule
