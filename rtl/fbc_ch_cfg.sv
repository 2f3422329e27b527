// Channel configuration slave on the request/acknowledge port, in the vector clock domain.
module fbc_ch_cfg (
  input  logic        vec_clk,
  input  logic        vec_rst,
  input  logic        scan_en,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [6:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic [63:0] mask,
  output logic        restart,
  output logic        clear_counters,
  input  logic        pattern_open,
  input  logic        order_lost,
  input  logic        overflow_seen,
  input  logic [15:0] dropped_windows,
  input  logic        fifo_running,
  output logic [5:0]  count_sel,
  input  logic [11:0] count_value
);

  localparam logic [6:0] ADDR_MASK_LO = 7'h00;
  localparam logic [6:0] ADDR_MASK_HI = 7'h01;
  localparam logic [6:0] ADDR_CONTROL = 7'h02;
  localparam logic [6:0] ADDR_STATUS = 7'h03;

  // REQUEST CAPTURE
  logic req_sync;
  logic access_pending;
  logic capture;
  logic access_we;
  logic [6:0] access_addr;
  logic [31:0] access_wdata;
  logic request_clk;

  fbc_sync #(.WIDTH(1)) u_req_sync (
    .clk (vec_clk),
    .d   (cfg_req),
    .q   (req_sync)
  );

  // The master holds we, addr and wdata stable while cfg_req is high, so they
  // are safe to sample once the synchronized request is seen.
  assign capture = req_sync & ~cfg_ack & ~access_pending & ~vec_rst;

  fbc_clock_gate u_request_gate (
    .clk         (vec_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    access_we <= cfg_we;
    access_addr <= cfg_addr;
    access_wdata <= cfg_wdata;
  end

  // HANDSHAKE
  logic access_write;
  logic access_read;

  assign access_write = access_pending & access_we;
  assign access_read = access_pending & ~access_we;

  always_ff @(posedge vec_clk) begin
    if (vec_rst) begin
      access_pending <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      access_pending <= capture;
      if (access_pending) begin
        cfg_ack <= 1'b1;
      end else if (~req_sync) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // MASK REGISTERS
  logic mask_low_enable;
  logic mask_high_enable;
  logic mask_low_clk;
  logic mask_high_clk;
  logic [31:0] mask_low;
  logic [31:0] mask_high;

  assign mask_low_enable = (access_write & (access_addr == ADDR_MASK_LO)) | vec_rst;
  assign mask_high_enable = (access_write & (access_addr == ADDR_MASK_HI)) | vec_rst;

  fbc_clock_gate u_mask_low_gate (
    .clk         (vec_clk),
    .enable      (mask_low_enable),
    .test_enable (scan_en),
    .gated_clk   (mask_low_clk)
  );

  fbc_clock_gate u_mask_high_gate (
    .clk         (vec_clk),
    .enable      (mask_high_enable),
    .test_enable (scan_en),
    .gated_clk   (mask_high_clk)
  );

  always_ff @(posedge mask_low_clk) begin
    if (vec_rst) begin
      mask_low <= 32'd0;
    end else begin
      mask_low <= access_wdata;
    end
  end

  always_ff @(posedge mask_high_clk) begin
    if (vec_rst) begin
      mask_high <= 32'd0;
    end else begin
      mask_high <= access_wdata;
    end
  end

  assign mask = {mask_high, mask_low};

  // CONTROL PULSES
  logic control_write;

  assign control_write = access_write & (access_addr == ADDR_CONTROL);

  always_ff @(posedge vec_clk) begin
    if (vec_rst) begin
      restart <= 1'b0;
      clear_counters <= 1'b0;
    end else begin
      restart <= control_write & access_wdata[0];
      clear_counters <= control_write & access_wdata[1];
    end
  end

  // READ DATA
  logic [31:0] status;
  logic [31:0] read_value;
  logic rdata_enable;
  logic rdata_clk;

  assign status = {dropped_windows, 12'd0, overflow_seen, fifo_running, order_lost, pattern_open};
  assign count_sel = access_addr[5:0];

  always_comb begin
    if (access_addr[6]) begin
      read_value = {20'd0, count_value};
    end else begin
      case (access_addr)
        ADDR_MASK_LO: read_value = mask_low;
        ADDR_MASK_HI: read_value = mask_high;
        ADDR_STATUS: read_value = status;
        default: read_value = 32'd0;
      endcase
    end
  end

  assign rdata_enable = access_read | vec_rst;

  fbc_clock_gate u_rdata_gate (
    .clk         (vec_clk),
    .enable      (rdata_enable),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (vec_rst) begin
      cfg_rdata <= 32'd0;
    end else begin
      cfg_rdata <= read_value;
    end
  end

endmodule
