// Register port slave on clk_ctl, with the request masters toward the four channels and the core.
module fbc_regs (
  input  logic             clk,
  input  logic             rst,

  // register port
  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [9:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  // core request master
  output logic             core_req,
  output logic             core_we,
  output logic [3:0]       core_addr,
  output logic [11:0]      core_wdata,
  input  logic             core_ack,
  input  logic [31:0]      core_rdata,

  // channel configuration masters
  output logic [3:0]       cfg_req,
  output logic             cfg_we,
  output logic [6:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [3:0]       cfg_ack,
  input  logic [3:0][31:0] cfg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4642_4301;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] CORE_WAIT = 3'd1;
  localparam logic [2:0] CORE_ACK = 3'd2;
  localparam logic [2:0] CH_WAIT = 3'd3;
  localparam logic [2:0] CH_ACK = 3'd4;
  localparam logic [2:0] DONE = 3'd5;

  localparam logic [2:0] PLAIN = 3'd0;
  localparam logic [2:0] ARM_CORE = 3'd1;
  localparam logic [2:0] ARM_RESTART = 3'd2;
  localparam logic [2:0] ARM_POLL = 3'd3;
  localparam logic [2:0] ARM_SYNC = 3'd4;

  localparam logic [6:0] CH_CONTROL = 7'h02;
  localparam logic [6:0] CH_STATUS = 7'h03;
  localparam logic [3:0] CORE_SYNC = 4'hF;

  logic        req_in;
  logic        we_in;
  logic [9:0]  addr_in;
  logic [31:0] wdata_in;
  logic        core_ack_sync;
  logic [3:0]  cfg_ack_sync;
  logic [2:0]  state;
  logic [2:0]  step;
  logic [1:0]  channel;
  logic [3:0]  cfg_mask;
  logic [3:0]  running;               // channel FIFO handshake done
  logic [3:0]  acked;
  logic [3:0]  remaining;
  logic [3:0]  running_now;
  logic        reserved;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      req_in <= 1'b0;
    end else begin
      req_in <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    we_in <= reg_we;
    addr_in <= reg_addr;
    wdata_in <= reg_wdata;
  end

  // ACKNOWLEDGE SYNCHRONIZERS
  fbc_sync #(.WIDTH(1)) u_core_ack_sync (
    .clk (clk),
    .d   (core_ack),
    .q   (core_ack_sync)
  );

  fbc_sync #(.WIDTH(4)) u_cfg_ack_sync (
    .clk (clk),
    .d   (cfg_ack),
    .q   (cfg_ack_sync)
  );

  // DECODE
  assign reserved = (addr_in[8:7] != 2'd0) || (addr_in[6:0] > 7'h08);
  assign acked = cfg_req & cfg_ack_sync;
  assign remaining = cfg_req & ~cfg_ack_sync;

  always_comb begin
    for (int ch = 0; ch < 4; ch++) begin
      running_now[ch] = acked[ch] ? cfg_rdata[ch][2] : running[ch];
    end
  end

  // ACCESS SEQUENCER
  // The arm write runs in steps: the core enters ARMING, every channel gets
  // RESTART, the channel STATUS registers are read until all four FIFO
  // handshakes are done, and only then the core counts restart markers. The
  // last step keeps a marker written before the restart from arming a channel.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      step <= PLAIN;
      reg_ack <= 1'b0;
      core_req <= 1'b0;
      cfg_req <= 4'd0;
      running <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          if (req_in && !reg_ack) begin
            step <= PLAIN;
            if (addr_in[9]) begin
              state <= CH_WAIT;
            end else if (reserved) begin
              state <= DONE;
              reg_ack <= 1'b1;
            end else if (addr_in[6:0] == 7'h00) begin
              state <= DONE;
              reg_ack <= 1'b1;
            end else begin
              state <= CORE_WAIT;
              if (addr_in[6:0] == 7'h01 && we_in && wdata_in[0]) begin
                step <= ARM_CORE;
              end
            end
          end
        end

        CORE_WAIT: begin
          if (!core_ack_sync) begin
            core_req <= 1'b1;
            state <= CORE_ACK;
          end
        end

        CORE_ACK: begin
          if (core_ack_sync) begin
            core_req <= 1'b0;
            if (step == ARM_CORE) begin
              step <= ARM_RESTART;
              state <= CH_WAIT;
            end else begin
              state <= DONE;
              reg_ack <= 1'b1;
            end
          end
        end

        CH_WAIT: begin
          if ((cfg_ack_sync & cfg_mask) == 4'd0) begin
            cfg_req <= cfg_mask;
            state <= CH_ACK;
          end
        end

        CH_ACK: begin
          cfg_req <= remaining;
          running <= running_now;
          if (remaining == 4'd0) begin
            if (step == ARM_RESTART) begin
              step <= ARM_POLL;
              state <= CH_WAIT;
            end else if (step == ARM_POLL && (&running_now)) begin
              step <= ARM_SYNC;
              state <= CORE_WAIT;
            end else if (step == ARM_POLL) begin
              state <= CH_WAIT;
            end else begin
              state <= DONE;
              reg_ack <= 1'b1;
            end
          end
        end

        DONE: begin
          if (!req_in) begin
            reg_ack <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // REQUEST FIELDS
  // Each field is loaded while its request is low and held until the
  // acknowledge has been seen, as the receiving slaves expect.
  always_ff @(posedge clk) begin
    if (rst) begin
      channel <= 2'd0;
      cfg_mask <= 4'd0;
    end else if (state == IDLE && req_in && !reg_ack) begin
      channel <= addr_in[8:7];
      cfg_mask <= 4'b0001 << addr_in[8:7];
    end else if (state == CORE_ACK && core_ack_sync && step == ARM_CORE) begin
      cfg_mask <= 4'hF;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && req_in && !reg_ack) begin
      core_we <= we_in;
      core_addr <= addr_in[3:0];
      core_wdata <= wdata_in[11:0];
      cfg_we <= we_in;
      cfg_addr <= addr_in[6:0];
      cfg_wdata <= wdata_in;
    end else if (state == CORE_ACK && core_ack_sync && step == ARM_CORE) begin
      cfg_we <= 1'b1;
      cfg_addr <= CH_CONTROL;
      cfg_wdata <= 32'd1;
    end else if (state == CH_ACK && remaining == 4'd0 && step == ARM_RESTART) begin
      cfg_we <= 1'b0;
      cfg_addr <= CH_STATUS;
      cfg_wdata <= 32'd0;
    end else if (state == CH_ACK && remaining == 4'd0 && step == ARM_POLL && (&running_now)) begin
      core_we <= 1'b1;
      core_addr <= CORE_SYNC;
      core_wdata <= 12'd0;
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_rdata <= 32'd0;
    end else if (state == IDLE && req_in && !reg_ack) begin
      reg_rdata <= (!addr_in[9] && !reserved && addr_in[6:0] == 7'h00) ? ID_VALUE : 32'd0;
    end else if (state == CORE_ACK && core_ack_sync && step == PLAIN && !core_we) begin
      reg_rdata <= core_rdata;
    end else if (state == CH_ACK && step == PLAIN && acked[channel] && !cfg_we) begin
      reg_rdata <= cfg_rdata[channel];
    end
  end

endmodule
