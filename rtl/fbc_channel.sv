// Channel partition: vector capture, window encoding, packing, pin counters and the FIFO to the core clock.
module fbc_channel #(
  parameter int FIFO_DEPTH = 32
) (
  input  logic        clk_vec,
  input  logic        rst_vec_n,
  input  logic [63:0] fv_fail,
  input  logic        fv_valid,
  input  logic        fv_pstart,
  input  logic        fv_pend,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic [61:0] lw_word,
  output logic [5:0]  lw_fails,
  output logic        lw_valid,
  input  logic        lw_credit,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [6:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en
);

  // Chains are stitched by the flow, which also drives scan_out.
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0] scan_unused;
  // verilator lint_on UNUSEDSIGNAL

  assign scan_unused = scan_in;
  assign scan_out = 4'd0;

  // CLOCKS AND RESETS
  logic vec_clk;
  logic core_clk;
  logic vec_rst;
  logic core_rst;

  fbc_ch_clkrst u_clkrst (
    .clk_vec    (clk_vec),
    .clk_core   (clk_core),
    .scan_clk   (scan_clk),
    .rst_vec_n  (rst_vec_n),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .vec_clk    (vec_clk),
    .core_clk   (core_clk),
    .vec_rst    (vec_rst),
    .core_rst   (core_rst)
  );

  // CONFIGURATION AND STATUS
  logic [63:0] mask;
  logic        restart;
  logic        clear_counters;
  logic        pattern_open;
  logic        order_lost;
  logic        overflow_seen;
  logic [15:0] dropped_windows;
  logic        fifo_running;
  logic [5:0]  count_sel;
  logic [11:0] count_value;

  fbc_ch_cfg u_cfg (
    .vec_clk         (vec_clk),
    .vec_rst         (vec_rst),
    .scan_en         (scan_en),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .mask            (mask),
    .restart         (restart),
    .clear_counters  (clear_counters),
    .pattern_open    (pattern_open),
    .order_lost      (order_lost),
    .overflow_seen   (overflow_seen),
    .dropped_windows (dropped_windows),
    .fifo_running    (fifo_running),
    .count_sel       (count_sel),
    .count_value     (count_value)
  );

  // CAPTURE
  logic        vec_valid;
  logic        vec_end;
  logic        vec_fail;
  logic [63:0] vec_data;

  fbc_ch_capture u_capture (
    .clk          (vec_clk),
    .rst          (vec_rst),
    .restart      (restart),
    .fv_fail      (fv_fail),
    .fv_valid     (fv_valid),
    .fv_pstart    (fv_pstart),
    .fv_pend      (fv_pend),
    .mask         (mask),
    .vec_valid    (vec_valid),
    .vec_end      (vec_end),
    .vec_fail     (vec_fail),
    .vec_data     (vec_data),
    .pattern_open (pattern_open)
  );

  // WINDOW STORE
  logic [15:0] ring_select;
  logic [63:0] ring_data;
  logic [15:0] slot_release;
  logic        desc_valid;
  logic        desc_window;
  logic        desc_end;
  logic [7:0]  desc_vmask;
  logic [3:0]  desc_first;
  logic [15:0] desc_drops;
  logic        desc_overflow;
  logic [7:0]  desc_dropped;
  logic        desc_pop;

  fbc_ch_window u_window (
    .clk             (vec_clk),
    .rst             (vec_rst),
    .restart         (restart),
    .scan_en         (scan_en),
    .vec_valid       (vec_valid),
    .vec_end         (vec_end),
    .vec_fail        (vec_fail),
    .vec_data        (vec_data),
    .ring_select     (ring_select),
    .ring_data       (ring_data),
    .slot_release    (slot_release),
    .desc_valid      (desc_valid),
    .desc_window     (desc_window),
    .desc_end        (desc_end),
    .desc_vmask      (desc_vmask),
    .desc_first      (desc_first),
    .desc_drops      (desc_drops),
    .desc_overflow   (desc_overflow),
    .desc_dropped    (desc_dropped),
    .desc_pop        (desc_pop),
    .order_lost      (order_lost),
    .overflow_seen   (overflow_seen),
    .dropped_windows (dropped_windows)
  );

  // ENCODER
  logic        frag_valid;
  logic        frag_ready;
  logic [87:0] frag_data;
  logic [21:0] frag_flags;
  logic [4:0]  frag_length;
  logic        frag_end;
  logic        frag_overflow;
  logic [7:0]  frag_dropped;

  fbc_ch_encoder u_encoder (
    .clk           (vec_clk),
    .rst           (vec_rst),
    .restart       (restart),
    .scan_en       (scan_en),
    .desc_valid    (desc_valid),
    .desc_window   (desc_window),
    .desc_end      (desc_end),
    .desc_vmask    (desc_vmask),
    .desc_first    (desc_first),
    .desc_drops    (desc_drops),
    .desc_overflow (desc_overflow),
    .desc_dropped  (desc_dropped),
    .desc_pop      (desc_pop),
    .ring_select   (ring_select),
    .ring_data     (ring_data),
    .slot_release  (slot_release),
    .frag_valid    (frag_valid),
    .frag_ready    (frag_ready),
    .frag_data     (frag_data),
    .frag_flags    (frag_flags),
    .frag_length   (frag_length),
    .frag_end      (frag_end),
    .frag_overflow (frag_overflow),
    .frag_dropped  (frag_dropped)
  );

  // PACKER
  logic        fifo_wr_valid;
  logic [67:0] fifo_wr_word;
  logic        fifo_wr_ready;

  fbc_ch_packer u_packer (
    .clk           (vec_clk),
    .rst           (vec_rst),
    .restart       (restart),
    .scan_en       (scan_en),
    .order_lost    (order_lost),
    .frag_valid    (frag_valid),
    .frag_ready    (frag_ready),
    .frag_data     (frag_data),
    .frag_flags    (frag_flags),
    .frag_length   (frag_length),
    .frag_end      (frag_end),
    .frag_overflow (frag_overflow),
    .frag_dropped  (frag_dropped),
    .fifo_wr_valid (fifo_wr_valid),
    .fifo_wr_word  (fifo_wr_word),
    .fifo_wr_ready (fifo_wr_ready)
  );

  // PIN COUNTERS
  fbc_ch_counters u_counters (
    .clk            (vec_clk),
    .rst            (vec_rst),
    .scan_en        (scan_en),
    .clear_counters (clear_counters),
    .vec_valid      (vec_valid),
    .vec_data       (vec_data),
    .count_sel      (count_sel),
    .count_value    (count_value)
  );

  // FIFO TO THE CORE CLOCK
  fbc_ch_fifo #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .vec_clk       (vec_clk),
    .vec_rst       (vec_rst),
    .restart       (restart),
    .fifo_wr_valid (fifo_wr_valid),
    .fifo_wr_word  (fifo_wr_word),
    .fifo_wr_ready (fifo_wr_ready),
    .fifo_running  (fifo_running),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .lw_word       (lw_word),
    .lw_fails      (lw_fails),
    .lw_valid      (lw_valid),
    .lw_credit     (lw_credit),
    .scan_en       (scan_en)
  );

endmodule
