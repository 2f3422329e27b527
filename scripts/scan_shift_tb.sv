`timescale 1ns/1ps
module scan_shift_tb;

  `include "chains.svh"

  logic                scan_clk = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;
  logic [30:0]         lfsr [CHAINS];
  string               stream_path;
  integer              stream;

  // Shift mode with the functional clocks stopped. Every reset pin is held
  // low, so the chains shift only if test_mode keeps the resets inactive.
`ifdef FBC_TOP
  fbc_top dut (
    .fv0_fail   ('0),
    .fv0_valid  (1'b0),
    .fv0_pstart (1'b0),
    .fv0_pend   (1'b0),
    .fv1_fail   ('0),
    .fv1_valid  (1'b0),
    .fv1_pstart (1'b0),
    .fv1_pend   (1'b0),
    .fv2_fail   ('0),
    .fv2_valid  (1'b0),
    .fv2_pstart (1'b0),
    .fv2_pend   (1'b0),
    .fv3_fail   ('0),
    .fv3_valid  (1'b0),
    .fv3_pstart (1'b0),
    .fv3_pend   (1'b0),
    .clk_vec0   (1'b0),
    .clk_vec1   (1'b0),
    .clk_vec2   (1'b0),
    .clk_vec3   (1'b0),
    .rst_vec0_n (1'b0),
    .rst_vec1_n (1'b0),
    .rst_vec2_n (1'b0),
    .rst_vec3_n (1'b0),
    .drn_data   (),
    .drn_valid  (),
    .drn_ready  (1'b0),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   ('0),
    .reg_wdata  ('0),
    .reg_ack    (),
    .reg_rdata  (),
    .clk_core   (1'b0),
    .clk_ctl    (1'b0),
    .scan_clk   (scan_clk),
    .rst_core_n (1'b0),
    .rst_ctl_n  (1'b0),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  fbc_channel dut (
    .clk_vec    (1'b0),
    .rst_vec_n  (1'b0),
    .fv_fail    ('0),
    .fv_valid   (1'b0),
    .fv_pstart  (1'b0),
    .fv_pend    (1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .clk_core   (1'b0),
    .rst_core_n (1'b0),
    .lw_word    (),
    .lw_fails   (),
    .lw_valid   (),
    .lw_credit  (1'b0),
    .cfg_req    (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   ('0),
    .cfg_wdata  ('0),
    .cfg_ack    (),
    .cfg_rdata  (),
    .scan_clk   (scan_clk),
    .test_mode  (1'b1),
    .scan_en    (1'b1)
  );
`endif

  // SCAN CLOCK
  always #2 scan_clk = ~scan_clk;

  // SHIFT
  // Each chain gets its own 31-bit maximal-length sequence (x^31 + x^28 + 1),
  // so no chain's pattern repeats within the run or matches another's.
  initial begin
    if (!$value$plusargs("stream=%s", stream_path)) begin
      $display("scan_shift_tb: no +stream=<file> given");
      $finish;
    end
    stream = $fopen(stream_path, "w");
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 31'h5A5A_1234 ^ (31'(chain + 1) * 31'h0123_4567);
    end
    for (int shift = 0; shift < SHIFTS; shift++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
      end
      $fwrite(stream, "%b %b\n", scan_in, scan_out);
    end
    $fclose(stream);
    $finish;
  end

endmodule
