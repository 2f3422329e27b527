// Clock muxes and reset synchronizers of the channel partition.
module fbc_ch_clkrst (
  input  logic clk_vec,
  input  logic clk_core,
  input  logic scan_clk,
  input  logic rst_vec_n,
  input  logic rst_core_n,
  input  logic test_mode,
  output logic vec_clk,
  output logic core_clk,
  output logic vec_rst,
  output logic core_rst
);

  // CLOCK MUXES
  fbc_clock_mux u_vec_clock_mux (
    .clk_func (clk_vec),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (vec_clk)
  );

  fbc_clock_mux u_core_clock_mux (
    .clk_func (clk_core),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (core_clk)
  );

  // RESET SYNCHRONIZERS
  fbc_reset_sync u_vec_reset_sync (
    .clk       (vec_clk),
    .rst_n     (rst_vec_n),
    .test_mode (test_mode),
    .rst       (vec_rst)
  );

  fbc_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

endmodule
