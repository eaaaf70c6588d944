// Protocol and timing checks on the register port of the receive DSP.
module rxdsp_tb_port_monitor (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        rst_sym_n,
  input  logic        armed,
  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic        reg_ack,
  input  logic [15:0] reg_rdata,
  output int          error_count,
  output int          ack_count,
  output int          timed_count,
  output int          untimed_count
);

  timeunit 1ns;
  timeprecision 1ps;

  // ACKNOWLEDGE TIMING
  localparam int ACK_FIRST_EDGE = 8;
  localparam int ACK_LAST_EDGE = 9;
  localparam real REG_PERIOD_NS = 40.0;

  // A reset this close before edge 0 still holds a synchronizer of the port.
  localparam int RESET_SETTLE_CYCLES = 6;

  typedef enum int {
    PORT_IDLE,
    PORT_WAIT_ACK,
    PORT_ACKED,
    PORT_DROPPED,
    PORT_WAIT_LOW
  } port_phase_t;

  logic        previous_ack;
  logic        previous_req;
  logic        read_acknowledged;

  port_phase_t phase;
  int          request_edge;
  int          drop_edge;
  realtime     start_time;
  realtime     symbol_reset_time;
  realtime     register_reset_time;
  bit          late_reported;

  initial begin
    error_count = 0;
    ack_count = 0;
    timed_count = 0;
    untimed_count = 0;
    previous_ack = 1'b0;
    previous_req = 1'b0;
    read_acknowledged = 1'b0;
    phase = PORT_IDLE;
    request_edge = 0;
    drop_edge = 0;
    start_time = 0.0;
    symbol_reset_time = -1.0e9;
    register_reset_time = -1.0e9;
    late_reported = 1'b0;
  end

  task automatic report(input string message);
    error_count = error_count + 1;
    if (error_count <= 20) begin
      $display("ERROR %0.3f ns register port: %s", $realtime, message);
    end
  endtask

  // LAST RESET SEEN
  always @(posedge rst_sym_n or negedge rst_sym_n) begin
    symbol_reset_time = $realtime;
  end

  always @(posedge rst_reg_n or negedge rst_reg_n) begin
    register_reset_time = $realtime;
  end

  function automatic bit register_reset_since(input realtime moment);
    return !rst_reg_n || register_reset_time >= moment;
  endfunction

  function automatic bit any_reset_since(input realtime moment);
    return register_reset_since(moment) || !rst_sym_n || symbol_reset_time >= moment;
  endfunction

  // EDGE COUNT
  // Edges are counted where the block samples reg_req; reg_ack is judged at the falling edge after.
  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      phase = PORT_IDLE;
    end else begin
      case (phase)
        PORT_IDLE: begin
          if (reg_req === 1'b1) begin
            phase = PORT_WAIT_ACK;
            request_edge = 0;
            start_time = $realtime;
            late_reported = 1'b0;
          end
        end
        PORT_WAIT_ACK: begin
          request_edge = request_edge + 1;
          if (reg_req !== 1'b1) begin
            phase = PORT_WAIT_LOW;
          end
        end
        PORT_ACKED: begin
          if (reg_req !== 1'b1) begin
            phase = PORT_DROPPED;
            drop_edge = 0;
          end
        end
        PORT_DROPPED: begin
          drop_edge = drop_edge + 1;
        end
        default: begin
        end
      endcase
    end
  end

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

      check_timing();
    end

    previous_ack = (reg_ack === 1'b1) && rst_reg_n;
    previous_req = reg_req;
  end

  // RISE AND FALL OF THE ACKNOWLEDGE
  task automatic check_timing();
    bit clean;
    case (phase)
      PORT_WAIT_ACK: begin
        clean = !any_reset_since(start_time - RESET_SETTLE_CYCLES * REG_PERIOD_NS);
        if (reg_ack === 1'b1) begin
          if (clean) begin
            timed_count = timed_count + 1;
            if (request_edge < ACK_FIRST_EDGE) begin
              report($sformatf("reg_ack rose after edge %0d of the request, before edge %0d", request_edge, ACK_FIRST_EDGE));
            end
          end else begin
            untimed_count = untimed_count + 1;
          end
          phase = PORT_ACKED;
        end else if (clean && request_edge >= ACK_LAST_EDGE && !late_reported) begin
          report($sformatf("reg_ack still low after edge %0d of the request", request_edge));
          late_reported = 1'b1;
        end
      end
      PORT_DROPPED: begin
        clean = !register_reset_since(start_time - RESET_SETTLE_CYCLES * REG_PERIOD_NS);
        if (drop_edge == 0) begin
          if (clean && reg_ack !== 1'b1) begin
            report("reg_ack fell at the edge that sampled reg_req low, one edge early");
          end
        end else begin
          if (clean && reg_ack !== 1'b0) begin
            report($sformatf("reg_ack still high %0d edges after the edge that sampled reg_req low", drop_edge));
          end
          phase = (reg_ack === 1'b0) ? PORT_IDLE : PORT_WAIT_LOW;
        end
      end
      PORT_WAIT_LOW: begin
        if (reg_ack !== 1'b1 && reg_req !== 1'b1) begin
          phase = PORT_IDLE;
        end
      end
      default: begin
      end
    endcase
  endtask

endmodule
