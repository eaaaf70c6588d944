// Register port handshake, clock-domain crossing and configuration registers.
module rxdsp_regs
  import rxdsp_pkg::*;
#(
  parameter int DENSE_TAPS = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clk_reg,
  input  logic             reg_rst_n,
  input  logic             reg_req,
  input  logic             reg_wr,
  input  logic [11:0]      reg_addr,
  input  logic [15:0]      reg_wdata,
  output logic             reg_ack,
  output logic [15:0]      reg_rdata,
  output logic [11:0]      cfg_addr,
  output logic [15:0]      cfg_wdata,
  output logic             cfg_wr,
  output logic             cfg_rd,
  input  logic [15:0]      ffe_rdata,
  input  logic [15:0]      dense_rdata,
  input  logic [3:0][15:0] window_rdata,
  input  logic [15:0]      adapt_rdata,
  input  logic [3:0]       win_reloading,
  input  logic             sym_wrapped,
  output logic             ffe_en,
  output logic             dense_en,
  output logic             win_en,
  output logic             target_en,
  output logic             pred_en,
  output logic [3:0]       slide_en,
  output logic [3:0]       ffe_step,
  output logic [3:0]       dense_step,
  output logic [3:0]       win_step,
  output logic [3:0]       target_step,
  output logic [3:0]       pred_step,
  output logic [2:0]       ffe_dec,
  output logic [2:0]       dense_dec,
  output logic [2:0]       win_dec,
  output logic [2:0]       target_dec,
  output logic [2:0]       pred_dec,
  output logic [11:0]      slide_margin,
  output logic [7:0]       slide_hold
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_BUSY,
    PORT_CHECK,
    PORT_ACK
  } port_state_t;

  // REGISTER SIDE

  logic        port_req;
  logic        port_wr;
  logic [11:0] port_addr;
  logic [15:0] port_wdata;
  logic        held_wr;                 // crosses to the symbol side
  logic [11:0] held_addr;               // crosses to the symbol side
  logic [15:0] held_wdata;              // crosses to the symbol side
  logic        forward;
  logic        alive_sync;
  logic        done_sync;
  logic [15:0] read_capture;
  logic        lost;
  logic [1:0]  wait_count;
  port_state_t port_state;

  // SYMBOL SIDE

  logic        forward_sync;
  logic        alive;
  logic        access;
  logic        done;
  logic [15:0] sym_rdata;               // crosses to the register side
  logic [15:0] local_rdata;
  logic [15:0] read_data;

  // PORT CAPTURE

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      port_req <= 1'b0;
    end else begin
      port_req <= reg_req;
    end
  end

  always_ff @(posedge clk_reg) begin
    port_wr <= reg_wr;
    port_addr <= reg_addr;
    port_wdata <= reg_wdata;
  end

  // CROSSING SYNCHRONIZERS

  rxdsp_sync u_alive_sync (
    .clk(clk_reg),
    .rst_n(reg_rst_n),
    .d(alive),
    .q(alive_sync)
  );

  rxdsp_sync u_done_sync (
    .clk(clk_reg),
    .rst_n(reg_rst_n),
    .d(done),
    .q(done_sync)
  );

  rxdsp_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(forward),
    .q(forward_sync)
  );

  // HELD REQUEST
  // No reset here, because a register-domain reset must not change an access
  // that the symbol side has already started.

  always_ff @(posedge clk_reg) begin
    if (port_state == PORT_IDLE && port_req && alive_sync && !done_sync) begin
      held_wr <= port_wr;
      held_addr <= port_addr;
      held_wdata <= port_wdata;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (port_state == PORT_BUSY && done_sync && alive_sync) begin
      read_capture <= sym_rdata;
    end
  end

  // HANDSHAKE
  // A completion is acknowledged only if the symbol side stays alive for four
  // more cycles, which covers the synchronizer delay of a reset that cleared it.
  // The forwarded request is held through a symbol-domain reset, and the symbol
  // side repeats the access once after it. The request drops with the
  // acknowledge to keep an acknowledged access from being repeated.

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      port_state <= PORT_IDLE;
      forward <= 1'b0;
      lost <= 1'b0;
      wait_count <= 2'd0;
      reg_ack <= 1'b0;
      reg_rdata <= 16'd0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (port_req && alive_sync && !done_sync) begin
            forward <= 1'b1;
            port_state <= PORT_BUSY;
          end
        end

        PORT_BUSY: begin
          if (done_sync && alive_sync) begin
            lost <= 1'b0;
            wait_count <= 2'd0;
            port_state <= PORT_CHECK;
          end
        end

        PORT_CHECK: begin
          wait_count <= wait_count + 2'd1;
          if (!alive_sync || !done_sync) begin
            lost <= 1'b1;
          end
          if (wait_count == 2'd3) begin
            if (lost || !alive_sync || !done_sync) begin
              port_state <= PORT_BUSY;
            end else begin
              reg_ack <= 1'b1;
              reg_rdata <= held_wr ? 16'd0 : read_capture;
              forward <= 1'b0;
              port_state <= PORT_ACK;
            end
          end
        end

        PORT_ACK: begin
          if (!port_req) begin
            reg_ack <= 1'b0;
            reg_rdata <= 16'd0;
            port_state <= PORT_IDLE;
          end
        end

        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  // ALIVE FLAG

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive <= 1'b0;
    end else begin
      alive <= 1'b1;
    end
  end

  // ACCESS STROBES

  assign read_data = local_rdata
                   | ffe_rdata
                   | dense_rdata
                   | window_rdata[0]
                   | window_rdata[1]
                   | window_rdata[2]
                   | window_rdata[3]
                   | adapt_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
      done <= 1'b0;
      cfg_wr <= 1'b0;
      cfg_rd <= 1'b0;
      cfg_addr <= 12'd0;
      cfg_wdata <= 16'd0;
      sym_rdata <= 16'd0;
    end else begin
      cfg_wr <= 1'b0;
      cfg_rd <= 1'b0;

      if (forward_sync && !done && !access) begin
        access <= 1'b1;
        cfg_addr <= held_addr;
        cfg_wdata <= held_wdata;
        cfg_wr <= held_wr;
        cfg_rd <= !held_wr;
      end

      if (access) begin
        access <= 1'b0;
        done <= 1'b1;
        if (cfg_rd) begin
          sym_rdata <= read_data;
        end
      end else if (!forward_sync) begin
        done <= 1'b0;
      end
    end
  end

  // CONFIGURATION REGISTERS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {slide_en, pred_en, target_en, win_en, dense_en, ffe_en} <= {ADAPT_CTRL_RESET[11:8], ADAPT_CTRL_RESET[4:0]};
      {ffe_dec, ffe_step} <= FFE_CFG_RESET[6:0];
      {dense_dec, dense_step} <= DENSE_CFG_RESET[6:0];
      {win_dec, win_step} <= WIN_CFG_RESET[6:0];
      {target_dec, target_step} <= TARGET_CFG_RESET[6:0];
      {pred_dec, pred_step} <= PRED_CFG_RESET[6:0];
      slide_margin <= SLIDE_MARGIN_RESET;
      slide_hold <= SLIDE_HOLD_RESET;
    end else if (cfg_wr) begin
      case (cfg_addr)
        ADDR_ADAPT_CTRL: {slide_en, pred_en, target_en, win_en, dense_en, ffe_en} <= {cfg_wdata[11:8], cfg_wdata[4:0]};
        ADDR_FFE_CFG: {ffe_dec, ffe_step} <= cfg_wdata[6:0];
        ADDR_DENSE_CFG: {dense_dec, dense_step} <= cfg_wdata[6:0];
        ADDR_WIN_CFG: {win_dec, win_step} <= cfg_wdata[6:0];
        ADDR_TARGET_CFG: {target_dec, target_step} <= cfg_wdata[6:0];
        ADDR_PRED_CFG: {pred_dec, pred_step} <= cfg_wdata[6:0];
        ADDR_SLIDE_MARGIN: slide_margin <= (cfg_wdata[11:0] == 12'd0) ? 12'd1 : cfg_wdata[11:0];
        ADDR_SLIDE_HOLD: slide_hold <= cfg_wdata[7:0];
        default: ;
      endcase
    end
  end

  always_comb begin
    case (cfg_addr)
      ADDR_ADAPT_CTRL: local_rdata = {4'd0, slide_en, 3'd0, pred_en, target_en, win_en, dense_en, ffe_en};
      ADDR_FFE_CFG: local_rdata = {9'd0, ffe_dec, ffe_step};
      ADDR_DENSE_CFG: local_rdata = {9'd0, dense_dec, dense_step};
      ADDR_WIN_CFG: local_rdata = {9'd0, win_dec, win_step};
      ADDR_TARGET_CFG: local_rdata = {9'd0, target_dec, target_step};
      ADDR_PRED_CFG: local_rdata = {9'd0, pred_dec, pred_step};
      ADDR_SLIDE_MARGIN: local_rdata = {4'd0, slide_margin};
      ADDR_SLIDE_HOLD: local_rdata = {8'd0, slide_hold};
      ADDR_ID: local_rdata = ID_VALUE;
      ADDR_DENSE_COUNT: local_rdata = 16'(DENSE_TAPS);
      ADDR_STATUS: local_rdata = {8'd0, win_reloading, 3'd0, sym_wrapped};
      default: local_rdata = 16'd0;
    endcase
  end

endmodule
