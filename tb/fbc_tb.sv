module fbc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // DESIGN PORTS
  logic        clk_core = 1'b0;
  logic        clk_ctl = 1'b0;
  logic        clk_vec [4];
  logic        scan_clk = 1'b0;
  // The vector resets are separate variables, not an array, because the simulator misses the edges of an unpacked
  // array element written from a class method, and an asynchronous assertion would then go unseen.
  logic        rst_vec0_n = 1'b0;
  logic        rst_vec1_n = 1'b0;
  logic        rst_vec2_n = 1'b0;
  logic        rst_vec3_n = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ctl_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire  [19:0] scan_out;
  logic [63:0] fv_fail [4];
  logic        fv_valid [4];
  logic        fv_pstart [4];
  logic        fv_pend [4];
  wire  [63:0] drn_data;
  wire         drn_valid;
  logic        drn_ready = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [9:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  initial begin
    for (int n = 0; n < 4; n++) begin
      clk_vec[n] = 1'b0;
      fv_fail[n] = '0;
      fv_valid[n] = 1'b0;
      fv_pstart[n] = 1'b0;
      fv_pend[n] = 1'b0;
    end
  end

  fbc_top dut (
    .clk_vec0   (clk_vec[0]),
    .clk_vec1   (clk_vec[1]),
    .clk_vec2   (clk_vec[2]),
    .clk_vec3   (clk_vec[3]),
    .rst_vec0_n (rst_vec0_n),
    .rst_vec1_n (rst_vec1_n),
    .rst_vec2_n (rst_vec2_n),
    .rst_vec3_n (rst_vec3_n),
    .fv0_fail   (fv_fail[0]),
    .fv0_valid  (fv_valid[0]),
    .fv0_pstart (fv_pstart[0]),
    .fv0_pend   (fv_pend[0]),
    .fv1_fail   (fv_fail[1]),
    .fv1_valid  (fv_valid[1]),
    .fv1_pstart (fv_pstart[1]),
    .fv1_pend   (fv_pend[1]),
    .fv2_fail   (fv_fail[2]),
    .fv2_valid  (fv_valid[2]),
    .fv2_pstart (fv_pstart[2]),
    .fv2_pend   (fv_pend[2]),
    .fv3_fail   (fv_fail[3]),
    .fv3_valid  (fv_valid[3]),
    .fv3_pstart (fv_pstart[3]),
    .fv3_pend   (fv_pend[3]),
    .drn_data   (drn_data),
    .drn_valid  (drn_valid),
    .drn_ready  (drn_ready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .clk_core   (clk_core),
    .clk_ctl    (clk_ctl),
    .scan_clk   (scan_clk),
    .rst_core_n (rst_core_n),
    .rst_ctl_n  (rst_ctl_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  `include "fbc_tb_state.svh"

  // BENCH
  // The bench's tasks are methods of one class, which the simulator compiles each on its own instead of copying them
  // into every caller.
  class fbc_bench;
    `include "fbc_tb_util.svh"
    `include "fbc_tb_stim.svh"
    `include "fbc_tb_check.svh"
    `include "fbc_tb_access.svh"
    `include "fbc_tb_tests.svh"
    `include "fbc_tb_cases.svh"
    `include "fbc_tb_plan.svh"
  endclass

  fbc_bench bench = new;

  `include "fbc_tb_procs.svh"

endmodule
